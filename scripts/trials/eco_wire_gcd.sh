#!/bin/bash
# Exercise the top's wire repair stage (flow/tess_top/eco_wire.tcl) on the flow's own gcd design for ASAP7, routed in
# WORK_DIR by ORFS (about three minutes), with the stage's project procedures replaced by small stand-ins (not part of
# the flow). Three cases, each of which must end as written:
#   clean     the route as ORFS leaves it: no marker, the database goes on unchanged
#   marker    tests/cases/eco_wire/marker_on_net.tcl: one marker on net _020_ and one naming no net; _020_ gets new
#             guides and a new route, and no marker is left
#   nocat     tests/cases/eco_wire/no_marker_category.tcl: no marker category; the stage must stop
# Usage: scripts/trials/eco_wire_gcd.sh WORK_DIR
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
routed=$work/gcd/results/asap7/gcd/base/5_2_route.odb
if [ ! -s "$routed" ]; then
    make -C "$work" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
        WORK_HOME="$work/gcd" NUM_CORES=2 route > "$work/gcd.log" 2>&1
fi

# The stage's folder: the stage itself and stand-ins for flow/late.tcl, flow/tess_top/edge_strips.tcl and
# flow/tess_top/route_layers.tcl
stage=$work/stage
rm -rf "$stage" && mkdir -p "$stage/flow/tess_top"
cp "$repo/flow/tess_top/eco_wire.tcl" "$stage/flow/tess_top/"
cat > "$stage/flow/late.tcl" <<'TCL'
proc stop {message} { puts "ERROR: $message"; exit 1 }
proc save_stage {database} { write_db $database; puts "saved $database" }
proc load_late_stage {database built} {
    read_db $database
    foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*RVT_FF_nldm*] { read_liberty $lib }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[info exists ::env(CASE)]} { source $::env(CASE) }
}
proc limit_routing_layers {} { set_routing_layers -signal M2-M7 -clock M2-M7 }
TCL
echo 'proc check_tile_edge_strips {layer} { puts "stand-in: gcd has no tiles" }' > "$stage/flow/tess_top/edge_strips.tcl"
echo 'set_routing_layers -signal M2-M7 -clock M2-M7' > "$stage/flow/tess_top/route_layers.tcl"

run_case() {
    local name=$1 case_file=$2
    rm -rf "$work/$name" && mkdir -p "$work/$name"
    set +e
    (cd "$stage" && env ${case_file:+CASE=$case_file} STAGE_INPUT="$routed" STAGE_OUTPUT="$work/$name/out.odb" \
        REPORTS="$work/$name" openroad -no_init -threads 2 -exit flow/tess_top/eco_wire.tcl > "$work/$name/stage.log" 2>&1)
    local rc=$?
    set -e
    echo $rc
}

failed=0
rc=$(run_case clean "")
if [ "$rc" = 0 ] && grep -q "no markers; the database goes on unchanged" "$work/clean/stage.log" && [ -s "$work/clean/out.odb" ]; then
    echo "clean: passes unchanged"
else
    echo "clean: FAILED (exit $rc, $work/clean/stage.log)"; failed=1
fi
rc=$(run_case marker "$repo/tests/cases/eco_wire/marker_on_net.tcl")
if [ "$rc" = 0 ] && grep -q "_020_ unwired for a new route" "$work/marker/stage.log" \
    && grep -q "^after: 0 markers" "$work/marker/5_2_wire_markers.txt" && [ -s "$work/marker/out.odb" ]; then
    echo "marker: _020_ routed again, no marker left"
else
    echo "marker: FAILED (exit $rc, $work/marker/stage.log)"; failed=1
fi
rc=$(run_case nocat "$repo/tests/cases/eco_wire/no_marker_category.tcl")
if [ "$rc" != 0 ] && grep -q "ERROR: the database has no DRC marker category" "$work/nocat/stage.log" \
    && [ ! -e "$work/nocat/out.odb" ]; then
    echo "nocat: stops as it must"
else
    echo "nocat: FAILED, the stage did not stop (exit $rc, $work/nocat/stage.log)"; failed=1
fi
exit $failed

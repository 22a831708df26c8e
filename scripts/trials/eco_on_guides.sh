#!/bin/bash
# Run the top's ECO stage up to its detailed route on a global-route stage's database, with a SPEF written from the
# guides' parasitics in place of the routed extraction (not part of the flow; runs/28). Saves nothing.
# Usage: scripts/trials/eco_on_guides.sh GRT_ODB WORK_DIR
set -euo pipefail
grt=$1
work=$2
mkdir -p "$work"
export DESIGN=tess_top SDC=constraints/tess_top.func.sdc REPORTS=$work \
    BLOCK_LIBERTY_SS=views/tess_tile_slow.lib BLOCK_LIBERTY_FF=views/tess_tile_fast.lib
cat > "$work/spef.tcl" <<TCL
source flow/late.tcl
load_late_stage $grt 1
source flow/tess_top/route_layers.tcl
estimate_parasitics -global_routing -spef_file $work/guides.spef
TCL
if [ ! -s "$work/guides_slow.spef" ]; then
    openroad -no_init -threads 4 -exit "$work/spef.tcl" > "$work/spef.log" 2>&1
fi
# One file is written a corner (guides_slow.spef, guides_fast.spef); the parasitics are the same
test -s "$work/guides_slow.spef"
# The stage as committed, cut before it takes the wires off
sed '/^# Take every signal wire off/,$d' flow/tess_top/eco.tcl > "$work/eco_cut.tcl"
grep -q 'global_route -end_incremental' "$work/eco_cut.tcl"
STAGE_INPUT=$grt ECO_SPEF=$work/guides_slow.spef openroad -no_init -threads 4 -exit "$work/eco_cut.tcl" > "$work/eco.log" 2>&1
grep -E '^(eco|routed|setup|repaired)' "$work/eco.log"

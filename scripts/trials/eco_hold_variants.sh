#!/bin/bash
# Run the top's ECO stage up to its detailed route on the routed database and its extraction, once as committed and
# once without the extra hold margin at the tiles' inputs and once without that and the slew margin, and save each
# database before the wires come off (not part of the flow; runs/34). It runs on the ECO stage of commit d761b93,
# which holds the tiles' inputs to 25 ps more. Then count each variant's hold and repair buffers and where they stand.
# Usage: scripts/trials/eco_hold_variants.sh ROUTE_ODB ROUTE_SPEF WORK_DIR
set -euo pipefail
route=$1
spef=$2
work=$3
mkdir -p "$work"
export DESIGN=tess_top SDC=constraints/tess_top.func.sdc \
    BLOCK_LIBERTY_SS=views/tess_tile_slow.lib BLOCK_LIBERTY_FF=views/tess_tile_fast.lib

# Cut the stage before it takes the wires off, and save
sed '/^# Take every signal wire off/,$d' flow/tess_top/eco.tcl > "$work/eco_margin.tcl"
grep -q 'set_min_delay 25 -to $tile_inputs' "$work/eco_margin.tcl"
echo 'write_db $::env(TRIAL_ODB)' >> "$work/eco_margin.tcl"
sed -e '/^set_min_delay 25 -to $tile_inputs/d' -e '/^unset_path_exceptions -hold -to $tile_inputs/d' \
    "$work/eco_margin.tcl" > "$work/eco_plain.tcl"
! grep -q 'set_min_delay' "$work/eco_plain.tcl"
sed -e 's/^repair_design -slew_margin 20$/repair_design/' -e 's/^    repair_design -slew_margin 20$/    repair_design/' \
    "$work/eco_plain.tcl" > "$work/eco_bare.tcl"
! grep -q 'slew_margin' "$work/eco_bare.tcl"

for variant in ${VARIANTS:-margin plain bare}; do
    echo "eco_hold_variants: $variant"
    mkdir -p "$work/$variant"
    REPORTS=$work/$variant STAGE_INPUT=$route ECO_SPEF=$spef TRIAL_ODB=$work/$variant.odb \
        openroad -no_init -threads 4 -exit "$work/eco_$variant.tcl" > "$work/$variant.log" 2>&1 &
done
wait
for variant in ${VARIANTS:-margin plain bare}; do
    test -s "$work/$variant.odb"
    grep -E '^(patch|repaired|setup repaired)|RSZ-0032|RSZ-0038' "$work/$variant.log" | sed "s/^/$variant: /"
    DB=$work/$variant.odb openroad -no_init -threads 1 -exit scripts/trials/eco_buffer_places.tcl 2>&1 \
        | grep '^buffers' | sed "s/^/$variant: /"
done

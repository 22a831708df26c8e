# Filler

source flow/late.tcl
read_db $::env(STAGE_INPUT)

# Fill the rows with plain filler of every flavour, so that each gap takes its neighbours' implant
# Decap cells are left out, because cells with metal of their own, added after routing, can break spacing to wires.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

save_stage $::env(STAGE_OUTPUT)

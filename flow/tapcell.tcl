# Well taps

source flow/setup.tcl
load_stage $::env(STAGE_INPUT)

# Place taps and end caps
# ASAP7 uses its tap cell as the end cap too. Rows are cut 2 um clear of every macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2
global_connect

save_stage $::env(STAGE_OUTPUT)

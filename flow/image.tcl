# Placed layout for the picture

source flow/setup.tcl
read_db $::env(STAGE_INPUT)
write_def $::env(IMAGE_DEF)

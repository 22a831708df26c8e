# Tess tile synthesis settings

export DESIGN_NAME = tess_tile
export PLATFORM = asap7
export VERILOG_FILES = $(SOURCES)
export SDC_FILE = constraints/tess_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938

# Keep every module so that cells can be counted per unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for speed at the slow corner
# The stock adder map and RVT-first cells miss 938 ps at this size. The speed script with -noabc on the coarse
# pass and LVT first kept SLVT near 16%, while the area script used 36%, above the 32% that leakage allows.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT

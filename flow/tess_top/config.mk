# Tess top synthesis settings

export DESIGN_NAME = tess_top
export PLATFORM = asap7
export VERILOG_FILES = $(SOURCES)
export SDC_FILE = constraints/tess_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938

# Keep every module so that cells can be counted per unit and macros keep their wrapper paths
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for speed at the slow corner, as for the tile
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ASAP7_USE_VT = LVT RVT SLVT

# Take the tile and the SRAM as macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_VIEWS)/tess_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(TILE_VIEWS)/tess_tile_slow.lib

# Merge the routed tile's GDS into the top's
export ADDITIONAL_GDS = $(TILE_GDS)

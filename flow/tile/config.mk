export DESIGN_NAME = spin_tile
export PLATFORM = asap7

export VERILOG_FILES ?= rtl/spin_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/coupling_ram.v rtl/clock_gate.v
export SDC_FILE ?= constraints/spin_tile.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gives slow field adders at the slow
# corner, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units are kept as modules so that cells are counted per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

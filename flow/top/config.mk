export DESIGN_NAME = ising_core
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE ?= constraints/ising_core.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The tile is hardened on its own and kept as a black box. Its RTL and
# SRAM view are still read, because the hierarchy is checked before the
# black box is made.
export SYNTH_BLACKBOXES = spin_tile
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
TILE_DIR := $(BUILD)/spin_tile
TOP_DIR := $(BUILD)/ising_core

# At most four threads a run, because the machine is shared.
THREADS := 4

# The flow's SDC leaves scan_en free, so that shift paths get hold repair.
TILE_SDC ?= constraints/spin_tile.flow.sdc

# Own dont-use list for synthesis. DFFHQx4 has no scan twin, and clock gates
# and scan flops are only instantiated or swapped in, never inferred. It must
# reach ORFS on its command line, since the platform overwrites the variable.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD = openroad -exit -no_init -threads $(THREADS)
TIMER = env time -f 'Elapsed %e s, peak memory %M KB'

.PHONY: FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a new file date alone.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PLATFORM
.PHONY: platform
platform: $(BUILD)/platform/asap7.done

$(eval $(call stamp,$(BUILD)/stamps/platform,flow/setup_platform.sh,$(FLOW_HOME)))

$(BUILD)/platform/asap7.done: $(BUILD)/stamps/platform
	flow/setup_platform.sh $(BUILD)/platform/asap7
	cp $< $@

# SYNTHESIS
# $(call synthesize,DIRECTORY,CONFIG,RTL,SDC) runs ORFS synthesis afresh and
# keeps its netlist. It stops at the netlist, because ORFS's own database of
# the top would need an abstract of the tile.
define synthesize
	rm -rf $(1)/synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(2) VERILOG_FILES='$(3)' SDC_FILE=$(4) \
		WORK_HOME=$(abspath $(1)/synth) RESULTS_DIR=$(abspath $(1)/synth/results) \
		LOG_DIR=$(abspath $(1)/synth/logs) REPORTS_DIR=$(abspath $(1)/synth/reports) \
		OBJECTS_DIR=$(abspath $(1)/synth/objects) $(abspath $(1)/synth/results/1_2_yosys.v)
	! grep -l fakeram_256x128 $(1)/synth/results/1_2_yosys.v
	cp $(1)/synth/results/1_2_yosys.v $(1)/1_synth.v
endef

# TILE SYNTHESIS
TILE_RTL ?= rtl/spin_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/coupling_ram.v rtl/clock_gate.v

.PHONY: tile-synth
tile-synth: $(TILE_DIR)/1_synth.v

$(eval $(call stamp,$(TILE_DIR)/stamps/synth,$(TILE_RTL) flow/tile/config.mk $(BUILD)/platform/asap7.done,$(SYNTH_DONT_USE) $(TILE_RTL)))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/stamps/synth
	$(call synthesize,$(TILE_DIR),flow/tile/config.mk,$(TILE_RTL),$(TILE_SDC))

# TILE STAGES
# $(call tile_stage,NAME,SCRIPT) runs one OpenROAD stage and keeps its log.
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(TILE_DIR) SDC_FILE=$(TILE_SDC) QT_QPA_PLATFORM=offscreen \
		$(TIMER) $(OPENROAD) $(2) 2>&1 | tee $(TILE_DIR)/logs/$(1).log
endef

.PHONY: tile-floorplan tile-pdn tile-scan tile-place
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-scan: $(TILE_DIR)/4_scan.odb
tile-place: $(TILE_DIR)/5_place.odb

$(eval $(call stamp,$(TILE_DIR)/stamps/floorplan,$(TILE_DIR)/1_synth.v flow/tile/floorplan.tcl flow/common/setup.tcl flow/common/pins.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/pdn,$(TILE_DIR)/2_floorplan.odb flow/tile/pdn.tcl flow/common/setup.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/scan,$(TILE_DIR)/3_pdn.odb flow/tile/scan.tcl flow/common/setup.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/place,$(TILE_DIR)/4_scan.odb $(TILE_SDC) flow/tile/place.tcl flow/common/setup.tcl flow/common/pins.tcl flow/common/fanout.tcl))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/stamps/floorplan
	$(call tile_stage,2_floorplan,flow/tile/floorplan.tcl)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/stamps/pdn
	$(call tile_stage,3_pdn,flow/tile/pdn.tcl)

$(TILE_DIR)/4_scan.odb: $(TILE_DIR)/stamps/scan
	$(call tile_stage,4_scan,flow/tile/scan.tcl)

$(TILE_DIR)/5_place.odb: $(TILE_DIR)/stamps/place
	$(call tile_stage,5_place,flow/tile/place.tcl)

# CI FLOW
# The tile through global placement. It fails on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: $(TILE_DIR)/5_place.odb
	test -f $(TILE_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(TILE_DIR) SDC_FILE=$(TILE_SDC) STAGE=5_place \
		$(OPENROAD) flow/common/check_placed.tcl 2>&1 | tee $(TILE_DIR)/logs/ci_checks.log

# TOP SYNTHESIS
TOP_SDC ?= constraints/ising_core.flow.sdc
TOP_RTL ?= $(sort $(wildcard rtl/*.v))

.PHONY: top-synth
top-synth: $(TOP_DIR)/1_synth.v

$(eval $(call stamp,$(TOP_DIR)/stamps/synth,$(TOP_RTL) flow/top/config.mk $(BUILD)/platform/asap7.done,$(SYNTH_DONT_USE) $(TOP_RTL)))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	$(call synthesize,$(TOP_DIR),flow/top/config.mk,$(TOP_RTL),$(TOP_SDC))

-include flow/top/top.mk

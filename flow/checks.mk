# OWN CHECKS
# The project's checks beside the sign-off command. They run on the final
# databases, or on the placed ones with CHECK_STAGE=5_place.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
# The top that the checks read: release 1.0's, or release 1.5's with
# CHECK_TOP_DIR=$(ECO5_DIR), its own CHECKS folder, FOUR_STATE_DESIGN and
# FOUR_STATE_BENCH.
CHECK_TOP_DIR ?= $(TOP_DIR)
FOUR_STATE_DESIGN ?= designs/ising_core.json
FOUR_STATE_BENCH ?= tb/four_state_tb.v
KIT_VERILOG = $(PLATFORM_DIR)/verilog

.PHONY: checks scan-shift-tile scan-shift-top four-state flat-timing ir-sum slvt-share withdrawn-macro
.PHONY: check-cases scan-shift-cases four-state-cases netlist-cases floorplan-cases flow-cases ir-sum-cases release-record release-record-cases frozen-config-cases frozen-goals-cases
.PHONY: gds-layers-cases drc-windows-cases \
	gds-layers-cases drc-windows-cases
checks: scan-shift-tile scan-shift-top four-state flat-timing ir-sum slvt-share withdrawn-macro
check-cases: scan-shift-cases four-state-cases netlist-cases floorplan-cases flow-cases ir-sum-cases release-record-cases

# NETLISTS
$(CHECKS)/spin_tile.%.v: $(TILE_DIR)/%.odb
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

$(CHECKS)/ising_core.%.v: $(CHECK_TOP_DIR)/%.odb
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

# Liberty gives the functions of the kit's cells for Verilator, which cannot
# read the UDPs of the kit's Verilog models.
$(CHECKS)/cells.v: $(BUILD)/platform/asap7.done
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(foreach flavor,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)VT_TT_nldm_2*)); write_verilog -noattr $@'

# SCAN SHIFT
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CHECKS)/cells.v --threads $(THREADS) --set scan_en=1

scan-shift-tile: $(CHECKS)/spin_tile.$(CHECK_STAGE).v $(CHECKS)/cells.v
	$(TIMER) $(SCAN_SHIFT) $< --top spin_tile --work $(CHECKS)/scan_shift_tile \
		--set core_rst_n=1 2>&1 | tee $(CHECKS)/scan_shift_tile.log

scan-shift-top: $(CHECKS)/ising_core.$(CHECK_STAGE).v $(CHECKS)/spin_tile.$(CHECK_STAGE).v $(CHECKS)/cells.v
	$(TIMER) $(SCAN_SHIFT) $(filter %.$(CHECK_STAGE).v,$^) --top ising_core --work $(CHECKS)/scan_shift_top \
		--set test_mode=1 --set core_rst_n=1 --set axi_rst_n=1 --set link_rst_n=1 2>&1 | tee $(CHECKS)/scan_shift_top.log

# The chains of the good case pass. One bad case loses a scan input, the other
# has a clock gate whose test enable is tied low.
SCAN_CASES := tests/cases/scan_shift

scan-shift-cases: $(CHECKS)/cells.v
	$(SCAN_SHIFT) $(SCAN_CASES)/chains.v --top scan_case --work $(CHECKS)/cases/chains
	! $(SCAN_SHIFT) $(SCAN_CASES)/cut_link.v --top scan_case --work $(CHECKS)/cases/cut_link \
		| tee $(CHECKS)/cases/cut_link.log
	grep -q 'second_flop (SDFHx1_ASAP7_75t_R) has SI unconnected' $(CHECKS)/cases/cut_link.log
	! $(SCAN_SHIFT) $(SCAN_CASES)/gate_off.v --top scan_case --work $(CHECKS)/cases/gate_off \
		| tee $(CHECKS)/cases/gate_off.log
	grep -q 'gate SE: it passes through tie (TIELOx1_ASAP7_75t_R)' $(CHECKS)/cases/gate_off.log
	grep -q 'scan_out\[0\]: [1-9][0-9]* of 256 bits wrong' $(CHECKS)/cases/gate_off.log

# FOUR-STATE
# $(call four_state,FOLDER,RTL) simulates the core in Icarus, with the kit's
# models of the flops, clock gates and tie cells that the RTL names. The fakeram
# models are copied without their specify blocks, which Icarus cannot parse.
FOUR_STATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_STATE_DESIGN)"))["files"]))')

define four_state
	@mkdir -p $(1)
	for macro in fakeram_256x64 fakeram7_2048x39; do \
		sed '/^ *specify/,/^ *endspecify/d' $(KIT_VERILOG)/$$macro.v > $(1)/$$macro.v; \
	done
	iverilog -g2012 -s four_state_tb -o $(1)/four_state.vvp $(FOUR_STATE_BENCH) $(2) \
		$(1)/fakeram_256x64.v $(1)/fakeram7_2048x39.v models/fakeregfile_64x64.v \
		$(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v)
	vvp -n $(1)/four_state.vvp | tee $(1)/four_state.log
endef

four-state: $(BUILD)/platform/asap7.done
	$(call four_state,$(CHECKS)/four_state,$(FOUR_STATE_RTL))
	tail -n 1 $(CHECKS)/four_state/four_state.log | grep -qx 'FOUR-STATE PASS'

# The bad case is the AXI slave with bvalid left out of its reset.
UNRESET := $(CHECKS)/cases/unreset_bvalid

four-state-cases: $(BUILD)/platform/asap7.done
	@mkdir -p $(UNRESET)
	python3 tests/cases/four_state/unreset_bvalid.py rtl/axi_slave.v $(UNRESET)/axi_slave.v
	$(call four_state,$(UNRESET),$(subst rtl/axi_slave.v,$(UNRESET)/axi_slave.v,$(FOUR_STATE_RTL)))
	grep -q '^s_axi_bvalid: unknown' $(UNRESET)/four_state.log
	tail -n 1 $(UNRESET)/four_state.log | grep -qx 'FOUR-STATE FAIL'

# FLAT TIMING
# Both levels' netlists in one session for each mode and corner, with the
# tile's SPEF read for each instance. Placed stages have no clock tree, so
# their clocks stay ideal. A run without SPEFs or a tree reports and fails.
TILE_SPEF ?= $(TILE_DIR)/$(CHECK_STAGE).spef
TOP_SPEF ?= $(CHECK_TOP_DIR)/$(CHECK_STAGE).spef
CLOCK_TREE_BUILT = $(if $(filter 2_% 3_% 4_% 5_%,$(CHECK_STAGE)),0,1)

flat-timing: $(CHECKS)/spin_tile.$(CHECK_STAGE).v $(CHECKS)/ising_core.$(CHECK_STAGE).v $(BUILD)/platform/asap7.done
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode SDC=constraints/ising_core.$$mode.sdc \
				CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
				TILE_NETLIST=$(word 1,$^) TOP_NETLIST=$(word 2,$^) \
				TILE_SPEF=$(wildcard $(TILE_SPEF)) TOP_SPEF=$(wildcard $(TOP_SPEF)) \
				REPORTS=$(CHECKS)/flat_timing/$$mode/$$corner \
				$(TIMER) sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
				> $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -E '^(func|shift) |^FLAT TIMING|^Elapsed' $(CHECKS)/flat_timing_$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# NETLIST AND FLOORPLAN CASES
# Each bad case must fail its check. The floorplan cases damage a copy of the
# placed tile, one fault each.
netlist-cases:
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v
	! python3 scripts/check_slvt_share.py tests/cases/slvt_heavy.v spin_tile

FLOORPLAN_CASES := $(notdir $(basename $(wildcard tests/cases/floorplan/spin_tile_*.py)))

floorplan-cases: $(TILE_DIR)/5_place.odb
	@mkdir -p $(CHECKS)/cases
	for name in $(FLOORPLAN_CASES); do \
		openroad -python -no_splash -exit tests/cases/floorplan/$$name.py $< $(CHECKS)/cases/$$name.odb > /dev/null && \
		! openroad -python -no_splash -exit scripts/check_floorplan.py $(CHECKS)/cases/$$name.odb spin_tile \
			> $(CHECKS)/cases/$$name.log 2>&1 || { echo "$$name was not caught"; exit 1; }; \
	done
	! openroad -python -no_splash -exit scripts/check_floorplan.py $< spin_tile tests/cases/floorplan/spin_tile_routing \
		> $(CHECKS)/cases/spin_tile_routing.log 2>&1

# The placed tile's CI checks must reject an SDC name that matches nothing.
flow-cases: $(TILE_DIR)/5_place.odb
	@mkdir -p $(CHECKS)/cases
	! PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(TILE_DIR) SDC_FILE=tests/cases/flow/unmatched.sdc STAGE=5_place \
		$(OPENROAD) flow/common/check_placed.tcl > $(CHECKS)/cases/unmatched_sdc.log 2>&1
	grep -q 'the SDC has warnings' $(CHECKS)/cases/unmatched_sdc.log

# IR DROP, SLVT, WITHDRAWN MACRO
# The drop figures come from each level's whole sign-off run.
# A run of the ir check alone can stand in for the whole run's report.
TILE_REPORT ?= $(BUILD)/signoff/spin_tile/report.json
TOP_REPORT ?= $(BUILD)/signoff/ising_core/report.json

ir-sum:
	python3 scripts/check_ir_sum.py $(TILE_REPORT) $(TOP_REPORT)

ir-sum-cases:
	! python3 scripts/check_ir_sum.py tests/cases/ir_sum/tile_report.json tests/cases/ir_sum/top_report.json

slvt-share: $(CHECKS)/spin_tile.$(CHECK_STAGE).v $(CHECKS)/ising_core.$(CHECK_STAGE).v
	python3 scripts/check_slvt_share.py $(word 1,$^) spin_tile
	python3 scripts/check_slvt_share.py $(word 2,$^) ising_core

withdrawn-macro: $(CHECKS)/spin_tile.$(CHECK_STAGE).v $(CHECKS)/ising_core.$(CHECK_STAGE).v
	scripts/check_withdrawn_macro.sh $(TILE_DIR)/1_synth.v $(CHECK_TOP_DIR)/1_synth.v $^

# RELEASE RECORD
# Content digests of release 1.0's finals, without the dates that the GDS
# and SPEF writers stamp, against a rebuild of release 1.0.
release-record:
	python3 scripts/content_digest.py --check runs/release_1.0.digest

# A rebuild that differs only in its dates passes, one changed number in a
# GDS or a SPEF fails, and so does a missing file.
RECORD_CASES := $(CHECKS)/cases/release_record

release-record-cases:
	python3 tests/cases/release_record/make_cases.py $(RECORD_CASES)
	cd $(RECORD_CASES) && python3 $(CURDIR)/scripts/content_digest.py released.gds released.spef > record.txt
	cd $(RECORD_CASES) && sed 's/released/rebuilt/' record.txt > rebuilt.txt && python3 $(CURDIR)/scripts/content_digest.py --check rebuilt.txt
	cd $(RECORD_CASES) && for name in changed.gds changed.spef missing.gds; do \
		sed "s/released.$${name#*.}/$$name/" record.txt > $$name.txt; \
		! python3 $(CURDIR)/scripts/content_digest.py --check $$name.txt || { echo "$$name was not caught"; exit 1; }; \
	done

# FROZEN CONFIGURATION
# The goals written from a small patch record pass against themselves, and
# fail with one figure changed or with a record line that is not understood.
FROZEN_CASES := tests/cases/frozen_config

frozen-config-cases:
	@mkdir -p $(CHECKS)/cases/frozen_config
	python3 scripts/frozen_config.py $(FROZEN_CASES)/patch_cells.txt $(FROZEN_CASES)/patch_nets.txt > $(CHECKS)/cases/frozen_config/good.toml
	python3 scripts/frozen_config.py $(FROZEN_CASES)/patch_cells.txt $(FROZEN_CASES)/patch_nets.txt --check $(CHECKS)/cases/frozen_config/good.toml
	sed 's/^max = 1$$/max = 2/' $(CHECKS)/cases/frozen_config/good.toml > $(CHECKS)/cases/frozen_config/changed.toml
	! python3 scripts/frozen_config.py $(FROZEN_CASES)/patch_cells.txt $(FROZEN_CASES)/patch_nets.txt --check $(CHECKS)/cases/frozen_config/changed.toml
	{ cat $(FROZEN_CASES)/patch_cells.txt; echo 'cell moved u_axi/core_id_access_gate 1 0'; } > $(CHECKS)/cases/frozen_config/unparsed.txt
	! python3 scripts/frozen_config.py $(CHECKS)/cases/frozen_config/unparsed.txt $(FROZEN_CASES)/patch_nets.txt

# The change's goals pass against a record of two swapped ties, and fail
# with a third net routed or with a record line that is not understood.
GOALS_CASES := tests/cases/frozen_goals

frozen-goals-cases:
	@mkdir -p $(CHECKS)/cases/frozen_goals
	python3 scripts/frozen_goals.py signoff/ising_core_eco2.toml $(GOALS_CASES)/change_cells.txt $(GOALS_CASES)/change_nets.txt
	{ cat $(GOALS_CASES)/change_nets.txt; echo 'u_axi/_0060_'; } > $(CHECKS)/cases/frozen_goals/three_nets.txt
	! python3 scripts/frozen_goals.py signoff/ising_core_eco2.toml $(GOALS_CASES)/change_cells.txt $(CHECKS)/cases/frozen_goals/three_nets.txt
	{ cat $(GOALS_CASES)/change_cells.txt; echo 'cell swapped u_axi/core_id_access_gate'; } > $(CHECKS)/cases/frozen_goals/unparsed.txt
	! python3 scripts/frozen_goals.py signoff/ising_core_eco2.toml $(CHECKS)/cases/frozen_goals/unparsed.txt $(GOALS_CASES)/change_nets.txt

# LAYER COMPARE
# Two small tops that differ on M2, V2, M3 and by one moved cell. The
# compare fails with only the wiring allowed, and passes with the moved
# cell's layers allowed too.
LAYERS_CASES := $(CHECKS)/cases/gds_layers

gds-layers-cases: $(BUILD)/platform/asap7.done
	@mkdir -p $(LAYERS_CASES)
	python3 tests/cases/compare_gds_layers/make_cases.py $(LAYERS_CASES)
	! python3 scripts/compare_gds_layers.py $(LAYERS_CASES)/old.gds $(LAYERS_CASES)/new.gds ising_core --allowed M2,V2,M3 \
		> $(LAYERS_CASES)/outside.log
	grep -q '^VERDICT FAIL 6 layers differ' $(LAYERS_CASES)/outside.log
	python3 scripts/compare_gds_layers.py $(LAYERS_CASES)/old.gds $(LAYERS_CASES)/new.gds ising_core \
		--allowed 'M2,V2,M3,GATE,Active drawing,19/0' > $(LAYERS_CASES)/allowed.log
	status=0; python3 scripts/compare_gds_layers.py $(LAYERS_CASES)/old.gds $(LAYERS_CASES)/new.gds no_such_top \
		> $(LAYERS_CASES)/top.log || status=$$?; test $$status -eq 2

# DRC WINDOWS
# Two drawn windows of a 30 um die. A box in an undrawn window fails, and so
# does a window file cut short.
WINDOWS_CASES := $(CHECKS)/cases/drc_windows

drc-windows-cases:
	@mkdir -p $(WINDOWS_CASES)
	python3 tests/cases/drc_windows/make_cases.py $(WINDOWS_CASES)
	python3 scripts/drc_windows.py $(WINDOWS_CASES)/windows --die 0 0 30 30 --boxes tests/cases/drc_windows/boxes_inside.txt
	! python3 scripts/drc_windows.py $(WINDOWS_CASES)/windows --die 0 0 30 30 --boxes tests/cases/drc_windows/boxes_outside.txt
	! python3 scripts/drc_windows.py $(WINDOWS_CASES)/broken --die 0 0 30 30 --boxes tests/cases/drc_windows/boxes_inside.txt

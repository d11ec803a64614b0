SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
TILE_DIR := $(BUILD)/spin_tile
TOP_DIR := $(BUILD)/ising_core

# Four threads a stage. Detailed routing sets twelve in its own script.
# Each count is fixed, so a run repeats exactly.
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

.PHONY: tile-cts tile-route tile-eco tile-vt tile-finish tile-views
tile-cts: $(TILE_DIR)/6_cts.odb
tile-route: $(TILE_DIR)/7_route.odb
tile-eco: $(TILE_DIR)/8_eco.odb
tile-vt: $(TILE_DIR)/8_vt.odb
tile-finish: $(TILE_DIR)/final.gds
tile-views: $(TILE_DIR)/views/spin_tile.lef

$(eval $(call stamp,$(TILE_DIR)/stamps/cts,$(TILE_DIR)/5_place.odb $(TILE_SDC) flow/tile/cts.tcl flow/common/setup.tcl flow/common/corners.tcl flow/common/clock_trim.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/route,$(TILE_DIR)/6_cts.odb $(TILE_SDC) flow/tile/route.tcl flow/common/setup.tcl flow/common/corners.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/eco,$(TILE_DIR)/7_route.odb $(TILE_SDC) flow/tile/extract.tcl flow/tile/eco.tcl flow/common/setup.tcl flow/common/corners.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/vt,$(TILE_DIR)/8_eco.odb $(TILE_SDC) flow/tile/vt_extract.tcl flow/tile/vt_swap.tcl flow/common/setup.tcl flow/common/corners.tcl flow/common/threshold_swap.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/finish,$(TILE_DIR)/8_vt.odb $(TILE_SDC) flow/tile/finish.tcl flow/common/setup.tcl flow/common/corners.tcl))
$(eval $(call stamp,$(TILE_DIR)/stamps/views,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/views.tcl flow/tile/views.sdc flow/common/liberty_view.tcl flow/common/setup.tcl flow/common/corners.tcl))

$(TILE_DIR)/6_cts.odb: $(TILE_DIR)/stamps/cts
	$(call tile_stage,6_cts,flow/tile/cts.tcl)

$(TILE_DIR)/7_route.odb: $(TILE_DIR)/stamps/route
	$(call tile_stage,7_route,flow/tile/route.tcl)

# Extraction drops the router's patches from the database it runs on, so the
# routed database is extracted in a session of its own.
$(TILE_DIR)/8_eco.odb: $(TILE_DIR)/stamps/eco
	$(call tile_stage,8_extract,flow/tile/extract.tcl)
	$(call tile_stage,8_eco,flow/tile/eco.tcl)

# The last setup and slew misses are mended by threshold swaps, which keep
# every wire, on parasitics extracted from the ECO's database.
$(TILE_DIR)/8_vt.odb: $(TILE_DIR)/stamps/vt
	$(call tile_stage,8_vt_extract,flow/tile/vt_extract.tcl)
	$(call tile_stage,8_vt,flow/tile/vt_swap.tcl)

$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: $(TILE_DIR)/stamps/finish
	$(call tile_stage,8_finish,flow/tile/finish.tcl)

# TILE GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written
# there. The fakeram macros ship no GDS and stay black boxes in the stream.
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TILE_DIR)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)
	GDS_ALLOW_EMPTY='fake.*' $(TIMER) klayout -zz -rd design_name=spin_tile -rd in_def=$(TILE_DIR)/final.def \
		-rd in_files="$(TILE_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE_DIR)/klayout.lyt \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/logs/8_gds.log

# TILE VIEWS
# One session for each corner, because with several corners loaded every
# view gets the slow corner's clock-to-output. The three run side by side,
# since each measures its check tables at every load point.
$(TILE_DIR)/views/spin_tile.lef $(foreach corner,slow typical fast,$(TILE_DIR)/views/spin_tile_$(corner).lib $(TILE_DIR)/views/spin_tile_$(corner)_early.lib) &: $(TILE_DIR)/stamps/views
	@mkdir -p $(TILE_DIR)/views $(TILE_DIR)/logs
	for corner in slow typical fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(TILE_DIR) CORNER=$$corner \
			$(TIMER) $(OPENROAD) flow/tile/views.tcl > $(TILE_DIR)/logs/9_views_$$corner.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 $(TILE_DIR)/logs/9_views_*.log; \
	exit $$status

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

# CI
# Sign-off runs with --only get their own folders, since a run empties its folder.
CI_OUT := $(BUILD)/signoff_ci
CI_LOGS := $(BUILD)/logs/ci

# The top's whole sign-off run has the machine to itself.
SIGNOFF_JOBS ?= 12

# CORE SHARES
# The tile flow takes THREADS of the machine's 15 cores and the two function
# runs the other eleven. At -j 12 the tile's run kept about seven cores busy
# and the top's about four, whose mutants wait on proofs more than on
# simulation. The early runs and the own checks are short and fill the gaps.
# Release 1.0's top has locked RTL and bench, so the function checks run on
# release 1.5's configuration, and release 1.0 keeps lock and design.
FUNCTION_TILE_JOBS ?= 7
FUNCTION_TOP_JOBS ?= 4
EARLY_JOBS ?= 2

CI_FUNCTION := lock,design,bench,coverage,mutants
# A comma in call's arguments splits them, so lists go in variables.
CI_TOP_ONLY := lock,design
CI_PARTS := ci-function-tile ci-function-top ci-function-eco5 ci-release-misses ci-tile-place ci-top-synth \
	ci-eco5-synth ci-flow-checks ci-early-tile ci-early-top ci-early-eco5 ci-design-checks ci-cases

# Parts that call make take the platform, and the placed tile where they read
# it, as built. Each make walks the stamps below them, and several at once
# would race on the same files.
CI_MAKE_FLAGS = --no-print-directory --output-sync=target -o $(BUILD)/stamps/platform

# $(call ci_part,COMMAND) runs one part with its output in its own log.
define ci_part
	@mkdir -p $(CI_LOGS)
	@echo 'start $@'
	@start=$$(date +%s); result=PASS; \
	{ $(1); } > $(CI_LOGS)/$@.log 2>&1 || result=FAIL; \
	echo "$$result $@ $$(( $$(date +%s) - start )) s" | tee $(CI_LOGS)/$@.result; \
	[ $$result = PASS ]
endef

# Every part may run at once, since the thread counts share out the cores.
# The logs follow in a fixed order once all parts have ended.
.PHONY: ci ci-function ci-early ci-checks $(CI_PARTS)
ci:
	rm -rf $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS) || status=1; \
	for part in $(CI_PARTS); do \
		echo "==== $$part"; \
		cat $(CI_LOGS)/$$part.log 2>/dev/null || echo "not run"; \
	done; \
	echo "==== CI"; \
	for part in $(CI_PARTS); do \
		cat $(CI_LOGS)/$$part.result 2>/dev/null || { echo "NOT RUN $$part"; status=1; }; \
	done; \
	exit $$status

ci-function: ci-function-tile ci-function-top
ci-early: ci-early-tile ci-early-top
ci-checks: ci-design-checks ci-cases

$(CI_PARTS): platform

# FUNCTION
ci-function-tile:
	$(call ci_part,signoff run signoff/spin_tile.toml --only $(CI_FUNCTION) --out $(CI_OUT)/spin_tile -j $(FUNCTION_TILE_JOBS))

ci-function-top:
	$(call ci_part,signoff run signoff/ising_core.toml --only $(CI_TOP_ONLY) --out $(CI_OUT)/ising_core -j 1)

ci-function-eco5: ci-eco5-synth
	$(call ci_part,signoff run signoff/ising_core_eco5.toml --only $(CI_FUNCTION) --out $(CI_OUT)/ising_core_eco5 -j $(FUNCTION_TOP_JOBS))

# The link skew bench, and the new test on release 1.4's RTL and on 1.5's.
ci-release-misses: ci-eco5-synth
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) -o $(ECO5_DIR)/sources.done link-skew release-1.4-misses)

# FLOW
ci-tile-place:
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) $(TILE_DIR)/5_place.odb)

ci-top-synth:
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) top-synth)

# The patched sources come with release 1.5's synthesis, so that one make
# writes them.
ci-eco5-synth:
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) eco5-synth)

ci-flow-checks: ci-tile-place
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) -o $(TILE_DIR)/5_place.odb ci-flow)

# EARLY SIGN-OFF
ci-early-tile: ci-tile-place
	$(call ci_part,signoff run signoff/spin_tile.toml --early $(TILE_DIR)/5_place.odb --out $(CI_OUT)/spin_tile.early -j $(EARLY_JOBS))

ci-early-top: ci-top-synth
	$(call ci_part,signoff run signoff/ising_core.toml --early $(TOP_DIR)/1_synth.v --out $(CI_OUT)/ising_core.early -j $(EARLY_JOBS))

ci-early-eco5: ci-eco5-synth
	$(call ci_part,signoff run signoff/ising_core_eco5.toml --early $(ECO5_DIR)/1_synth.v --out $(CI_OUT)/ising_core_eco5.early -j $(EARLY_JOBS))

# CHECKS
ci-design-checks: ci-tile-place ci-top-synth ci-eco5-synth
	$(call ci_part,scripts/check_withdrawn_macro.sh $(TILE_DIR)/1_synth.v $(TOP_DIR)/1_synth.v $(ECO5_DIR)/1_synth.v \
		&& python3 scripts/check_slvt_share.py $(TILE_DIR)/1_synth.v spin_tile \
		&& python3 scripts/check_slvt_share.py $(TOP_DIR)/1_synth.v ising_core \
		&& python3 scripts/check_slvt_share.py $(ECO5_DIR)/1_synth.v ising_core \
		&& openroad -python -no_splash -exit scripts/check_floorplan.py $(TILE_DIR)/5_place.odb spin_tile)

ci-cases: ci-tile-place
	$(call ci_part,$(MAKE) $(CI_MAKE_FLAGS) -o $(TILE_DIR)/5_place.odb check-cases four-state)

-include flow/checks.mk

# SIGNOFF
# The tile from its RTL to GDS, then release 1.5's top and release 1.0's top
# on the routed tile's views, the sign-off command on the tile and on release
# 1.5's top, and the project's own scripts on that top. The top syntheses go
# alongside the tile's stages, the tile's run alongside the tops' flows, and
# the own checks alongside the top's run, each with its output in a log that
# is shown once it ends. Release 1.0's top is rebuilt at low priority beside
# release 1.5's and compared with its record. The IR sum reads both runs'
# reports, so it comes last. A failure does not stop the later runs; the
# target fails at the end. Releases 1.1 and 1.2 were metal changes of the
# earlier tops, and releases 1.3 and 1.4 layouts that release 1.5 replaces.
# Their scripts run at the commits that the README names.
CHECKS_BESIDE := scan-shift-tile scan-shift-top four-state flat-timing slvt-share withdrawn-macro
ECO5_CHECKS = CHECK_TOP_DIR=$(ECO5_DIR) CHECKS=$(BUILD)/checks_eco5 FOUR_STATE_DESIGN=designs/ising_core_eco5.json FOUR_STATE_BENCH=$(ECO5_DIR)/tb/four_state_tb.v
BUILT_TILE = -o $(BUILD)/stamps/platform $(addprefix -o ,$(TILE_FINALS))

.PHONY: signoff signoff-release-1.0
signoff:
	$(MAKE) --no-print-directory platform
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory -o $(BUILD)/stamps/platform top-synth eco5-synth > $(BUILD)/logs/top_synth.log 2>&1 & synth=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -o $(BUILD)/stamps/platform tile-finish tile-views || status=1; \
	wait $$synth || status=1; \
	tail -n 5 $(BUILD)/logs/top_synth.log; \
	exit $$status
	status=0; \
	$(TIMER) signoff run signoff/spin_tile.toml --out $(BUILD)/signoff/spin_tile -j 4 --record \
		> $(BUILD)/logs/signoff_spin_tile.log 2>&1 & tile=$$!; \
	nice -n 10 $(MAKE) --no-print-directory $(BUILT_TILE) top-finish TOP_VIEWS=$(TILE_DIR)/views \
		> $(BUILD)/logs/release_1.0_top.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco5-finish TOP_VIEWS=$(TILE_DIR)/views || status=1; \
	wait $$release || status=1; \
	tail -n 5 $(BUILD)/logs/release_1.0_top.log; \
	$(MAKE) -k --no-print-directory release-record || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD)/logs/signoff_spin_tile.log; \
	$(TIMER) $(MAKE) -k --no-print-directory $(CHECKS_BESIDE) $(ECO5_CHECKS) TOP_VIEWS=$(TILE_DIR)/views \
		> $(BUILD)/logs/checks.log 2>&1 & checks=$$!; \
	$(TIMER) signoff run signoff/ising_core_eco5.toml --out $(BUILD)/signoff/ising_core_eco5 -j $(SIGNOFF_JOBS) --record \
		2>&1 | tee $(BUILD)/logs/signoff_ising_core_eco5.log || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/logs/checks.log; \
	$(MAKE) --no-print-directory ir-sum TOP_REPORT=$(BUILD)/signoff/ising_core_eco5/report.json || status=1; \
	exit $$status

# Release 1.0, whose inputs are frozen, on the finals of make signoff.
signoff-release-1.0:
	@mkdir -p $(BUILD)/logs
	$(TIMER) signoff run signoff/ising_core.toml --out $(BUILD)/signoff/ising_core -j $(SIGNOFF_JOBS) \
		2>&1 | tee $(BUILD)/logs/signoff_ising_core.log

# RELEASE
# The release bars at the tile and release 1.5's top, and the hand-off of
# release 1.5, on the finals that make signoff left in the same build
# folder. The tile's run goes beside the hand-off and the view checks, the
# top's after them, since DRC takes most of its hour.
# Bring the finals up to date before the tile's run starts, since the
# hand-off beside it would otherwise rebuild the files that the run reads.
.PHONY: release
release:
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory tile-finish tile-views eco5-finish
	status=0; \
	$(TIMER) signoff run signoff/spin_tile.toml --release --out $(BUILD)/release/spin_tile -j 4 \
		> $(BUILD)/logs/release_spin_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory -k handoff handoff-sdc-check handoff-unchanged-check view-check-tile view-check-top \
		TOP_VIEWS=$(TILE_DIR)/views || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD)/logs/release_spin_tile.log; \
	$(TIMER) signoff run signoff/ising_core_eco5.toml --release --out $(BUILD)/release/ising_core_eco5 -j $(SIGNOFF_JOBS) \
		2>&1 | tee $(BUILD)/logs/release_ising_core_eco5.log || status=1; \
	exit $$status

# Wall time of each stage, read from the logs of the last build.
.PHONY: stage-times
stage-times:
	python3 scripts/stage_times.py $(BUILD)

-include model/model.mk
-include flow/top/eco5.mk
-include flow/handoff.mk
-include flow/views_check.mk

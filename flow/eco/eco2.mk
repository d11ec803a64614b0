# RELEASE 1.2
# A metal-only change of release 1.1's final top. Release bits 0 and 1 take
# their spare ties, and only the wires and vias of the changed nets move.
# The RTL and bench are release 1.1's patched copies with a second patch.
ECO2_DIR := $(BUILD)/ising_core_eco2
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl_1.2.patch eco/tb_1.2.patch
ECO2_RTL := $(addprefix $(ECO2_DIR)/rtl/,$(sort $(notdir $(TOP_RTL)) release_bit.v))
RELEASE_1.2 := 0x0102

# Nets rerouted as they were, beside the changed ones. Release 1.1's Min
# Width marker on u_axi/_0060_ is no drawn sliver, so the list is empty.
ECO2_REROUTE :=

.PHONY: eco2-sources eco2-synth eco2-change eco2-route eco2-finish
eco2-sources: $(ECO2_DIR)/sources.done
eco2-synth: $(ECO2_DIR)/1_synth.v
eco2-change: $(ECO2_DIR)/1_change.odb
eco2-route: $(ECO2_DIR)/2_route.odb
eco2-finish: $(ECO2_DIR)/final.gds

# SOURCES
$(eval $(call stamp,$(ECO2_DIR)/stamps/sources,$(sort $(wildcard rtl/*.v tb/*.v tb/*.sv)) $(ECO2_PATCHES)))

$(ECO2_DIR)/sources.done: $(ECO2_DIR)/stamps/sources
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	cp -r rtl tb $(ECO2_DIR)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_DIR) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# SYNTHESIS
# The configuration's files.synth, which equivalence compares with the
# final netlist of the change.
$(eval $(call stamp,$(ECO2_DIR)/stamps/synth,$(ECO2_DIR)/sources.done flow/top/config.mk $(BUILD)/platform/asap7.done,$(SYNTH_DONT_USE) $(ECO2_RTL)))

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/stamps/synth
	$(call synthesize,$(ECO2_DIR),flow/top/config.mk,$(ECO2_RTL),$(TOP_SDC))

# STAGES
# $(call eco2_stage,NAME,COMMAND,INPUT) runs one stage on the top's
# environment and keeps its log.
define eco2_stage
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_SDC=$(TOP_SDC) TOP_LEFS='$(TOP_LEFS)' TOP_LIBS='$(TOP_LIBS)' \
		TOP_MEMORY_LIBS='$(TOP_MEMORY_LIBS)' TOP_VIEWS=$(TOP_VIEWS) REPORTS_DIR=$(ECO2_DIR)/reports \
		INPUT_DB=$(3) OUTPUT_DB=$@ RELEASE_DB=$(ECO_DIR)/final.odb \
		PATCH_NETS=$(ECO2_DIR)/change_nets.txt CHANGE_NETS=$(ECO2_DIR)/change_nets.txt \
		CHANGE_CELLS=$(ECO2_DIR)/change_cells.txt RELEASE=$(RELEASE_1.2) REROUTE_NETS='$(ECO2_REROUTE)' \
		QT_QPA_PLATFORM=offscreen $(TIMER) $(2) 2>&1 | tee $(ECO2_DIR)/logs/$(1).log
endef

$(eval $(call stamp,$(ECO2_DIR)/stamps/change,$(ECO_DIR)/final.odb flow/eco/release_change.py,$(RELEASE_1.2) $(ECO2_REROUTE)))
$(eval $(call stamp,$(ECO2_DIR)/stamps/route,$(ECO2_DIR)/1_change.odb $(ECO2_DIR)/change_nets.txt $(ECO_DIR)/final.odb $(TOP_LEFS) \
	flow/eco/change_route.tcl flow/eco/route.tcl flow/eco/window_route.tcl flow/eco/compare_wires.tcl flow/eco/compare_objects.tcl))
$(eval $(call stamp,$(ECO2_DIR)/stamps/finish,$(ECO2_DIR)/2_route.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/finish.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl flow/common/port_nets.tcl))

# The change moves each flipped bit's net to its spare tie, and writes the
# nets to route and the cells that the frozen check counts.
$(ECO2_DIR)/1_change.odb $(ECO2_DIR)/change_nets.txt $(ECO2_DIR)/change_cells.txt &: $(ECO2_DIR)/stamps/change
	$(call eco2_stage,1_change,openroad -python -no_splash -exit flow/eco/release_change.py,$(ECO_DIR)/final.odb)

# Release 1.1's window route on the changed nets, which fails on any router
# marker that they add.
$(ECO2_DIR)/2_route.odb: $(ECO2_DIR)/stamps/route
	$(call eco2_stage,2_route,$(OPENROAD) flow/eco/change_route.tcl,$(ECO2_DIR)/1_change.odb)

$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v $(ECO2_DIR)/final.spef &: $(ECO2_DIR)/stamps/finish
	$(call eco2_stage,3_finish,$(OPENROAD) flow/top/finish.tcl,$(ECO2_DIR)/2_route.odb)

# GDS
$(eval $(call stamp,$(ECO2_DIR)/stamps/gds,$(ECO2_DIR)/final.def $(TOP_TILE_GDS) $(TOP_LEFS)))

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/stamps/gds
	$(call stream_top,$(ECO2_DIR))

# CHECKS OF THE CHANGE
# The frozen goals against the change record, the masks that differ from
# release 1.1, and the timing before and after.
.PHONY: eco2-frozen-check eco2-masks eco2-paths eco2-trace release-change-cases release-record-1.1
eco2-frozen-check: $(ECO2_DIR)/change_cells.txt $(ECO2_DIR)/change_nets.txt
	python3 scripts/frozen_goals.py signoff/ising_core_eco2.toml $^

# Only the layers of the changed wires and vias may differ.
ECO2_LAYERS ?= M1,V1,M2,V2,M3,V3,M4

eco2-masks: $(ECO_DIR)/final.gds $(ECO2_DIR)/final.gds
	python3 scripts/compare_gds_layers.py $^ ising_core --allowed $(ECO2_LAYERS) \
		2>&1 | tee $(ECO2_DIR)/reports/masks.txt

ECO2_PATHS := $(foreach corner,slow fast,$(ECO2_DIR)/reports/paths_release_1.1_$(corner).txt $(ECO2_DIR)/reports/paths_release_1.2_$(corner).txt)

eco2-paths: $(ECO2_PATHS)

$(ECO2_DIR)/reports/paths_release_1.1_%.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/eco/paths.tcl
	$(call top_paths,$*)

$(ECO2_DIR)/reports/paths_release_1.2_%.txt: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef flow/eco/paths.tcl
	$(call top_paths,$*)

# The worst setup path into each response register at SS, stage by stage.
ECO2_TRACES := $(foreach top,release_1.1 release_1.2,$(ECO2_DIR)/reports/trace_$(top)_slow.txt)

eco2-trace: $(ECO2_TRACES)

define top_trace
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(TILE_DIR)/views DATABASE=$< SPEF=$(word 2,$^) CORNER=slow \
		SDC=constraints/ising_core.func.sdc REGISTERS='u_axi/rdata* u_axi/rresp* u_axi/bresp*' OUTPUT=$@ \
		$(OPENROAD) flow/eco/trace.tcl > $@.log 2>&1
endef

$(ECO2_DIR)/reports/trace_release_1.1_slow.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/eco/trace.tcl
	$(call top_trace)

$(ECO2_DIR)/reports/trace_release_1.2_slow.txt: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef flow/eco/trace.tcl
	$(call top_trace)

# DRC WINDOWS
# The sign-off's drc check draws its windows from the design and a seed. The
# boxes of both patches are every added or spare cell and every wire, via
# and patch rectangle of their nets. Seeds 2 and 6, beside make signoff's
# plain run, draw every window that they touch.
ECO2_SEEDS := 2 6
ECO2_SEED_JOBS ?= 6
ECO2_BOXES := $(ECO2_DIR)/drc/boxes.txt

.PHONY: eco2-drc-seeds eco2-drc-windows
$(ECO2_BOXES): $(ECO2_DIR)/final.odb $(ECO_DIR)/patch_cells.txt $(ECO2_DIR)/change_cells.txt flow/eco/patch_boxes.tcl
	@mkdir -p $(@D)
	cat $(ECO_DIR)/patch_cells.txt $(ECO2_DIR)/change_cells.txt > $(@D)/record.txt
	DATABASE=$< PATCH_CELLS=$(@D)/record.txt OUTPUT=$@ $(OPENROAD) flow/eco/patch_boxes.tcl

# $(call drc_seeds,CONFIGURATION,FOLDER,SEEDS) runs the drc check once a
# seed, the seeds side by side.
define drc_seeds
	@mkdir -p $(BUILD)/logs
	status=0; runs=""; \
	for seed in $(3); do \
		$(TIMER) signoff run $(1) --only drc --seed $$seed --out $(BUILD)/$(2)/seed$$seed \
			-j $(ECO2_SEED_JOBS) > $(BUILD)/logs/$(2)_seed$$seed.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	for seed in $(3); do tail -n 4 $(BUILD)/logs/$(2)_seed$$seed.log; done; \
	exit $$status
endef

eco2-drc-seeds: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.odb
	$(call drc_seeds,signoff/ising_core_eco2.toml,signoff_seeds,$(ECO2_SEEDS))

eco2-drc-windows: $(ECO2_BOXES)
	python3 scripts/drc_windows.py $(BUILD)/signoff/ising_core_eco2/drc $(foreach seed,$(ECO2_SEEDS),$(BUILD)/signoff_seeds/seed$(seed)/drc) \
		--boxes $< --def $(ECO2_DIR)/final.def > $(ECO2_DIR)/drc/windows.txt
	tail -n 1 $(ECO2_DIR)/drc/windows.txt

# Release 1.1's own GDS in the windows of its patch, over the plain run of
# make signoff-release-1.1 and seeded runs.
ECO_SEEDS := 2 6
ECO_BOXES := $(ECO_DIR)/drc/boxes.txt

.PHONY: eco-drc-seeds eco-drc-windows
$(ECO_BOXES): $(ECO_DIR)/final.odb $(ECO_DIR)/patch_cells.txt flow/eco/patch_boxes.tcl
	@mkdir -p $(@D)
	DATABASE=$< PATCH_CELLS=$(word 2,$^) OUTPUT=$@ $(OPENROAD) flow/eco/patch_boxes.tcl

eco-drc-seeds: $(ECO_DIR)/final.gds $(ECO_DIR)/final.odb
	$(call drc_seeds,signoff/ising_core_eco1.toml,signoff_seeds_1.1,$(ECO_SEEDS))

eco-drc-windows: $(ECO_BOXES)
	python3 scripts/drc_windows.py $(BUILD)/signoff/ising_core_eco1/drc $(foreach seed,$(ECO_SEEDS),$(BUILD)/signoff_seeds_1.1/seed$(seed)/drc) \
		--boxes $< --def $(ECO_DIR)/final.def > $(ECO_DIR)/drc/windows.txt
	tail -n 1 $(ECO_DIR)/drc/windows.txt

# The change must stop when an M2 wire covers every track over each spare's
# output pin, and when the release asked for is already set. Both read
# release 1.1's final database.
CHANGE_CASES := $(ECO2_DIR)/cases

release-change-cases: $(ECO_DIR)/final.odb
	@mkdir -p $(CHANGE_CASES)
	openroad -python -no_splash -exit tests/cases/release_change/cover_spares.py $< $(CHANGE_CASES)/covered.odb
	! INPUT_DB=$(CHANGE_CASES)/covered.odb RELEASE=$(RELEASE_1.2) OUTPUT_DB=$(CHANGE_CASES)/covered_change.odb \
		CHANGE_NETS=$(CHANGE_CASES)/covered_nets.txt CHANGE_CELLS=$(CHANGE_CASES)/covered_cells.txt \
		openroad -python -no_splash -exit flow/eco/release_change.py > $(CHANGE_CASES)/covered.log 2>&1
	grep -q 'has no free access point under the wiring' $(CHANGE_CASES)/covered.log
	! INPUT_DB=$< RELEASE=0x0101 OUTPUT_DB=$(CHANGE_CASES)/same_change.odb \
		CHANGE_NETS=$(CHANGE_CASES)/same_nets.txt CHANGE_CELLS=$(CHANGE_CASES)/same_cells.txt \
		openroad -python -no_splash -exit flow/eco/release_change.py > $(CHANGE_CASES)/same.log 2>&1
	grep -q 'no bit changes' $(CHANGE_CASES)/same.log

# Release 1.1's top, rebuilt under release 1.2, against its record.
release-record-1.1:
	python3 scripts/content_digest.py --check runs/release_1.1.digest

# PICTURE
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/change.png

$(ECO2_DIR)/change.png: $(ECO2_DIR)/final.odb $(ECO2_DIR)/change_cells.txt $(ECO2_DIR)/change_nets.txt flow/eco/picture.tcl
	DATABASE=$< PATCH_CELLS=$(word 2,$^) PATCH_NETS=$(word 3,$^) OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_init flow/eco/picture.tcl > $@.log 2>&1

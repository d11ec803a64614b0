# RELEASE 1.1
# The identification register as a functional ECO on release 1.0's routed
# top. Release 1.0's rtl/ and tb/ are locked, so the ECO's changes are
# patches that make applies to a copy in the ECO's folder.
ECO_DIR := $(BUILD)/ising_core_eco1
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(addprefix $(ECO_DIR)/rtl/,$(sort $(notdir $(TOP_RTL)) release_bit.v))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DIR)/sources.done
eco-synth: $(ECO_DIR)/1_synth.v

# SOURCES
$(eval $(call stamp,$(ECO_DIR)/stamps/sources,$(sort $(wildcard rtl/*.v tb/*.v tb/*.sv)) $(ECO_PATCHES)))

$(ECO_DIR)/sources.done: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# SYNTHESIS
# Release 1.0's top settings on the patched RTL. The netlist is the ECO's
# files.synth, which equivalence compares with the ECO's final netlist.
$(eval $(call stamp,$(ECO_DIR)/stamps/synth,$(ECO_DIR)/sources.done flow/top/config.mk $(BUILD)/platform/asap7.done,$(SYNTH_DONT_USE) $(ECO_RTL)))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	$(call synthesize,$(ECO_DIR),flow/top/config.mk,$(ECO_RTL),$(TOP_SDC))

# ECO STAGES
# $(call eco_stage,NAME,SCRIPT,INPUT) runs one OpenROAD stage on the top's
# environment and keeps its log.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_SDC=$(TOP_SDC) TOP_LEFS='$(TOP_LEFS)' TOP_LIBS='$(TOP_LIBS)' \
		TOP_MEMORY_LIBS='$(TOP_MEMORY_LIBS)' TOP_VIEWS=$(TOP_VIEWS) REPORTS_DIR=$(ECO_DIR)/reports \
		INPUT_DB=$(3) OUTPUT_DB=$@ RELEASE_DB=$(TOP_DIR)/final.odb \
		PATCH_NETS=$(ECO_DIR)/patch_nets.txt PATCH_CELLS=$(ECO_DIR)/patch_cells.txt \
		QT_QPA_PLATFORM=offscreen $(TIMER) $(OPENROAD) $(2) 2>&1 | tee $(ECO_DIR)/logs/$(1).log
endef

.PHONY: eco-patch eco-route eco-finish
eco-patch: $(ECO_DIR)/1_patch.odb
eco-route: $(ECO_DIR)/2_route.odb
eco-finish: $(ECO_DIR)/final.gds

$(eval $(call stamp,$(ECO_DIR)/stamps/patch,$(TOP_DIR)/final.odb flow/eco/eco.tcl))
$(eval $(call stamp,$(ECO_DIR)/stamps/route,$(ECO_DIR)/1_patch.odb $(ECO_DIR)/patch_nets.txt $(TOP_DIR)/final.odb $(TOP_LEFS) \
	flow/eco/route.tcl flow/eco/window_route.tcl flow/eco/compare_wires.tcl flow/eco/compare_objects.tcl))
$(eval $(call stamp,$(ECO_DIR)/stamps/finish,$(ECO_DIR)/2_route.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/finish.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl flow/common/port_nets.tcl))

# The patch names its nets and its added and removed cells for the route
# and for the frozen check's exceptions.
$(ECO_DIR)/1_patch.odb $(ECO_DIR)/patch_nets.txt $(ECO_DIR)/patch_cells.txt &: $(ECO_DIR)/stamps/patch
	$(call eco_stage,1_patch,flow/eco/eco.tcl,$(TOP_DIR)/final.odb)

# Only the patch's nets are routed, in a scratch session of its own, and
# spliced in. The router takes eight threads there.
$(ECO_DIR)/2_route.odb: $(ECO_DIR)/stamps/route
	$(call eco_stage,2_route,flow/eco/route.tcl,$(ECO_DIR)/1_patch.odb)

# Release 1.0's finish, which writes the finals beside its input.
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/stamps/finish
	$(call eco_stage,3_finish,flow/top/finish.tcl,$(ECO_DIR)/2_route.odb)

# GDS
$(eval $(call stamp,$(ECO_DIR)/stamps/gds,$(ECO_DIR)/final.def $(TOP_TILE_GDS) $(TOP_LEFS)))

# $(call stream_top,DIRECTORY) streams a top's final DEF with the tile's GDS.
define stream_top
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*$(if $(TOP_TILE_GDS),,|spin_tile)' $(TIMER) klayout -zz -rd design_name=ising_core \
		-rd in_def=$(1)/final.def -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(1)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/4_gds.log
endef

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds
	$(call stream_top,$(ECO_DIR))

# CHECKS OF THE PATCH
# The frozen check's goals come from the patch record.
.PHONY: eco-frozen-check eco-paths
eco-frozen-check: $(ECO_DIR)/patch_cells.txt $(ECO_DIR)/patch_nets.txt
	python3 scripts/frozen_config.py $^ --check signoff/ising_core_eco1.frozen.toml

# The worst paths, release 1.0's thinnest hold path and the slack at each
# response register, before and after the ECO, at SS and FF in func mode.
ECO_PATHS := $(foreach top,release_1.0 eco,$(foreach corner,slow fast,$(ECO_DIR)/reports/paths_$(top)_$(corner).txt))

eco-paths: $(ECO_PATHS)

# $(call top_paths,CORNER) reports a top's paths from its database and SPEF.
define top_paths
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(TILE_DIR)/views DATABASE=$< SPEF=$(word 2,$^) CORNER=$(1) \
		SDC=constraints/ising_core.func.sdc OUTPUT=$@ $(OPENROAD) flow/eco/paths.tcl > $@.log 2>&1
endef

$(ECO_DIR)/reports/paths_release_1.0_%.txt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/eco/paths.tcl
	$(call top_paths,$*)

$(ECO_DIR)/reports/paths_eco_%.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/eco/paths.tcl
	$(call top_paths,$*)

# PICTURE
# The patch's cells and nets over the placement. select only works in the
# GUI, so OpenROAD runs with -gui on an offscreen display.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/patch.png

$(ECO_DIR)/patch.png: $(ECO_DIR)/final.odb $(ECO_DIR)/patch_cells.txt $(ECO_DIR)/patch_nets.txt flow/eco/picture.tcl
	DATABASE=$< PATCH_CELLS=$(word 2,$^) PATCH_NETS=$(word 3,$^) OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_init flow/eco/picture.tcl > $(ECO_DIR)/patch.png.log 2>&1

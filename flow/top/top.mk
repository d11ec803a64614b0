# TOP STAGES
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_TILE_DATABASE ?= $(TILE_DIR)/5_place.odb

# The top is built on the routed tile's views. Views of the placed tile have
# the same names and let a trial start before the tile is routed
# (TOP_VIEWS=$(TILE_DIR)/views/placed). A make that reaches the top's stages
# with other views than those it was built on rebuilds the top from its
# floorplan.
TOP_VIEWS ?= $(TILE_DIR)/views
TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_VIEWS)/spin_tile.lef
TOP_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_LIBS = $(TOP_MEMORY_LIBS) $(TOP_VIEWS)/spin_tile_slow.lib
TOP_CORNER_LIBS = $(TOP_LIBS) $(TOP_VIEWS)/spin_tile_fast.lib
# Release 1.4's top sets it to 1, and placement then puts the tiles' reset
# register by the tiles' reset pins.
TOP_TILE_RESET_AT_PINS ?= 0

# $(call top_stage,NAME,SCRIPT,INPUT) runs one OpenROAD stage and keeps its log.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
		TOP_LEFS='$(TOP_LEFS)' TOP_LIBS='$(TOP_LIBS)' TOP_MEMORY_LIBS='$(TOP_MEMORY_LIBS)' TOP_VIEWS=$(TOP_VIEWS) \
		REPORTS_DIR=$(TOP_DIR)/reports TOP_TILE_RESET_AT_PINS=$(TOP_TILE_RESET_AT_PINS) \
		INPUT_DB=$(3) OUTPUT_DB=$@ QT_QPA_PLATFORM=offscreen \
		$(TIMER) $(OPENROAD) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log
endef

.PHONY: top-tile-views top-floorplan top-pdn top-scan top-place top-cts top-route top-vt top-finish
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/5_place.odb
top-cts: $(TOP_DIR)/6_cts.odb
top-route: $(TOP_DIR)/7_route.odb
top-vt: $(TOP_DIR)/8_vt.odb
top-finish: $(TOP_DIR)/final.gds

# TILE VIEWS
# One session for each corner, because with several corners loaded every
# view gets the slow corner's clock-to-output.
$(eval $(call stamp,$(TOP_DIR)/stamps/tile_views,$(TOP_TILE_DATABASE) flow/top/tile_views.tcl flow/top/tile_views.sdc $(BUILD)/platform/asap7.done))

top-tile-views: $(TILE_DIR)/views/placed/spin_tile.lef

$(TILE_DIR)/views/placed/spin_tile.lef $(TILE_DIR)/views/placed/spin_tile_slow.lib $(TILE_DIR)/views/placed/spin_tile_typical.lib $(TILE_DIR)/views/placed/spin_tile_fast.lib &: $(TOP_DIR)/stamps/tile_views
	@mkdir -p $(TILE_DIR)/views/placed $(TOP_DIR)/logs
	for view in SS:slow TT:typical FF:fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) TILE_DATABASE=$(TOP_TILE_DATABASE) TILE_VIEW_SDC=flow/top/tile_views.sdc \
			CORNER=$${view%:*} TILE_LIB=$(TILE_DIR)/views/placed/spin_tile_$${view#*:}.lib \
			TILE_LEF=$(TILE_DIR)/views/placed/spin_tile.lef \
			$(TIMER) $(OPENROAD) flow/top/tile_views.tcl 2>&1 | tee $(TOP_DIR)/logs/tile_views_$${view#*:}.log; \
	done

# STAGES
$(eval $(call stamp,$(TOP_DIR)/stamps/floorplan,$(TOP_NETLIST) $(TOP_LEFS) $(TOP_LIBS) flow/top/floorplan.tcl flow/top/libraries.tcl $(BUILD)/platform/asap7.done))
$(eval $(call stamp,$(TOP_DIR)/stamps/pdn,$(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl))
$(eval $(call stamp,$(TOP_DIR)/stamps/scan,$(TOP_DIR)/3_pdn.odb $(TOP_LIBS) $(TOP_SDC) flow/top/scan.tcl flow/top/libraries.tcl))
$(eval $(call stamp,$(TOP_DIR)/stamps/place,$(TOP_DIR)/4_scan.odb $(TOP_LIBS) $(TOP_SDC) flow/top/place.tcl flow/top/picture.tcl flow/top/libraries.tcl))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,2_floorplan,flow/top/floorplan.tcl)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_stage,3_pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_floorplan.odb)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/stamps/scan
	$(call top_stage,4_scan,flow/top/scan.tcl,$(TOP_DIR)/3_pdn.odb)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/stamps/place
	$(call top_stage,5_place,flow/top/place.tcl,$(TOP_DIR)/4_scan.odb)

$(eval $(call stamp,$(TOP_DIR)/stamps/cts,$(TOP_DIR)/5_place.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/cts.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl flow/common/clock_trim.tcl))
$(eval $(call stamp,$(TOP_DIR)/stamps/route,$(TOP_DIR)/6_cts.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/route.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl))
$(eval $(call stamp,$(TOP_DIR)/stamps/vt,$(TOP_DIR)/7_route.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/vt_extract.tcl flow/top/vt_swap.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl flow/common/threshold_swap.tcl))
$(eval $(call stamp,$(TOP_DIR)/stamps/finish,$(TOP_DIR)/8_vt.odb $(TOP_CORNER_LIBS) $(TOP_SDC) flow/top/finish.tcl flow/top/picture.tcl flow/top/corners.tcl flow/top/libraries.tcl flow/common/corners.tcl flow/common/port_nets.tcl))

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,6_cts,flow/top/cts.tcl,$(TOP_DIR)/5_place.odb)

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/stamps/route
	$(call top_stage,7_route,flow/top/route.tcl,$(TOP_DIR)/6_cts.odb)

# The last setup and slew misses are mended by threshold swaps, which keep
# every wire, on parasitics extracted in a session of their own.
$(TOP_DIR)/8_vt.odb: $(TOP_DIR)/stamps/vt
	$(call top_stage,8_vt_extract,flow/top/vt_extract.tcl,$(TOP_DIR)/7_route.odb)
	$(call top_stage,8_vt,flow/top/vt_swap.tcl,$(TOP_DIR)/7_route.odb)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/stamps/finish
	$(call top_stage,8_finish,flow/top/finish.tcl,$(TOP_DIR)/8_vt.odb)

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written
# there. The memories ship no GDS and stay empty in the stream. The tile's
# GDS is merged once it exists, and until then its cell is left empty too.
TOP_TILE_GDS = $(wildcard $(TILE_DIR)/final.gds)
TOP_STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(TOP_LEFS)
TOP_STREAM_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(TOP_TILE_GDS)

$(eval $(call stamp,$(TOP_DIR)/stamps/gds,$(TOP_DIR)/final.def $(TOP_TILE_GDS) $(TOP_LEFS)))

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fake.*$(if $(TOP_TILE_GDS),,|spin_tile)' $(TIMER) klayout -zz -rd design_name=ising_core \
		-rd in_def=$(TOP_DIR)/final.def -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/8_gds.log

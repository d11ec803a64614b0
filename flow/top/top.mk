# TOP STAGES
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_TILE_DATABASE ?= $(TILE_DIR)/5_place.odb

# Views of the placed tile let the top start before the tile is routed. They
# have the names of the routed tile's views, so TOP_VIEWS=$(TILE_DIR)/views
# switches the top over to those.
TOP_VIEWS ?= $(TILE_DIR)/views/placed
TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_VIEWS)/spin_tile.lef
TOP_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_VIEWS)/spin_tile_slow.lib

# $(call top_stage,NAME,SCRIPT,INPUT) runs one OpenROAD stage and keeps its log.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
		TOP_LEFS='$(TOP_LEFS)' TOP_LIBS='$(TOP_LIBS)' REPORTS_DIR=$(TOP_DIR)/reports \
		INPUT_DB=$(3) OUTPUT_DB=$@ QT_QPA_PLATFORM=offscreen \
		$(TIMER) $(OPENROAD) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log
endef

.PHONY: top-tile-views top-floorplan top-pdn top-scan top-place
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/5_place.odb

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

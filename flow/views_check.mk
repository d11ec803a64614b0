# VIEW CHECKS
# Every port arc of a level's Liberty views against the level's own netlist
# and SPEF, one session a corner. It needs the NETLISTS rules of checks.mk.
VIEWS_CHECK := $(CHECKS)/views
TILE_VIEWS ?= $(TILE_DIR)/views
TOP_VIEWS_OUT ?= $(BUILD)/handoff/ising_core
TOP_VIEWS_SDC ?= flow/handoff/top_views.sdc

# $(call view_check,LEVEL,CORNER,VIEW,SDC,NETLISTS,SPEF,EXTRA) compares one view.
define view_check
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(2) VIEW=$(3) VIEW_EARLY=$(3:.lib=_early.lib) SDC=$(4) NETLIST="$(5)" SPEF=$(6) $(7) \
		REPORTS=$(VIEWS_CHECK)/$(1)/$(2) \
		$(TIMER) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl \
		> $(VIEWS_CHECK)/$(1)_$(2).log 2>&1 || status=1; \
	grep -E '^$(1) |^VIEW CHECK' $(VIEWS_CHECK)/$(1)_$(2).log || status=1;
endef

.PHONY: view-check-tile view-check-top view-check-cases
view-check-tile: $(CHECKS)/spin_tile.final.v $(BUILD)/platform/asap7.done
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	$(call view_check,spin_tile,SS,$(TILE_VIEWS)/spin_tile_slow.lib,flow/tile/views.sdc,$<,$(TILE_DIR)/final.spef) \
	$(call view_check,spin_tile,TT,$(TILE_VIEWS)/spin_tile_typical.lib,flow/tile/views.sdc,$<,$(TILE_DIR)/final.spef) \
	$(call view_check,spin_tile,FF,$(TILE_VIEWS)/spin_tile_fast.lib,flow/tile/views.sdc,$<,$(TILE_DIR)/final.spef) \
	exit $$status

# The top's own timing is flat, with the tile's SPEF read for each instance.
# Every port arc is compared once for each of its clocks.
view-check-top: $(HANDOFF_NETLIST) $(CHECKS)/spin_tile.final.v $(BUILD)/platform/asap7.done \
		$(foreach corner,slow typical fast,$(TOP_VIEWS_OUT)/ising_core_$(corner).lib)
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	$(call view_check,ising_core,SS,$(TOP_VIEWS_OUT)/ising_core_slow.lib,$(TOP_VIEWS_SDC),$(CHECKS)/spin_tile.final.v $<,$(HANDOFF_TOP_DIR)/final.spef,INSTANCE_SPEF="spin_tile $(TILE_DIR)/final.spef") \
	$(call view_check,ising_core,TT,$(TOP_VIEWS_OUT)/ising_core_typical.lib,$(TOP_VIEWS_SDC),$(CHECKS)/spin_tile.final.v $<,$(HANDOFF_TOP_DIR)/final.spef,INSTANCE_SPEF="spin_tile $(TILE_DIR)/final.spef") \
	$(call view_check,ising_core,FF,$(TOP_VIEWS_OUT)/ising_core_fast.lib,$(TOP_VIEWS_SDC),$(CHECKS)/spin_tile.final.v $<,$(HANDOFF_TOP_DIR)/final.spef,INSTANCE_SPEF="spin_tile $(TILE_DIR)/final.spef") \
	exit $$status

# The bad case is the slow tile view with the setup of scan_in[2] made 20 ps
# optimistic. The check must name that arc and fail.
OPTIMISTIC := $(VIEWS_CHECK)/cases/optimistic_setup

view-check-cases: $(CHECKS)/spin_tile.final.v $(BUILD)/platform/asap7.done
	@mkdir -p $(OPTIMISTIC)
	python3 tests/cases/views/optimistic_setup.py $(TILE_VIEWS)/spin_tile_slow.lib $(OPTIMISTIC)/spin_tile_slow.lib
	! PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=spin_tile CORNER=SS VIEW=$(OPTIMISTIC)/spin_tile_slow.lib SDC=flow/tile/views.sdc \
		NETLIST=$< SPEF=$(TILE_DIR)/final.spef REPORTS=$(OPTIMISTIC) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl > $(OPTIMISTIC).log 2>&1
	grep -q '^scan_in\[2\] .* setup .* FAIL$$' $(OPTIMISTIC).log
	grep -q '^VIEW CHECK FAIL$$' $(OPTIMISTIC).log

# HAND-OFF
# Views of both levels for the chip team, written from each level's final
# database into build/handoff/LEVEL. The tile's LEF and Liberty are the views
# that the top was built on.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_TILE := $(HANDOFF_DIR)/spin_tile
HANDOFF_TOP := $(HANDOFF_DIR)/ising_core
HANDOFF_MODES := func shift

# The standalone SDCs count their port delays from the clock arrival of the
# routed tree, which differs between corners, so each mode has one SDC for
# each sign-off corner.
HANDOFF_SDC_CORNERS := slow fast

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(TILE_DIR)/views

# Release 1.5 hands off its top with release 1.0's tile.
# HANDOFF_TOP_DIR=$(TOP_DIR) writes release 1.0's top instead.
HANDOFF_TOP_DIR ?= $(ECO5_DIR)
HANDOFF_NETLIST := $(HANDOFF_DIR)/netlists/ising_core.v

$(HANDOFF_NETLIST): $(HANDOFF_TOP_DIR)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

# $(call handoff_files,LEVEL) lists the hand-off files of a level.
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib \
	_slow_early.lib _typical_early.lib _fast_early.lib .v _supply.v .spef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-sdc-check handoff-sdc-cases
handoff: $(call handoff_files,spin_tile) $(call handoff_files,ising_core)

# COPIES
$(HANDOFF_TILE)/spin_tile.%: $(TILE_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/ising_core.%: $(HANDOFF_TOP_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/spin_tile.lef: $(TILE_DIR)/views/spin_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/spin_tile_%.lib: $(TILE_DIR)/views/spin_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# One session for each corner, because with several corners loaded every
# view gets the slow corner's clock-to-output. The Liberty views come from
# the flat netlists with each tile's SPEF, the abstract and the clock
# insertion report from the final database. The sessions run side by side.
HANDOFF_TOP_LIBS := $(foreach corner,slow typical fast,$(HANDOFF_TOP)/ising_core_$(corner).lib $(HANDOFF_TOP)/ising_core_$(corner)_early.lib)
HANDOFF_TILE_LIBS := $(foreach corner,slow typical fast,$(TILE_DIR)/views/spin_tile_$(corner).lib $(TILE_DIR)/views/spin_tile_$(corner)_early.lib)

$(HANDOFF_TOP_LIBS) &: $(CHECKS)/spin_tile.final.v $(HANDOFF_NETLIST) $(HANDOFF_TOP_DIR)/final.spef $(TILE_DIR)/final.spef \
		flow/handoff/top_timing_model.tcl flow/handoff/top_views.sdc flow/common/liberty_view.tcl $(BUILD)/platform/asap7.done
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	for corner in slow typical fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) NETLISTS="$(wordlist 1,2,$^)" SPEF=$(HANDOFF_TOP_DIR)/final.spef TILE_SPEF=$(TILE_DIR)/final.spef \
			CORNER=$$corner VIEWS=$(HANDOFF_TOP) \
			$(TIMER) sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff/top_timing_model.tcl \
			> $(HANDOFF_LOGS)/ising_core_timing_model_$$corner.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 $(HANDOFF_LOGS)/ising_core_timing_model_*.log; \
	exit $$status

$(HANDOFF_TOP)/ising_core.lef: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF_TILE_LIBS) \
		flow/handoff/top_views.tcl flow/handoff/top_views.sdc flow/handoff/libraries.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	for corner in slow typical fast; do \
		$(HANDOFF_ENV) DATABASE=$(HANDOFF_TOP_DIR)/final.odb SPEF=$(HANDOFF_TOP_DIR)/final.spef CORNER=$$corner VIEWS=$(HANDOFF_TOP) \
			$(TIMER) $(OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_LOGS)/ising_core_views_$$corner.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 $(HANDOFF_LOGS)/ising_core_views_*.log; \
	exit $$status

# NETLISTS WITH SUPPLY PINS
$(HANDOFF_TILE)/spin_tile_supply.v: $(TILE_DIR)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/handoff/netlist.tcl

$(HANDOFF_TOP)/ising_core_supply.v: $(HANDOFF_TOP_DIR)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/handoff/netlist.tcl

# STANDALONE SDC
# $(call standalone_sdc,LEVEL,DIRECTORY,MODE,VIEWS) writes the project's SDC
# of a mode with its port delays as plain numbers, one corner a session.
define standalone_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(3)_%.sdc: $(2)/final.odb $(2)/final.spef $(4) constraints/$(1).$(3).sdc \
		flow/handoff/standalone_sdc.tcl flow/handoff/libraries.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef CORNER=$$* MODE_SDC=constraints/$(1).$(3).sdc \
		OUTPUT=$$@ $(OPENROAD) flow/handoff/standalone_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$(3)_$$*_sdc.log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call standalone_sdc,spin_tile,$(TILE_DIR),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call standalone_sdc,ising_core,$(HANDOFF_TOP_DIR),$(mode),$(TILE_DIR)/views/spin_tile_%.lib)))

# UNCHANGED FILES
# The tile's files and the top's LEF of release 1.5 equal release 1.0's.
.PHONY: handoff-unchanged-check
handoff-unchanged-check: $(call handoff_files,spin_tile) $(HANDOFF_TOP)/ising_core.lef
	python3 scripts/content_digest.py --check runs/release_1.0_handoff.digest

# SDC CHECK
# Each level, mode and sign-off corner is timed once with the project's SDC
# and once with the standalone one. WNS, TNS and the worst slack through
# every port must agree within 0.5 ps, for setup and for hold.
HANDOFF_CHECK := $(HANDOFF_DIR)/sdc_check

# $(call slack_table,LEVEL,DIRECTORY,MODE,VIEWS)
define slack_table
$(HANDOFF_CHECK)/$(1)_$(3)_%.project.txt: $(2)/final.odb $(2)/final.spef $(4) constraints/$(1).$(3).sdc \
		flow/handoff/slack.tcl flow/handoff/libraries.tcl
	@mkdir -p $$(@D)
	$(HANDOFF_ENV) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef CORNER=$$* SDC=constraints/$(1).$(3).sdc \
		OUTPUT=$$@ $(OPENROAD) flow/handoff/slack.tcl > $$@.log 2>&1

$(HANDOFF_CHECK)/$(1)_$(3)_%.written.txt: $(HANDOFF_DIR)/$(1)/$(1)_$(3)_%.sdc $(2)/final.odb $(2)/final.spef $(4) \
		flow/handoff/slack.tcl flow/handoff/libraries.tcl
	@mkdir -p $$(@D)
	$(HANDOFF_ENV) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef CORNER=$$* SDC=$$< \
		OUTPUT=$$@ $(OPENROAD) flow/handoff/slack.tcl > $$@.log 2>&1
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call slack_table,spin_tile,$(TILE_DIR),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call slack_table,ising_core,$(HANDOFF_TOP_DIR),$(mode),$(TILE_DIR)/views/spin_tile_%.lib)))

HANDOFF_CHECK_NAMES := $(foreach level,spin_tile ising_core,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)_$(mode)_$(corner))))

handoff-sdc-check: $(foreach name,$(HANDOFF_CHECK_NAMES),$(HANDOFF_CHECK)/$(name).project.txt $(HANDOFF_CHECK)/$(name).written.txt)
	: > $(HANDOFF_CHECK)/summary.txt
	status=0; \
	for name in $(HANDOFF_CHECK_NAMES); do \
		python3 flow/handoff/compare_slack.py $$name $(HANDOFF_CHECK)/$$name.project.txt $(HANDOFF_CHECK)/$$name.written.txt \
			| tee -a $(HANDOFF_CHECK)/summary.txt || status=1; \
	done; \
	exit $$status

# The bad case is the top's functional SDC at SS with the core_run input
# budget 0.6 ps later than written. The check must fail on that port.
HANDOFF_CASE := $(HANDOFF_CHECK)/cases/late_core_run

handoff-sdc-cases: $(HANDOFF_TOP)/ising_core_func_slow.sdc $(HANDOFF_CHECK)/ising_core_func_slow.project.txt
	@mkdir -p $(HANDOFF_CASE)
	awk -f tests/cases/handoff_sdc/late_core_run.awk $< > $(HANDOFF_CASE)/ising_core_func_slow.sdc
	! cmp -s $< $(HANDOFF_CASE)/ising_core_func_slow.sdc
	$(HANDOFF_ENV) DATABASE=$(HANDOFF_TOP_DIR)/final.odb SPEF=$(HANDOFF_TOP_DIR)/final.spef CORNER=slow \
		SDC=$(HANDOFF_CASE)/ising_core_func_slow.sdc OUTPUT=$(HANDOFF_CASE)/slack.txt \
		$(OPENROAD) flow/handoff/slack.tcl > $(HANDOFF_CASE)/slack.log 2>&1
	! python3 flow/handoff/compare_slack.py late_core_run $(word 2,$^) $(HANDOFF_CASE)/slack.txt \
		| tee $(HANDOFF_CASE)/compare.log
	grep -q '^late_core_run: FAIL setup core_run: ' $(HANDOFF_CASE)/compare.log

# RELEASE 1.5
# A new layout of the top from release 1.4's RTL with a fifth patch pair,
# built by release 1.0's top flow on the routed tile's views. The RTL and
# bench are patched copies in the release's folder, since rtl/ and tb/ are
# locked.
ECO5_DIR := $(BUILD)/ising_core_eco5
ECO5_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1.2.patch eco/tb_1.2.patch eco/rtl_1.3.patch eco/tb_1.3.patch \
	eco/rtl_1.4.patch eco/tb_1.4.patch eco/rtl_1.5.patch eco/tb_1.5.patch
ECO5_RTL := $(addprefix $(ECO5_DIR)/rtl/,$(sort $(notdir $(TOP_RTL)) release_bit.v))

.PHONY: eco5-sources
eco5-sources: $(ECO5_DIR)/sources.done

# SOURCES
$(eval $(call stamp,$(ECO5_DIR)/stamps/sources,$(sort $(wildcard rtl/*.v tb/*.v tb/*.sv)) $(ECO5_PATCHES)))

$(ECO5_DIR)/sources.done: $(ECO5_DIR)/stamps/sources
	rm -rf $(ECO5_DIR)/rtl $(ECO5_DIR)/tb
	cp -r rtl tb $(ECO5_DIR)/
	for patch in $(ECO5_PATCHES); do patch -s -p1 -d $(ECO5_DIR) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# LAYOUT
# The top's own rules in a make of their own with TOP_DIR set to this
# folder, so each stage keeps its stamps there. That make takes the platform
# and the tile's finals as built, since another top's make may walk them at
# the same time.
ifneq ($(TOP_DIR),$(ECO5_DIR))
TILE_FINALS := $(TILE_DIR)/final.gds $(TILE_DIR)/views/spin_tile.lef \
	$(foreach corner,slow typical fast,$(TILE_DIR)/views/spin_tile_$(corner).lib $(TILE_DIR)/views/spin_tile_$(corner)_early.lib)
ECO5_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/stamps/platform $(addprefix -o ,$(TILE_FINALS)) \
	TOP_DIR=$(ECO5_DIR) TOP_RTL='$(ECO5_RTL)' TOP_TILE_RESET_AT_PINS=1

.PHONY: eco5-synth eco5-place eco5-cts eco5-route eco5-finish
eco5-synth: $(ECO5_DIR)/sources.done
	$(ECO5_MAKE) top-synth

eco5-place: eco5-synth
	$(ECO5_MAKE) top-place

eco5-cts: eco5-synth
	$(ECO5_MAKE) top-cts

eco5-route: eco5-synth
	$(ECO5_MAKE) top-route

eco5-finish: eco5-synth
	$(ECO5_MAKE) top-finish
endif

# LINK SKEW BENCH
# link_adapter alone, with a bench model of bit_synchronizer that puts a wire
# delay in front of the two stages, so that a reset request lands before or
# after the pointer that changed with it. The kit's fakeram models OR each
# write into the word, so the benches take corrected copies.
LINK_BENCH_UNITS := link_adapter link_core_control link_side_control link_receiver link_transmitter tx_packer \
	rx_lookup link_fifo_ram boundary_map_ram correction_queue clock_gate
LINK_SKEWS := request_late pointer_late overlap toggle_late
KIT_CELLS = $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

define corrected_rams
	@mkdir -p $(1)
	for macro in fakeram7_2048x39 fakeram_256x64; do \
		sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(KIT_VERILOG)/$$macro.v > $(1)/$$macro.v; \
		if cmp -s $(KIT_VERILOG)/$$macro.v $(1)/$$macro.v; then echo "$$macro: no write to correct"; exit 1; fi; \
	done
endef

# $(call link_bench,FOLDER,RTL,BENCH_FILES) builds the link bench in FOLDER.
define link_bench
	$(call corrected_rams,$(1))
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module link_adapter_tb --Mdir $(1)/link_obj -o link_adapter_tb $(3) \
		$(foreach unit,$(LINK_BENCH_UNITS),$(2)/$(unit).v) models/fakeregfile_64x64.v $(1)/fakeram7_2048x39.v \
		$(KIT_CELLS) > $(1)/link_build.log 2>&1
endef

# Verilator prints its report after the bench's last line, so the verdict is
# the line BENCH PASS with no BENCH FAIL and no error.
.PHONY: link-skew
link-skew: $(ECO5_DIR)/sources.done $(BUILD)/platform/asap7.done
	$(call link_bench,$(BUILD)/link_skew,$(ECO5_DIR)/rtl,$(ECO5_DIR)/tb/link_adapter_tb.sv $(ECO5_DIR)/tb/bound_checks.sv)
	for skew in $(LINK_SKEWS); do \
		$(BUILD)/link_skew/link_obj/link_adapter_tb +skew=$$skew +verilator+rand+reset+2 > $(BUILD)/link_skew/$$skew.log 2>&1 || true; \
		grep -E 'BENCH|stale' $(BUILD)/link_skew/$$skew.log | tail -n 3; \
		{ grep -qx 'BENCH PASS' $(BUILD)/link_skew/$$skew.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/link_skew/$$skew.log; } \
			|| { echo "link skew bench fails with $$skew"; exit 1; }; \
	done

# MISSES OF RELEASE 1.4
# Release 1.5's bench part for a link reset within a core reset, on release
# 1.4's RTL, where it must fail with its own message for both kinds of pair,
# and on release 1.5's, where it must pass. The link skew bench's late toggle
# run must fail on release 1.4 too, with the bound checks as on release 1.5.
MISSES := $(BUILD)/release_1.4_misses
MISS_PART := reset_link_in_core_fault
MISS_MESSAGES := "STATUS 00000008 150 cycles after pair [0-9]*, link reset over the core reset's release" \
	"STATUS 00000008 150 cycles after pair [0-9]*, link reset just after the core reset's release"

# $(call main_bench,FOLDER,RTL_FOLDER) builds the main bench of release 1.5.
define main_bench
	$(call corrected_rams,$(1))
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ising_core_tb \
		--Mdir $(1)/obj -o ising_core_tb $(2)/*.v $(1)/fakeram7_2048x39.v $(1)/fakeram_256x64.v models/fakeregfile_64x64.v \
		$(KIT_CELLS) $(ECO5_DIR)/tb/link_partner.sv $(ECO5_DIR)/tb/ising_core_tb.sv > $(1)/build.log 2>&1
endef

.PHONY: release-1.4-misses
release-1.4-misses: $(ECO5_DIR)/sources.done $(BUILD)/platform/asap7.done
	rm -rf $(MISSES) && mkdir -p $(MISSES)/release_1.4
	cp -r rtl $(MISSES)/release_1.4/
	for patch in eco/rtl.patch eco/rtl_1.2.patch eco/rtl_1.3.patch eco/rtl_1.4.patch; do \
		patch -s -p1 -d $(MISSES)/release_1.4 --no-backup-if-mismatch < $$patch; \
	done
	$(call main_bench,$(MISSES)/release_1.4,$(MISSES)/release_1.4/rtl)
	$(call main_bench,$(MISSES)/release_1.5,$(ECO5_DIR)/rtl)
	$(call link_bench,$(MISSES)/release_1.4,$(MISSES)/release_1.4/rtl,$(ECO5_DIR)/tb/link_adapter_tb.sv $(ECO5_DIR)/tb/bound_checks.sv)
	$(MISSES)/release_1.4/obj/ising_core_tb +test=$(MISS_PART) +period_ns=1.0 > $(MISSES)/release_1.4/$(MISS_PART).log 2>&1 || true
	$(MISSES)/release_1.5/obj/ising_core_tb +test=$(MISS_PART) +period_ns=1.0 > $(MISSES)/release_1.5/$(MISS_PART).log 2>&1 || true
	! grep -qx 'BENCH PASS' $(MISSES)/release_1.4/$(MISS_PART).log
	for message in $(MISS_MESSAGES); do \
		grep -m 1 "BENCH FAIL $(MISS_PART) .*$$message" $(MISSES)/release_1.4/$(MISS_PART).log \
			|| { echo "no pair fails on release 1.4 with: $$message"; exit 1; }; \
	done
	grep -qx 'BENCH PASS' $(MISSES)/release_1.5/$(MISS_PART).log && ! grep -q 'BENCH FAIL\|%Error' $(MISSES)/release_1.5/$(MISS_PART).log \
		|| { echo "$(MISS_PART) fails on release 1.5"; exit 1; }
	$(MISSES)/release_1.4/link_obj/link_adapter_tb +skew=toggle_late +verilator+rand+reset+2 > $(MISSES)/release_1.4/toggle_late.log 2>&1 || true
	grep -m 1 "faults after the resets of late toggle round [0-9]*, link reset over the core reset's release" \
		$(MISSES)/release_1.4/toggle_late.log
	! grep -qx 'BENCH PASS' $(MISSES)/release_1.4/toggle_late.log
	echo "MISSES PASS: every new test fails on release 1.4 and passes on release 1.5"

# RELEASE 1.4
# A new layout of the top from release 1.3's RTL with a fourth patch pair,
# built by release 1.0's top flow on the routed tile's views. The RTL and
# bench are patched copies in the release's folder, since rtl/ and tb/ are
# locked.
ECO4_DIR := $(BUILD)/ising_core_eco4
ECO4_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1.2.patch eco/tb_1.2.patch eco/rtl_1.3.patch eco/tb_1.3.patch eco/rtl_1.4.patch eco/tb_1.4.patch
ECO4_RTL := $(addprefix $(ECO4_DIR)/rtl/,$(sort $(notdir $(TOP_RTL)) release_bit.v))

.PHONY: eco4-sources
eco4-sources: $(ECO4_DIR)/sources.done

# SOURCES
$(eval $(call stamp,$(ECO4_DIR)/stamps/sources,$(sort $(wildcard rtl/*.v tb/*.v tb/*.sv)) $(ECO4_PATCHES)))

$(ECO4_DIR)/sources.done: $(ECO4_DIR)/stamps/sources
	rm -rf $(ECO4_DIR)/rtl $(ECO4_DIR)/tb
	cp -r rtl tb $(ECO4_DIR)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_DIR) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# LAYOUT
# The top's own rules in a make of their own with TOP_DIR set to this
# folder, so each stage keeps its stamps there. That make takes the platform
# and the tile's finals as built, since another top's make may walk them at
# the same time.
ifneq ($(TOP_DIR),$(ECO4_DIR))
TILE_FINALS := $(TILE_DIR)/final.gds $(TILE_DIR)/views/spin_tile.lef \
	$(foreach corner,slow typical fast,$(TILE_DIR)/views/spin_tile_$(corner).lib $(TILE_DIR)/views/spin_tile_$(corner)_early.lib)
ECO4_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/stamps/platform $(addprefix -o ,$(TILE_FINALS)) \
	TOP_DIR=$(ECO4_DIR) TOP_RTL='$(ECO4_RTL)' TOP_TILE_RESET_AT_PINS=1

.PHONY: eco4-synth eco4-place eco4-cts eco4-route eco4-finish
eco4-synth: $(ECO4_DIR)/sources.done
	$(ECO4_MAKE) top-synth

eco4-place: eco4-synth
	$(ECO4_MAKE) top-place

eco4-cts: eco4-synth
	$(ECO4_MAKE) top-cts

eco4-route: eco4-synth
	$(ECO4_MAKE) top-route

eco4-finish: eco4-synth
	$(ECO4_MAKE) top-finish
endif

# LINK SKEW BENCH
# link_adapter alone, with a bench model of bit_synchronizer that puts a wire
# delay in front of the two stages, so that a reset request lands before or
# after the pointer that changed with it. The kit's fakeram models OR each
# write into the word, so the benches take corrected copies.
LINK_BENCH_UNITS := link_adapter link_core_control link_side_control link_receiver link_transmitter tx_packer \
	rx_lookup link_fifo_ram boundary_map_ram correction_queue clock_gate
LINK_SKEWS := request_late pointer_late overlap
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
link-skew: $(ECO4_DIR)/sources.done $(BUILD)/platform/asap7.done
	$(call link_bench,$(BUILD)/link_skew,$(ECO4_DIR)/rtl,$(ECO4_DIR)/tb/link_adapter_tb.sv $(ECO4_DIR)/tb/bound_checks.sv)
	for skew in $(LINK_SKEWS); do \
		$(BUILD)/link_skew/link_obj/link_adapter_tb +skew=$$skew +verilator+rand+reset+2 > $(BUILD)/link_skew/$$skew.log 2>&1 || true; \
		grep -E 'BENCH|stale' $(BUILD)/link_skew/$$skew.log | tail -n 3; \
		{ grep -qx 'BENCH PASS' $(BUILD)/link_skew/$$skew.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/link_skew/$$skew.log; } \
			|| { echo "link skew bench fails with $$skew"; exit 1; }; \
	done

# MISSES OF RELEASE 1.3
# Release 1.4's bench part for the link fault after a core reset, and the link
# skew bench's overlapping resets, on release 1.3's RTL, where each must fail
# with its own message, and on release 1.4's, where each must pass. The link
# bench runs on release 1.3 without the bound checks, which would stop it at
# the first stale pointer before any credit is counted.
MISSES := $(BUILD)/release_1.3_misses
MISS_PARTS := reset_core_fault:'STATUS 00000008 100 cycles after a core reset of 2 cycles'

# $(call main_bench,FOLDER,RTL_FOLDER) builds the main bench of release 1.4.
define main_bench
	$(call corrected_rams,$(1))
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ising_core_tb \
		--Mdir $(1)/obj -o ising_core_tb $(2)/*.v $(1)/fakeram7_2048x39.v $(1)/fakeram_256x64.v models/fakeregfile_64x64.v \
		$(KIT_CELLS) $(ECO4_DIR)/tb/link_partner.sv $(ECO4_DIR)/tb/ising_core_tb.sv > $(1)/build.log 2>&1
endef

.PHONY: release-1.3-misses
release-1.3-misses: $(ECO4_DIR)/sources.done $(BUILD)/platform/asap7.done
	rm -rf $(MISSES) && mkdir -p $(MISSES)/release_1.3
	cp -r rtl $(MISSES)/release_1.3/
	for patch in eco/rtl.patch eco/rtl_1.2.patch eco/rtl_1.3.patch; do patch -s -p1 -d $(MISSES)/release_1.3 --no-backup-if-mismatch < $$patch; done
	$(call main_bench,$(MISSES)/release_1.3,$(MISSES)/release_1.3/rtl)
	$(call main_bench,$(MISSES)/release_1.4,$(ECO4_DIR)/rtl)
	$(call link_bench,$(MISSES)/release_1.3,$(MISSES)/release_1.3/rtl,$(ECO4_DIR)/tb/link_adapter_tb.sv)
	for case in $(MISS_PARTS); do \
		part=$${case%%:*}; message=$${case#*:}; \
		$(MISSES)/release_1.3/obj/ising_core_tb +test=$$part +period_ns=1.0 > $(MISSES)/release_1.3/$$part.log 2>&1 || true; \
		$(MISSES)/release_1.4/obj/ising_core_tb +test=$$part +period_ns=1.0 > $(MISSES)/release_1.4/$$part.log 2>&1 || true; \
		grep -m 1 'BENCH FAIL' $(MISSES)/release_1.3/$$part.log || { echo "$$part passes on release 1.3"; exit 1; }; \
		grep -q "BENCH FAIL $$part .*$$message" $(MISSES)/release_1.3/$$part.log || { echo "$$part fails on release 1.3 for another reason"; exit 1; }; \
		grep -qx 'BENCH PASS' $(MISSES)/release_1.4/$$part.log && ! grep -q 'BENCH FAIL\|%Error' $(MISSES)/release_1.4/$$part.log \
			|| { echo "$$part fails on release 1.4"; exit 1; }; \
	done
	$(MISSES)/release_1.3/link_obj/link_adapter_tb +skew=overlap +verilator+rand+reset+2 > $(MISSES)/release_1.3/overlap.log 2>&1 || true
	grep -m 1 'partner holds 63 credits after overlap [0-9]*, link reset first, core reset second' $(MISSES)/release_1.3/overlap.log
	grep -m 1 'stale correction .* core reset first, core reset second' $(MISSES)/release_1.3/overlap.log
	! grep -qx 'BENCH PASS' $(MISSES)/release_1.3/overlap.log
	echo "MISSES PASS: every new test fails on release 1.3 and passes on release 1.4"

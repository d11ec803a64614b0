# RELEASE 1.3
# A new layout of the top from release 1.2's RTL with a third patch pair,
# built by release 1.0's top flow on the routed tile's views. The RTL and
# bench are patched copies in the release's folder, since rtl/ and tb/ are
# locked.
ECO3_DIR := $(BUILD)/ising_core_eco3
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1.2.patch eco/tb_1.2.patch eco/rtl_1.3.patch eco/tb_1.3.patch
ECO3_RTL := $(addprefix $(ECO3_DIR)/rtl/,$(sort $(notdir $(TOP_RTL)) release_bit.v))

.PHONY: eco3-sources
eco3-sources: $(ECO3_DIR)/sources.done

# SOURCES
$(eval $(call stamp,$(ECO3_DIR)/stamps/sources,$(sort $(wildcard rtl/*.v tb/*.v tb/*.sv)) $(ECO3_PATCHES)))

$(ECO3_DIR)/sources.done: $(ECO3_DIR)/stamps/sources
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb
	cp -r rtl tb $(ECO3_DIR)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_DIR) --no-backup-if-mismatch < $$patch; done
	cp $< $@

# LAYOUT
# The top's own rules in a make of their own with TOP_DIR set to this
# folder, so each stage keeps its stamps there. That make takes the platform
# and the tile's finals as built, since another top's make may walk them at
# the same time.
ifneq ($(TOP_DIR),$(ECO3_DIR))
TILE_FINALS := $(TILE_DIR)/final.gds $(TILE_DIR)/views/spin_tile.lef \
	$(foreach corner,slow typical fast,$(TILE_DIR)/views/spin_tile_$(corner).lib $(TILE_DIR)/views/spin_tile_$(corner)_early.lib)
ECO3_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/stamps/platform $(addprefix -o ,$(TILE_FINALS)) \
	TOP_DIR=$(ECO3_DIR) TOP_RTL='$(ECO3_RTL)'

.PHONY: eco3-synth eco3-place eco3-cts eco3-route eco3-finish
eco3-synth: $(ECO3_DIR)/sources.done
	$(ECO3_MAKE) top-synth

eco3-place: eco3-synth
	$(ECO3_MAKE) top-place

eco3-cts: eco3-synth
	$(ECO3_MAKE) top-cts

eco3-route: eco3-synth
	$(ECO3_MAKE) top-route

eco3-finish: eco3-synth
	$(ECO3_MAKE) top-finish
endif

# LINK SKEW BENCH
# link_adapter alone, with a bench model of bit_synchronizer that puts a wire
# delay in front of the two stages, so that a reset request lands before or
# after the pointer that changed with it. The kit's fakeram models OR each
# write into the word, so the benches take corrected copies.
LINK_BENCH_UNITS := link_adapter link_core_control link_side_control link_receiver link_transmitter tx_packer \
	rx_lookup link_fifo_ram boundary_map_ram correction_queue clock_gate
LINK_SKEWS := request_late pointer_late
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
link-skew: $(ECO3_DIR)/sources.done $(BUILD)/platform/asap7.done
	$(call link_bench,$(BUILD)/link_skew,$(ECO3_DIR)/rtl,$(ECO3_DIR)/tb/link_adapter_tb.sv $(ECO3_DIR)/tb/bound_checks.sv)
	for skew in $(LINK_SKEWS); do \
		$(BUILD)/link_skew/link_obj/link_adapter_tb +skew=$$skew +verilator+rand+reset+2 > $(BUILD)/link_skew/$$skew.log 2>&1 || true; \
		grep -E 'BENCH|stale' $(BUILD)/link_skew/$$skew.log | tail -n 3; \
		{ grep -qx 'BENCH PASS' $(BUILD)/link_skew/$$skew.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/link_skew/$$skew.log; } \
			|| { echo "link skew bench fails with $$skew"; exit 1; }; \
	done

# MISSES OF RELEASE 1.2
# Release 1.3's bench parts for the five repaired faults, and the link skew
# bench, on release 1.2's RTL, where each must fail with its own message, and
# on release 1.3's, where each must pass. The link bench runs on release 1.2
# without the bound checks, which would stop it at the first stale pointer
# before any stale word is counted.
MISSES := $(BUILD)/release_1.2_misses
MISS_PARTS := step_temperature:'flips of two trials at T = 0 and then one at T = 0xFFFF read 00000000' \
	link_reenable:'the messages give' stop_phases:'trials gave [0-9]* flips at T = 0xFFFF' \
	reset_core_ready:'at axi_clk edge 2 after core_rst_n fell'

# $(call main_bench,FOLDER,RTL_FOLDER) builds the main bench of release 1.3.
define main_bench
	$(call corrected_rams,$(1))
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ising_core_tb \
		--Mdir $(1)/obj -o ising_core_tb $(2)/*.v $(1)/fakeram7_2048x39.v $(1)/fakeram_256x64.v models/fakeregfile_64x64.v \
		$(KIT_CELLS) $(ECO3_DIR)/tb/link_partner.sv $(ECO3_DIR)/tb/ising_core_tb.sv > $(1)/build.log 2>&1
endef

.PHONY: release-1.2-misses
release-1.2-misses: $(ECO3_DIR)/sources.done $(BUILD)/platform/asap7.done
	rm -rf $(MISSES) && mkdir -p $(MISSES)/release_1.2
	cp -r rtl $(MISSES)/release_1.2/
	for patch in eco/rtl.patch eco/rtl_1.2.patch; do patch -s -p1 -d $(MISSES)/release_1.2 --no-backup-if-mismatch < $$patch; done
	$(call main_bench,$(MISSES)/release_1.2,$(MISSES)/release_1.2/rtl)
	$(call main_bench,$(MISSES)/release_1.3,$(ECO3_DIR)/rtl)
	$(call link_bench,$(MISSES)/release_1.2,$(MISSES)/release_1.2/rtl,$(ECO3_DIR)/tb/link_adapter_tb.sv)
	for case in $(MISS_PARTS); do \
		part=$${case%%:*}; message=$${case#*:}; \
		$(MISSES)/release_1.2/obj/ising_core_tb +test=$$part +period_ns=1.0 > $(MISSES)/release_1.2/$$part.log 2>&1 || true; \
		$(MISSES)/release_1.3/obj/ising_core_tb +test=$$part +period_ns=1.0 > $(MISSES)/release_1.3/$$part.log 2>&1 || true; \
		grep -m 1 'BENCH FAIL' $(MISSES)/release_1.2/$$part.log || { echo "$$part passes on release 1.2"; exit 1; }; \
		grep -q "BENCH FAIL $$part .*$$message" $(MISSES)/release_1.2/$$part.log || { echo "$$part fails on release 1.2 for another reason"; exit 1; }; \
		grep -qx 'BENCH PASS' $(MISSES)/release_1.3/$$part.log && ! grep -q 'BENCH FAIL\|%Error' $(MISSES)/release_1.3/$$part.log \
			|| { echo "$$part fails on release 1.3"; exit 1; }; \
	done
	$(MISSES)/release_1.2/link_obj/link_adapter_tb +skew=request_late +verilator+rand+reset+2 > $(MISSES)/release_1.2/request_late.log 2>&1 || true
	grep -m 1 'stale TX beat' $(MISSES)/release_1.2/request_late.log
	grep -q 'stale correction' $(MISSES)/release_1.2/request_late.log
	! grep -qx 'BENCH PASS' $(MISSES)/release_1.2/request_late.log
	echo "MISSES PASS: every new part fails on release 1.2 and passes on release 1.3"

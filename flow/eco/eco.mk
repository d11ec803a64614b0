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

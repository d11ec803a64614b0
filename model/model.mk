# MODEL CHECKING
# Runs outside CI. A checker stops at its first error, prints the trace and
# fails the target.
BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-counterexamples

model: $(MODEL_DIR)/link_messages $(MODEL_DIR)/link_pipeline
	$(MODEL_DIR)/link_messages
	$(MODEL_DIR)/link_pipeline

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads 2 --output $@ $<

$(MODEL_DIR)/link_messages $(MODEL_DIR)/link_pipeline: %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# COUNTEREXAMPLES
# $(call counterexample,NAME,MODEL,CHOICE) flips one protocol choice to false
# and requires the checker to fail. One thread keeps the trace the shortest.
define counterexample
	sed 's/^  $(3) : true;/  $(3) : false;/' model/$(2).m > $(MODEL_DIR)/$(1).m
	! cmp -s model/$(2).m $(MODEL_DIR)/$(1).m
	rumur --threads 1 --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	! $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).trace
	grep -A 2 'error trace for' $(MODEL_DIR)/$(1).trace | tail -1

endef

model-counterexamples:
	@mkdir -p $(MODEL_DIR)
	$(call counterexample,no_flush_credits,link_messages,FLUSH_CREDITS)
	$(call counterexample,no_held_arrival_credits,link_messages,HELD_ARRIVAL_CREDITS)
	$(call counterexample,link_reset_credits_twice,link_messages,LINK_RESET_RESTARTS_CREDITS)
	$(call counterexample,pointers_cleared_by_reset,link_messages,POINTERS_CLEAR_BY_HANDSHAKE)
	$(call counterexample,release_before_pointers_zero,link_messages,RELEASE_AFTER_POINTERS_ZERO)
	$(call counterexample,receiver_leaves_reset_first,link_messages,TRANSMITTER_LEAVES_RESET_FIRST)
	$(call counterexample,lookups_not_counted,link_messages,COUNT_LOOKUPS_IN_FLIGHT)
	$(call counterexample,handshake_cleared_by_reset,link_messages,HANDSHAKE_HOLDS_THROUGH_RESET)
	$(call counterexample,request_without_fresh_ack,link_messages,FRESH_ACK_AFTER_RESET)
	$(call counterexample,waiting_messages_not_counted,link_pipeline,COUNT_WAITING_MESSAGES)
	$(call counterexample,read_during_map_stall,link_pipeline,READ_WAITS_FOR_LAST_LOOKUP)
	$(call counterexample,newest_drains_first,link_pipeline,DRAIN_OLDEST_FIRST)
	$(call counterexample,boundary_written_late,link_pipeline,BOUNDARY_WRITE_IN_DRAIN_CYCLE)
	sed 's/^  ROOM_NEEDED : 2;/  ROOM_NEEDED : 1;/' model/link_pipeline.m > $(MODEL_DIR)/one_free_entry.m
	rumur --threads 1 --output $(MODEL_DIR)/one_free_entry.c $(MODEL_DIR)/one_free_entry.m
	$(MODEL_CC) -o $(MODEL_DIR)/one_free_entry $(MODEL_DIR)/one_free_entry.c -lpthread
	! $(MODEL_DIR)/one_free_entry > $(MODEL_DIR)/one_free_entry.trace
	grep -A 2 'error trace for' $(MODEL_DIR)/one_free_entry.trace | tail -1

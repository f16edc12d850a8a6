# Murphi models of the slot protocol and the slice pipeline

BUILD ?= build
THREADS ?= 4
MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODELS := slot_protocol slot_protocol_abort slice_pipeline

.PHONY: model model-findings

$(MODEL_DIR):
	mkdir -p $@

# Release 1.1's protocol is slot_protocol as written. Release 1.2's is the
# same file with the abort switched on.
$(MODEL_DIR)/slot_protocol_abort.m: murphi/slot_protocol.m | $(MODEL_DIR)
	sed 's/^  ABORT: false;/  ABORT: true;/' $< > $@
	grep -q '^  ABORT: true;' $@

$(MODEL_DIR)/slot_protocol_abort.c: $(MODEL_DIR)/slot_protocol_abort.m
	rumur --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.c: murphi/%.m | $(MODEL_DIR)
	rumur --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past the timeout fails like one that finds an error.
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "states," $(MODEL_DIR)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: failed, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# Variants: model, constant, value and the failure it must report
late_replay.model := slot_protocol
late_replay.constant := LATE_REPLAY
late_replay.value := true
late_replay.error := packet of another round accepted

replay_across_count_write.model := slot_protocol
replay_across_count_write.constant := REPLAY_ACROSS_COUNT_WRITE
replay_across_count_write.value := true
replay_across_count_write.error := packet of another round accepted

bypass_on_sram_empty.model := slot_protocol
bypass_on_sram_empty.constant := BYPASS_ON_SRAM_EMPTY
bypass_on_sram_empty.value := true
bypass_on_sram_empty.error := output flit out of order

revisit_after_four.model := slice_pipeline
revisit_after_four.constant := REVISIT_CYCLES
revisit_after_four.value := 4
revisit_after_four.error := R1 misses the latest partial

block_every_cycle.model := slice_pipeline
block_every_cycle.constant := BLOCK_SPACING
block_every_cycle.value := 1
block_every_cycle.error := result register shadows the write-hold register

hold_forwards_after_drain.model := slice_pipeline
hold_forwards_after_drain.constant := HOLD_FORWARDS_ONLY_WHILE_FULL
hold_forwards_after_drain.value := false
hold_forwards_after_drain.error := R1 misses the latest partial

no_write_hold.model := slice_pipeline
no_write_hold.constant := WRITE_HOLD
no_write_hold.value := false
no_write_hold.error := SRAM holds the latest partial once the pipeline is quiet

# Abort variants of release 1.2
late_aborted_packet.model := slot_protocol_abort
late_aborted_packet.constant := LATE_ABORTED_PACKET
late_aborted_packet.value := true
late_aborted_packet.error := packet of another round accepted

restart_next_round_bit.model := slot_protocol_abort
restart_next_round_bit.constant := RESTART_WITH_NEXT_ROUND_BIT
restart_next_round_bit.value := true
restart_next_round_bit.error := contribution of the open round dropped as stale

abort_behind_result.model := slot_protocol_abort
abort_behind_result.constant := ABORT_BEHIND_RESULT
abort_behind_result.value := true
abort_behind_result.error := contribution of the open round dropped as stale

abort_keeps_bitmap.model := slot_protocol_abort
abort_keeps_bitmap.constant := ABORT_CLEARS_BITMAP
abort_keeps_bitmap.value := false
abort_keeps_bitmap.error := result holds a contribution of another round

abort_clears_last_round.model := slot_protocol_abort
abort_clears_last_round.constant := ABORT_CLEARS_LAST_ROUND
abort_clears_last_round.value := true
abort_clears_last_round.error := abort changes the last completed round

abort_slot_from_header.model := slot_protocol_abort
abort_slot_from_header.constant := ABORT_SLOT_FROM_HEADER
abort_slot_from_header.value := true
abort_slot_from_header.error := abort touches another slot

abort_write_late.model := slot_protocol_abort
abort_write_late.constant := ABORT_SLACK
abort_write_late.value := 2
abort_write_late.error := decision made while an abort write is pending

# The abort's write in the same step as its header leaves a cover unhit.
abort_write_with_header.model := slot_protocol_abort
abort_write_with_header.constant := ABORT_SLACK
abort_write_with_header.value := 0
abort_write_with_header.error := a data header for the slot comes before the abort bitmap write" not hit

FINDINGS := late_replay replay_across_count_write bypass_on_sram_empty \
            revisit_after_four block_every_cycle hold_forwards_after_drain no_write_hold \
            late_aborted_packet restart_next_round_bit abort_behind_result abort_keeps_bitmap \
            abort_clears_last_round abort_slot_from_header abort_write_late abort_write_with_header

model-findings: $(FINDINGS:%=$(MODEL_DIR)/finding_%.log)

model_source = $(if $(filter slot_protocol_abort,$(1)),$(MODEL_DIR)/slot_protocol_abort.m,murphi/$(1).m)

# One thread keeps the search order, and so the traces, the same from run to run.
$(MODEL_DIR)/finding_%.log: murphi/slot_protocol.m murphi/slice_pipeline.m \
                            $(MODEL_DIR)/slot_protocol_abort.m | $(MODEL_DIR)
	sed 's/^  $($*.constant): .*;/  $($*.constant): $($*.value);/' $(call model_source,$($*.model)) \
	  > $(MODEL_DIR)/finding_$*.m
	grep -q '^  $($*.constant): $($*.value);' $(MODEL_DIR)/finding_$*.m
	rumur --threads 1 --max-errors 1000 --output $(MODEL_DIR)/finding_$*.c $(MODEL_DIR)/finding_$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/finding_$* $(MODEL_DIR)/finding_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/finding_$* > $@.run 2>&1; test $$? -eq 1
	grep -q '$($*.error)' $@.run
	mv $@.run $@
	@echo 'variant $*: fails with "$($*.error)"'

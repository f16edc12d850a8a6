# Murphi models of the slot protocol and the slice pipeline

BUILD ?= build
THREADS ?= 4
MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODELS := slot_protocol slice_pipeline

.PHONY: model model-findings

$(MODEL_DIR):
	mkdir -p $@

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

FINDINGS := late_replay replay_across_count_write bypass_on_sram_empty \
            revisit_after_four block_every_cycle hold_forwards_after_drain no_write_hold

model-findings: $(FINDINGS:%=$(MODEL_DIR)/finding_%.log)

# One thread keeps the search order, and so the traces, the same from run to run.
$(MODEL_DIR)/finding_%.log: murphi/slot_protocol.m murphi/slice_pipeline.m | $(MODEL_DIR)
	sed 's/^  $($*.constant): .*;/  $($*.constant): $($*.value);/' murphi/$($*.model).m > $(MODEL_DIR)/finding_$*.m
	grep -q '^  $($*.constant): $($*.value);' $(MODEL_DIR)/finding_$*.m
	rumur --threads 1 --max-errors 1000 --output $(MODEL_DIR)/finding_$*.c $(MODEL_DIR)/finding_$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/finding_$* $(MODEL_DIR)/finding_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/finding_$* > $@.run 2>&1; test $$? -eq 1
	grep -q '$($*.error)' $@.run
	mv $@.run $@
	@echo "variant $*: fails with \"$($*.error)\""

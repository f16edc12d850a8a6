# Reduction engine: RTL to GDS for the slice and the top

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export THREADS

LEVELS := reduction_slice reduction_engine

CI_CORES ?= 8

.PHONY: all cells synth floorplan place test model signoff clean ci ci-function ci-flow check-vt check-vt-final

all: place

include flow/synth.mk
include flow/physical.mk
-include flow/scan.mk
include flow/checks.mk
include flow/handoff.mk
-include murphi/model.mk

# Vt mix of every netlist and placed database
check-vt: synth place-reduction_slice
	tclsh scripts/vt_mix.tcl $(BUILD)/reduction_slice/synth/synth.v
	tclsh scripts/vt_mix.tcl $(BUILD)/reduction_engine/synth/synth.v
	printf 'read_db %s\nsource scripts/vt_mix.tcl\n' $(BUILD)/reduction_slice/place/place.odb \
		| openroad -threads $(THREADS) -no_init -no_splash

# Full sign-off: every level from RTL to GDS and views, then signoff on the
# slice and the top and the project's own checks. Every step runs, and the
# target fails at the end if any of them failed, and prints every stage's
# SHA-256 (build/signoff/stages.sha256). Under make -j2 the slice's sign-off
# runs beside the top's flow, on SLICE_SIGNOFF_CORES of its own.
SIGNOFF_CORES ?= 8
SLICE_SIGNOFF_CORES ?= 4
# A release run adds --record, which writes each level's figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The scan and reset simulations take the routed netlists here.
FINAL_NETLISTS = SLICE_NETLIST=$(BUILD)/reduction_slice/views/reduction_slice.v \
	TOP_NETLIST=$(BUILD)/reduction_engine/views/reduction_engine.v

# A level's verdict is its exit status, kept for the recipe below.
$(BUILD)/signoff/reduction_slice.status: $(call level_views,reduction_slice) \
		$(BUILD)/reduction_slice/final/final.gds signoff/reduction_slice.toml signoff/reduction_slice.limits.toml
	mkdir -p $(@D)
	signoff run signoff/reduction_slice.toml -j $(SLICE_SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(@D)/reduction_slice.log 2>&1; \
		echo $$? > $@
	tail -3 $(@D)/reduction_slice.log

$(BUILD)/signoff/reduction_engine.status: $(call level_views,reduction_engine) $(BUILD)/reduction_engine/final/final.gds \
		$(BUILD)/signoff/reduction_slice.status signoff/reduction_engine.toml signoff/reduction_engine.common.toml \
		signoff/reduction_engine.limits.toml
	mkdir -p $(@D)
	signoff run signoff/reduction_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(@D)/reduction_engine.log 2>&1; \
		echo $$? > $@
	tail -3 $(@D)/reduction_engine.log

signoff: gds views $(BUILD)/signoff/reduction_slice.status $(BUILD)/signoff/reduction_engine.status
	@failed=""; \
	for level in $(LEVELS); do \
		[ "$$(cat $(BUILD)/signoff/$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in check-vt-final check-floorplan check-routed flat-timing scan-sim xcheck check-handoff; do \
		$(MAKE) $$check $(FINAL_NETLISTS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) -s stage-hashes; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# Vt mix of the routed databases
check-vt-final: final
	for level in $(LEVELS); do \
		printf 'read_db %s\nsource scripts/vt_mix.tcl\n' $(BUILD)/$$level/final/final.odb \
			| openroad -threads $(THREADS) -no_init -no_splash || exit 1; \
	done

# Continuous integration: function of the RTL, then the slice through
# placement with the early sign-off of both levels
ci: ci-function ci-flow

ci-function:
	signoff run signoff/reduction_engine.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_CORES) --out $(BUILD)/ci/reduction_engine.function
	signoff run signoff/reduction_slice.toml --only lock,design \
		-j $(CI_CORES) --out $(BUILD)/ci/reduction_slice.function

ci-flow: check-vt check-vt-fault check-cells-fault
	LEVEL=reduction_slice ODB=$(BUILD)/reduction_slice/place/place.odb \
		openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-fault
	signoff run signoff/reduction_slice.toml --early $(BUILD)/reduction_slice/place/place.odb \
		-j $(CI_CORES) --out $(BUILD)/ci/reduction_slice.early
	signoff run signoff/reduction_engine.toml --early $(BUILD)/reduction_engine/synth/synth.v \
		-j $(CI_CORES) --out $(BUILD)/ci/reduction_engine.early

clean:
	rm -rf $(BUILD)/*

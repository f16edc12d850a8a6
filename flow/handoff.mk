# Hand-off to chip integration: the scan description of each level, and the
# checks of the description, abstract and timing models against the final
# databases

.PHONY: check-handoff check-handoff-fault check-scan-description check-abstract check-release-pins

HANDOFF_FAULT = $(BUILD)/handoff_fault

# Scan description
# The top's description takes each slice segment from the slice's own.
define scan_description
$(BUILD)/$(1)/views/scan.sha: FORCE flow/scan_description.tcl scripts/read_stil.tcl \
		constraints/$(1).shift.sdc $(BUILD)/$(1)/final/final.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/views/$(1).stil: $(BUILD)/$(1)/views/scan.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/scan_description.log flow/scan_description.tcl \
		|| { rm -f $$@; exit 1; }

views views-$(1): $(BUILD)/$(1)/views/$(1).stil
endef
$(eval $(call scan_description,reduction_slice,))
$(eval $(call scan_description,reduction_engine,$(BUILD)/reduction_slice/views/reduction_slice.stil))

check-handoff: check-scan-description check-abstract check-release-pins

# Pins and outline against release 1.1
# The chip team's floorplan takes both levels' pins, pin order and outlines
# from release 1.1, so each abstract must give the same lines as the
# release's (tests/cases/release_1.1_*.pins).
RELEASE_PINS := $(foreach level,$(LEVELS),tests/cases/release_1.1_$(level).pins)

check-release-pins: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).lef) $(RELEASE_PINS)
	@mkdir -p $(BUILD)/handoff
	@failed=""; \
	for level in $(LEVELS); do \
		PINS=tests/cases/release_1.1_$$level.pins LEF=$(BUILD)/$$level/views/$$level.lef \
			OUT=$(BUILD)/handoff/$$level.pins.diff scripts/compare_pins.sh || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-release-pins: failed:$$failed"; exit 1; fi

# Description against the chain record and the scan shift simulation
# The simulation runs first, on the netlists that scan.mk is given.
check-scan-description: scan-sim $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).stil)
	@failed=""; \
	tclsh scripts/check_scan_description.tcl reduction_slice $(BUILD)/reduction_slice/views/reduction_slice.stil \
		$(BUILD)/reduction_slice/stitch/chains.txt $(BUILD)/reduction_slice/stitch/scan_sim/run.log \
		|| failed="$$failed reduction_slice"; \
	tclsh scripts/check_scan_description.tcl reduction_engine $(BUILD)/reduction_engine/views/reduction_engine.stil \
		$(BUILD)/reduction_engine/stitch/chains.txt $(BUILD)/reduction_engine/stitch/scan_sim/run.log \
		$(BUILD)/reduction_slice/stitch/chains.txt || failed="$$failed reduction_engine"; \
	if [ -n "$$failed" ]; then echo "check-scan-description: failed:$$failed"; exit 1; fi

# Abstract and timing models against the final database
check-abstract: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/final.odb $(BUILD)/$(level)/views/$(level).lef \
		$(foreach corner,$(CORNER_NAMES),$(BUILD)/$(level)/views/$(level)_$(corner).lib))
	@failed=""; \
	for level in $(LEVELS); do \
		LEVEL=$$level BUILD=$(BUILD) $(OPENROAD) scripts/check_abstract.tcl || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-abstract: failed:$$failed"; exit 1; fi

# A name, the command that must fail, the line that refuses it, and what it is
define handoff_refuses
	@if $(2) > $(HANDOFF_FAULT)/$(1).log 2>&1; then \
		echo "handoff check passed $(strip $(4))"; exit 1; \
	fi
	@grep -m 1 '$(strip $(3))' $(HANDOFF_FAULT)/$(1).log \
		|| { cat $(HANDOFF_FAULT)/$(1).log; echo "handoff check failed for another reason than $(strip $(4))"; exit 1; }
	@echo "handoff check refused $(strip $(4))"
endef

check-handoff-fault: scan-sim $(BUILD)/reduction_engine/views/reduction_engine.stil \
		$(BUILD)/reduction_slice/final/final.odb $(BUILD)/reduction_slice/views/reduction_slice.lef \
		$(foreach corner,$(CORNER_NAMES),$(BUILD)/reduction_slice/views/reduction_slice_$(corner).lib)
	mkdir -p $(HANDOFF_FAULT)
	LEVEL=reduction_engine FAULT=chain BUILD=$(BUILD) OUT=$(HANDOFF_FAULT) $(OPENROAD) scripts/handoff_fault.tcl
	LEVEL=reduction_engine BUILD=$(BUILD) ODB=$(HANDOFF_FAULT)/chain.odb OUT=$(HANDOFF_FAULT)/chain.stil \
		$(OPENROAD) -log $(HANDOFF_FAULT)/chain_description.log flow/scan_description.tcl
	$(call handoff_refuses,chain,tclsh scripts/check_scan_description.tcl reduction_engine $(HANDOFF_FAULT)/chain.stil \
		$(BUILD)/reduction_engine/stitch/chains.txt $(BUILD)/reduction_engine/stitch/scan_sim/run.log \
		$(BUILD)/reduction_slice/stitch/chains.txt, \
		^check_scan: MISS chain 5: member, the top with two flops of chain 5 swapped)
	$(call handoff_refuses,simulation,tclsh scripts/check_scan_description.tcl reduction_engine \
		$(BUILD)/reduction_engine/views/reduction_engine.stil $(BUILD)/reduction_engine/stitch/chains.txt \
		$(HANDOFF_FAULT)/no_simulation/run.log $(BUILD)/reduction_slice/stitch/chains.txt, \
		^check_scan: FAIL cannot read .*no_simulation/run.log, the top without a simulation log)
	for fault in pin supply insertion order; do \
		LEVEL=reduction_slice FAULT=$$fault BUILD=$(BUILD) OUT=$(HANDOFF_FAULT)/$$fault $(OPENROAD) \
			scripts/handoff_fault.tcl || exit 1; \
	done
	$(call handoff_refuses,pin,LEVEL=reduction_slice BUILD=$(BUILD) VIEWS=$(HANDOFF_FAULT)/pin $(OPENROAD) \
		scripts/check_abstract.tcl, ^check_abstract: MISS pins: .*in_valid, the slice with in_valid on M4)
	$(call handoff_refuses,supply,LEVEL=reduction_slice BUILD=$(BUILD) VIEWS=$(HANDOFF_FAULT)/supply $(OPENROAD) \
		scripts/check_abstract.tcl, ^check_abstract: MISS supply: .*VDD strap, the slice with a VDD strap cut short)
	$(call handoff_refuses,insertion,LEVEL=reduction_slice BUILD=$(BUILD) VIEWS=$(HANDOFF_FAULT)/insertion \
		$(OPENROAD) scripts/check_abstract.tcl, ^check_abstract: MISS models/fast: .*max_clock_tree_path, \
		the slice's fast model without its maximum clock tree path)
	$(call handoff_refuses,order,LEVEL=reduction_slice BUILD=$(BUILD) VIEWS=$(HANDOFF_FAULT)/order \
		$(OPENROAD) scripts/check_abstract.tcl, ^check_abstract: MISS models/fast: .*above its max_clock_tree_path, \
		the slice's fast model with its clock tree paths swapped)
	grep -v '^#' tests/cases/release_1.1_reduction_slice.pins \
		| awk '!moved && /^pin /{$$7 = sprintf("%.4f", $$7 + 0.072); moved = 1} 1' > $(HANDOFF_FAULT)/moved.pins
	$(call handoff_refuses,moved,PINS=$(HANDOFF_FAULT)/moved.pins LEF=$(BUILD)/reduction_slice/views/reduction_slice.lef \
		OUT=$(HANDOFF_FAULT)/moved.diff scripts/compare_pins.sh, ^compare_pins: MISS, \
		the slice against release 1.1's pins with one pin shape moved by 72 nm)

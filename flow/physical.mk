# Floorplan, grid, scan swap and placement of each level

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
PHYSICAL_COMMON = flow/common.tcl $(BUILD)/cells/cells.tcl
SLICE_VIEWS = $(BUILD)/reduction_slice/views/reduction_slice.lef \
	$(foreach corner,slow typical fast,$(BUILD)/reduction_slice/views/reduction_slice_$(corner).lib)

.PHONY: views check-floorplan check-floorplan-fault images

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pdn/pdn.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/place.odb)
views: $(SLICE_VIEWS)

# Stages of one level
# The slice's outline is solved for the top's strip, so it reads the top's
# settings too. The top reads the slice's abstract and slow timing model.
define physical_stages
.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/pdn/pdn.odb
place-$(1): $(BUILD)/$(1)/place/place.odb

$(BUILD)/$(1)/floorplan/floorplan.odb: flow/floorplan.tcl flow/$(1)/floorplan.tcl \
		flow/$(1)/settings.tcl flow/reduction_engine/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/synth/synth.v $(2)
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/pdn/pdn.odb: flow/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/floorplan/floorplan.odb
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/pdn.log flow/pdn.tcl

$(BUILD)/$(1)/scan/scan.odb: flow/scan_swap.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/pdn/pdn.odb
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/scan.log flow/scan_swap.tcl

$(BUILD)/$(1)/place/place.odb: flow/place.tcl flow/constraints.tcl flow/$(1)/settings.tcl \
		$(PHYSICAL_COMMON) constraints/$(1).func.sdc constraints/$(1).shift.sdc \
		$(BUILD)/$(1)/scan/scan.odb
	mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(BUILD) MODE=shift $(OPENROAD) -log $$(@D)/shift.log flow/constraints.tcl
	LEVEL=$(1) BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $$(@D)/place.log flow/place.tcl
	LEVEL=$(1) BUILD=$(BUILD) MODE=shift STAGE_INPUT=place/place.odb $(OPENROAD) \
		-log $$(@D)/shift_timing.log flow/constraints.tcl || { rm -f $$@; exit 1; }

check-floorplan-$(1): $(BUILD)/$(1)/place/place.odb
	LEVEL=$(1) ODB=$$< $(OPENROAD) scripts/check_floorplan.tcl
endef
$(eval $(call physical_stages,reduction_slice,))
$(eval $(call physical_stages,reduction_engine,$(SLICE_VIEWS)))

# Slice views for the top
# Each timing model is written in a session with its corner alone, since a
# session with several corners gives every view the slow clock-to-output.
$(BUILD)/reduction_slice/views/reduction_slice.lef: flow/abstract.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/reduction_slice/place/place.odb
	mkdir -p $(@D)
	LEVEL=reduction_slice BUILD=$(BUILD) $(OPENROAD) -log $(@D)/abstract.log flow/abstract.tcl

$(BUILD)/reduction_slice/views/reduction_slice_%.lib: flow/timing_model.tcl $(PHYSICAL_COMMON) \
		constraints/reduction_slice.func.sdc $(BUILD)/reduction_slice/place/place.odb
	mkdir -p $(@D)
	LEVEL=reduction_slice BUILD=$(BUILD) CORNER=$* $(OPENROAD) -log $(@D)/timing_model_$*.log \
		flow/timing_model.tcl

# Floorplan and scan targets of the placed levels
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The check must refuse a slice whose SRAM 0 turns its pins to the die edge
check-floorplan-fault: $(BUILD)/reduction_slice/place/place.odb
	mkdir -p $(BUILD)/reduction_slice/fault
	LEVEL=reduction_slice BUILD=$(BUILD) $(OPENROAD) scripts/floorplan_fault.tcl \
		> $(BUILD)/reduction_slice/fault/make.log 2>&1
	@if LEVEL=reduction_slice ODB=$(BUILD)/reduction_slice/fault/place.odb $(OPENROAD) \
			scripts/check_floorplan.tcl > $(BUILD)/reduction_slice/fault/check.log 2>&1; then \
		echo "check_floorplan passed a slice with SRAM 0 turned to the die edge"; exit 1; \
	fi
	@grep -q '^check_floorplan: MISS orientation' $(BUILD)/reduction_slice/fault/check.log \
		|| { cat $(BUILD)/reduction_slice/fault/check.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan refused the turned SRAM"

# Pictures for the documents
# The placement picture is scaled to a third and cut to 32 colors, which
# keeps it under 300 kB.
images: doc/images/reduction_slice_placed.png doc/images/reduction_engine_placed.png

doc/images/%_placed.png: $(BUILD)/%/place/place.odb
	mkdir -p $(@D)
	convert -limit thread $(THREADS) $(BUILD)/$*/place/placed.png -resize 33.334% -strip -colors 32 $@
	test $$(stat -c %s $@) -lt 300000 || { rm -f $@; echo "$@ exceeds 300 kB"; exit 1; }

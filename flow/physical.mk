# Physical stages of each level, from floorplan to the hand-off views
# Every stage depends on a content stamp of its inputs (update_stamp in
# flow/synth.mk), never on their dates.

# Every stage runs with address space randomization off. The global
# router's incremental round breaks ties between nets in an order that
# follows their addresses, so with it on two builds of one commit parted at
# the top's global route (run 030).
OPENROAD = setarch $(shell uname -m) -R openroad -threads $(THREADS) -no_init -no_splash -exit
FIXED_ENV = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" LANG=C.UTF-8
PHYSICAL_COMMON = flow/common.tcl $(BUILD)/cells/cells.tcl
CORNER_NAMES := slow typical fast
MODES := func shift

# The clock tree takes the stitched database once the scan chains have a
# rule of their own, and the placed one until then.
CTS_INPUT ?= $(if $(wildcard flow/scan.mk),stitch/stitch.odb,place/place.odb)

# Hand-off views of a level
level_views = $(BUILD)/$(1)/views/$(1).lef \
	$(foreach corner,$(CORNER_NAMES),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef) \
	$(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).gds \
	$(foreach mode,$(MODES),$(BUILD)/$(1)/views/$(1).$(mode).sdc)

# What the top reads of the slice
SLICE_VIEWS = $(BUILD)/reduction_slice/views/reduction_slice.lef \
	$(foreach corner,$(CORNER_NAMES),$(BUILD)/reduction_slice/views/reduction_slice_$(corner).lib)
SLICE_GDS = $(BUILD)/reduction_slice/final/final.gds

.PHONY: floorplan cts route eco final gds views check-floorplan check-floorplan-fault images

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pdn/pdn.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts/cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route/route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco/eco.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/final.odb)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/final.gds)
views: $(foreach level,$(LEVELS),$(call level_views,$(level)))

# Stages of one level
# The slice's outline is solved for the top's strip, so it reads the top's
# settings too. The top reads the slice's abstract, timing models and GDS.
define physical_stages
.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) reroute-$(1) final-$(1) gds-$(1) views-$(1) \
	check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/pdn/pdn.odb
place-$(1): $(BUILD)/$(1)/place/place.odb
cts-$(1): $(BUILD)/$(1)/cts/cts.odb
grt-$(1): $(BUILD)/$(1)/grt/grt.odb
route-$(1): $(BUILD)/$(1)/route/route.odb
eco-$(1): $(BUILD)/$(1)/eco/eco.odb
reroute-$(1): $(BUILD)/$(1)/reroute/reroute.odb
final-$(1): $(BUILD)/$(1)/final/final.odb
gds-$(1): $(BUILD)/$(1)/final/final.gds
views-$(1): $(call level_views,$(1))

# Floorplan
$(BUILD)/$(1)/floorplan/inputs.sha: FORCE flow/floorplan.tcl flow/$(1)/floorplan.tcl \
		flow/$(1)/settings.tcl flow/reduction_engine/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/synth/synth.v $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/floorplan.log flow/floorplan.tcl

# Grid
$(BUILD)/$(1)/pdn/inputs.sha: FORCE flow/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/settings.tcl \
		$(PHYSICAL_COMMON) $(BUILD)/$(1)/floorplan/floorplan.odb
	$$(call update_stamp)

$(BUILD)/$(1)/pdn/pdn.odb: $(BUILD)/$(1)/pdn/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/pdn.log flow/pdn.tcl

# Scan flops
$(BUILD)/$(1)/scan/inputs.sha: FORCE flow/scan_swap.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/pdn/pdn.odb
	$$(call update_stamp)

$(BUILD)/$(1)/scan/scan.odb: $(BUILD)/$(1)/scan/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/scan.log flow/scan_swap.tcl

# Placement
$(BUILD)/$(1)/place/inputs.sha: FORCE flow/place.tcl flow/spare_cells.tcl flow/spare_grid.tcl \
		flow/constraints.tcl flow/$(1)/settings.tcl \
		$(PHYSICAL_COMMON) constraints/$(1).func.sdc constraints/$(1).shift.sdc \
		$(BUILD)/$(1)/scan/scan.odb
	$$(call update_stamp)

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) MODE=shift $(OPENROAD) -log $$(@D)/shift.log flow/constraints.tcl
	LEVEL=$(1) BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $$(@D)/place.log flow/place.tcl
	LEVEL=$(1) BUILD=$(BUILD) MODE=shift STAGE_INPUT=place/place.odb $(OPENROAD) \
		-log $$(@D)/shift_timing.log flow/constraints.tcl || { rm -f $$@; exit 1; }

# Clock tree, then repair with the tree's latencies
$(BUILD)/$(1)/cts/inputs.sha: FORCE flow/cts.tcl flow/cts_repair.tcl flow/hold_cells.tcl flow/fanout_tree.tcl \
		$$(wildcard flow/$(1)/clock_trunk.tcl) $$(if $$(wildcard flow/$(1)/clock_trunk.tcl),flow/eco_clock.tcl) \
		flow/$(1)/settings.tcl $(PHYSICAL_COMMON) constraints/$(1).func.sdc \
		$(BUILD)/$(1)/$(CTS_INPUT) $(2)
	$$(call update_stamp,$(CTS_INPUT))

$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) STAGE_INPUT=$(CTS_INPUT) $(OPENROAD) \
		-log $$(@D)/tree.log flow/cts.tcl
	LEVEL=$(1) BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $$(@D)/repair.log flow/cts_repair.tcl

# Global route
$(BUILD)/$(1)/grt/inputs.sha: FORCE flow/global_route.tcl flow/hold_cells.tcl flow/slew_resize.tcl $$(wildcard flow/$(1)/clock_trunk.tcl) \
		flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		constraints/$(1).func.sdc $(BUILD)/$(1)/cts/cts.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/grt/grt.odb: $(BUILD)/$(1)/grt/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $$(@D)/grt.log flow/global_route.tcl

# Detailed route
$(BUILD)/$(1)/route/inputs.sha: FORCE flow/detail_route.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/$(ROUTE_INPUT_$(1)) $(2)
	$$(call update_stamp,$(ROUTE_INPUT_$(1)))

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) STAGE_INPUT=$(ROUTE_INPUT_$(1)) $(OPENROAD) -log $$(@D)/route.log flow/detail_route.tcl

# Timing repair on the routed database, rerouted incrementally
# Hold on paths from input ports is first timed one corner a session.
$(BUILD)/$(1)/eco/inputs.sha: FORCE flow/eco.tcl flow/port_hold.tcl flow/hold_cells.tcl flow/eco_clock.tcl flow/slew_resize.tcl \
		$$(wildcard flow/$(1)/eco_*.tcl) \
		flow/$(1)/settings.tcl $(PHYSICAL_COMMON) constraints/$(1).func.sdc $(BUILD)/$(1)/route/route.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/eco/eco.odb: $(BUILD)/$(1)/eco/inputs.sha
	for corner in slow fast; do \
		LEVEL=$(1) BUILD=$(BUILD) CORNER=$$$$corner $(OPENROAD) -log $$(@D)/port_hold_$$$$corner.log \
			flow/port_hold.tcl || exit 1; \
	done
	LEVEL=$(1) BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $$(@D)/eco.log flow/eco.tcl

# Nets that the ECO left without wires, routed again
$(BUILD)/$(1)/reroute/inputs.sha: FORCE flow/reroute.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		constraints/$(1).func.sdc $(BUILD)/$(1)/eco/eco.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/reroute/reroute.odb: $(BUILD)/$(1)/reroute/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/reroute.log flow/reroute.tcl

# Fill and the final database, its DEF and netlist
$(BUILD)/$(1)/final/inputs.sha: FORCE flow/final.tcl flow/slew_resize.tcl flow/vt_swap.tcl \
		flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		constraints/$(1).func.sdc $(BUILD)/$(1)/reroute/reroute.odb $(BUILD)/$(1)/eco/eco.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $$(@D)/final.log flow/final.tcl

# Layout
$(BUILD)/$(1)/gds/inputs.sha: FORCE flow/stream.py flow/stream.sh $(BUILD)/$(1)/final/final.odb $(3)
	$$(call update_stamp,$(3))

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/gds/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) BLOCK_GDS="$(3)" flow/stream.sh

# Views
# Each corner's timing model is written in a session with that corner
# alone, since a session with several gives every view the slow
# clock-to-output. The same session extracts and writes the SPEF.
$(BUILD)/$(1)/views/abstract.sha: FORCE flow/abstract.tcl $(PHYSICAL_COMMON) $(BUILD)/$(1)/final/final.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v &: $(BUILD)/$(1)/views/abstract.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/abstract.log flow/abstract.tcl

.SECONDARY: $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(1)/views/timing_$(corner).sha)
$(BUILD)/$(1)/views/timing_%.sha: FORCE flow/timing_model.tcl $(PHYSICAL_COMMON) \
		constraints/$(1).func.sdc $(BUILD)/$(1)/final/final.odb $(2)
	$$(call update_stamp,$$*)

$(BUILD)/$(1)/views/$(1)_%.lib $(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/views/timing_%.sha
	LEVEL=$(1) BUILD=$(BUILD) CORNER=$$* $(OPENROAD) -log $$(@D)/timing_model_$$*.log \
		flow/timing_model.tcl

$(BUILD)/$(1)/views/$(1).%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final/final.gds
	cmp -s $$< $$@ || cp $$< $$@

check-floorplan-$(1): $(BUILD)/$(1)/place/place.odb
	LEVEL=$(1) ODB=$$< $(OPENROAD) scripts/check_floorplan.tcl
endef
# The top's detailed route takes the guides of a stage of its own (flow/guides.tcl)
ROUTE_INPUT_reduction_slice := grt/grt.odb
ROUTE_INPUT_reduction_engine := guides/guides.odb

$(eval $(call physical_stages,reduction_slice,,))
$(eval $(call physical_stages,reduction_engine,$(SLICE_VIEWS),$(SLICE_GDS)))

# Guides of the top
# The stage runs under a fixed environment, with only the variables that
# the flow reads, unless STAGE_ENV is set empty (make's environment).
STAGE_ENV ?= fixed
.PHONY: guides-reduction_engine
guides-reduction_engine: $(BUILD)/reduction_engine/guides/guides.odb

$(BUILD)/reduction_engine/guides/inputs.sha: FORCE flow/guides.tcl flow/reduction_engine/settings.tcl \
		$(PHYSICAL_COMMON) constraints/reduction_engine.func.sdc $(BUILD)/reduction_engine/grt/grt.odb $(SLICE_VIEWS)
	$(call update_stamp,$(STAGE_ENV))

$(BUILD)/reduction_engine/guides/guides.odb: $(BUILD)/reduction_engine/guides/inputs.sha
	$(if $(filter fixed,$(STAGE_ENV)),$(FIXED_ENV)) LEVEL=reduction_engine BUILD=$(BUILD) CORNERS="slow fast" \
		THREADS=$(THREADS) $(OPENROAD) -log $(@D)/guides.log flow/guides.tcl

# SHA-256 of every stage's result
# Two builds of one commit, or a build and a release, are matched by these.
# The SPEF files carry their date and are left out.
STAGE_RESULTS := synth/synth.v floorplan/floorplan.odb pdn/pdn.odb scan/scan.odb place/place.odb \
	stitch/stitch.odb cts/cts.odb grt/grt.odb guides/guides.odb route/route.odb eco/eco.odb \
	reroute/reroute.odb final/final.odb final/final.def final/final.gds
.PHONY: stage-hashes
stage-hashes:
	@mkdir -p $(BUILD)/signoff
	@for level in $(LEVELS); do \
		for result in $(STAGE_RESULTS) $(foreach corner,$(CORNER_NAMES),views/$${level}_$(corner).lib) \
				views/$$level.lef views/$$level.v; do \
			file=$(BUILD)/$$level/$$result; \
			if [ -f $$file ]; then \
				printf '%-17s %-34s %s\n' $$level $$result $$(sha256sum < $$file | cut -d' ' -f1); \
			elif [ $$result != guides/guides.odb ] || [ $$level = reduction_engine ]; then \
				printf '%-17s %-34s %s\n' $$level $$result missing; \
			fi; \
		done; \
	done | tee $(BUILD)/signoff/stages.sha256

# Floorplan and scan targets of the placed levels
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The check must refuse a slice whose SRAM 0 turns its pins to the die edge,
# and one that lacks a spare cell cluster
check-floorplan-fault: $(BUILD)/reduction_slice/place/place.odb
	mkdir -p $(BUILD)/reduction_slice/fault
	LEVEL=reduction_slice BUILD=$(BUILD) FAULT=orientation $(OPENROAD) scripts/floorplan_fault.tcl \
		> $(BUILD)/reduction_slice/fault/make.log 2>&1
	@if LEVEL=reduction_slice ODB=$(BUILD)/reduction_slice/fault/place.odb $(OPENROAD) \
			scripts/check_floorplan.tcl > $(BUILD)/reduction_slice/fault/check.log 2>&1; then \
		echo "check_floorplan passed a slice with SRAM 0 turned to the die edge"; exit 1; \
	fi
	@grep -q '^check_floorplan: MISS orientation' $(BUILD)/reduction_slice/fault/check.log \
		|| { cat $(BUILD)/reduction_slice/fault/check.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan refused the turned SRAM"
	LEVEL=reduction_slice BUILD=$(BUILD) FAULT=spare $(OPENROAD) scripts/floorplan_fault.tcl \
		> $(BUILD)/reduction_slice/fault/spare_make.log 2>&1
	@if LEVEL=reduction_slice ODB=$(BUILD)/reduction_slice/fault/spare.odb $(OPENROAD) \
			scripts/check_floorplan.tcl > $(BUILD)/reduction_slice/fault/spare_check.log 2>&1; then \
		echo "check_floorplan passed a slice without one spare cell cluster"; exit 1; \
	fi
	@grep -q '^check_floorplan: MISS spare-cells: .* has no cluster' $(BUILD)/reduction_slice/fault/spare_check.log \
		&& [ $$(grep -c '^check_floorplan: MISS' $(BUILD)/reduction_slice/fault/spare_check.log) -eq 1 ] \
		|| { cat $(BUILD)/reduction_slice/fault/spare_check.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan refused the missing spare cell cluster"

# Pictures for the documents
# The placement picture is scaled to a third and cut to 32 colors, which
# keeps it under 300 kB.
images: doc/images/reduction_slice_placed.png doc/images/reduction_engine_placed.png \
	doc/images/reduction_slice_routed.png doc/images/reduction_engine_routed.png \
	doc/images/reduction_slice_spares.png doc/images/reduction_engine_spares.png

doc/images/%_placed.png: $(BUILD)/%/place/place.odb
	mkdir -p $(@D)
	convert -limit thread $(THREADS) $(BUILD)/$*/place/placed.png -resize 33.334% -strip -colors 32 $@
	test $$(stat -c %s $@) -lt 300000 || { rm -f $@; echo "$@ exceeds 300 kB"; exit 1; }

$(BUILD)/%/final/routed.png: $(BUILD)/%/final/final.odb scripts/routed_image.tcl
	LEVEL=$* BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/routed_image.tcl

doc/images/%_routed.png: $(BUILD)/%/final/routed.png
	mkdir -p $(@D)
	convert -limit thread $(THREADS) $< -resize 33.334% -strip -colors 32 $@
	test $$(stat -c %s $@) -lt 300000 || { rm -f $@; echo "$@ exceeds 300 kB"; exit 1; }

# The spare picture keeps its full width, since a cluster is only a few
# pixels wide at the others' scale.
$(BUILD)/%/final/spares.png: $(BUILD)/%/final/final.odb scripts/spare_image.tcl
	LEVEL=$* BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/spare_image.tcl

doc/images/%_spares.png: $(BUILD)/%/final/spares.png
	mkdir -p $(@D)
	convert -limit thread $(THREADS) $< -strip -colors 16 $@
	test $$(stat -c %s $@) -lt 300000 || { rm -f $@; echo "$@ exceeds 300 kB"; exit 1; }

# Cell lists, synthesis and the Vt check

CELLS := $(BUILD)/cells
KIT_VIEWS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef)

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs, and the
# stamp is rewritten only when they change. A fresh checkout, or a build
# folder brought back from the cache, then reruns only the stages whose
# inputs differ in content, whatever their dates. The argument names any
# setting that the recipe takes from make rather than from a file.
.PHONY: FORCE
FORCE:

update_stamp = @mkdir -p $(@D); \
	{ sha256sum $(sort $(filter-out FORCE,$^)) && echo 'settings: $(1)'; } > $@.new || { rm -f $@.new; exit 1; }; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# RTL files and SRAM views that a design file names
# A hardened level among the macros has no kit view, so only the kit's own
# views are listed.
design_field = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(1)]]] $(2)]' | tclsh)
rtl_files = $(call design_field,$(1),files)
macro_views = $(wildcard $(foreach macro,$(call design_field,$(1),macros),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib))

.PHONY: check-vt-fault check-cells-fault

cells: $(CELLS)/cells.tcl

$(CELLS)/inputs.sha: FORCE scripts/cell_list.tcl $(KIT_VIEWS)
	$(call update_stamp)

$(CELLS)/cells.tcl: $(CELLS)/inputs.sha
	tclsh scripts/cell_list.tcl $(CELLS)

synth: $(BUILD)/reduction_slice/synth/synth.v $(BUILD)/reduction_engine/synth/synth.v

# The slice alone, and the top with the slice as a black box
$(BUILD)/reduction_slice/synth/synth.v: DESIGN_FILE := designs/reduction_slice.json
$(BUILD)/reduction_slice/synth/synth.v $(BUILD)/reduction_slice/synth/inputs.sha: BLACKBOXES :=
$(BUILD)/reduction_engine/synth/synth.v: DESIGN_FILE := design.json
$(BUILD)/reduction_engine/synth/synth.v $(BUILD)/reduction_engine/synth/inputs.sha: BLACKBOXES := reduction_slice

$(BUILD)/reduction_slice/synth/inputs.sha: designs/reduction_slice.json \
	$(call rtl_files,designs/reduction_slice.json) $(call macro_views,designs/reduction_slice.json)
$(BUILD)/reduction_engine/synth/inputs.sha: design.json \
	$(call rtl_files,design.json) $(call macro_views,design.json)

$(BUILD)/%/synth/inputs.sha: FORCE flow/synth.tcl scripts/vt_mix.tcl $(CELLS)/cells.tcl
	$(call update_stamp,$(BLACKBOXES))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	mkdir -p $(@D)
	LEVEL=$* DESIGN=$(DESIGN_FILE) BLACKBOXES="$(BLACKBOXES)" CELLS=$(CELLS) OUT=$(@D) \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	tclsh scripts/vt_mix.tcl $@ > $(@D)/vt_mix.txt || { cat $(@D)/vt_mix.txt; rm -f $@; exit 1; }
	cat $(@D)/cells.txt $(@D)/vt_mix.txt

# The Vt check must refuse a netlist with an SLVT cell
check-vt-fault:
	@mkdir -p $(BUILD)
	@if tclsh scripts/vt_mix.tcl tests/cases/vt_mix_slvt.v > $(BUILD)/vt_mix_slvt.txt 2>&1; then \
		echo "vt_mix passed a netlist with an SLVT cell"; exit 1; \
	fi
	@grep -q '^vt_mix: 1 SLVT instances in vt_mix_slvt' $(BUILD)/vt_mix_slvt.txt \
		|| { cat $(BUILD)/vt_mix_slvt.txt; echo "vt_mix failed for another reason"; exit 1; }
	@echo "vt_mix refused the SLVT netlist"

# The cell list must refuse a kit without LVT or RVT views
check-cells-fault:
	@mkdir -p $(BUILD)/empty_kit/platforms/asap7/lib/NLDM $(BUILD)/empty_kit/platforms/asap7/lef
	@if FLOW_HOME=$(abspath $(BUILD)/empty_kit) tclsh scripts/cell_list.tcl $(BUILD)/empty_kit/cells > $(BUILD)/empty_kit/cell_list.txt 2>&1; then \
		echo "cell_list passed a kit without Liberty files"; exit 1; \
	fi
	@grep -q '^cell_list: no LVT or RVT Liberty file' $(BUILD)/empty_kit/cell_list.txt \
		|| { cat $(BUILD)/empty_kit/cell_list.txt; echo "cell_list failed for another reason"; exit 1; }
	@echo "cell_list refused the empty kit"

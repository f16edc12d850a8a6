# Scan stitching, scan shift simulation and four-state reset simulation

# The simulations take the stitched netlists unless others are named, such
# as the final ones.
SIM_MODELS = $(BUILD)/sim/cells.v
SLICE_NETLIST ?= $(BUILD)/reduction_slice/stitch/stitch.v
TOP_NETLIST ?= $(BUILD)/reduction_engine/stitch/stitch.v

.PHONY: stitch scan-sim scan-sim-fault xcheck xcheck-fault

stitch: $(foreach level,$(LEVELS),$(BUILD)/$(level)/stitch/stitch.odb)

# Stitching of one level
# The top reads the slice's views, and counts the slice segments from the
# slice's chain record.
define scan_stages
$(BUILD)/$(1)/stitch/inputs.sha: FORCE flow/scan_stitch.tcl flow/$(1)/settings.tcl $(PHYSICAL_COMMON) \
		$(BUILD)/$(1)/place/place.odb $(2)
	$$(call update_stamp)

$(BUILD)/$(1)/stitch/stitch.odb $(BUILD)/$(1)/stitch/stitch.v $(BUILD)/$(1)/stitch/chains.txt &: \
		$(BUILD)/$(1)/stitch/inputs.sha
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) -log $$(@D)/stitch.log flow/scan_stitch.tcl \
		|| { rm -f $$(@D)/stitch.odb; exit 1; }
endef
$(eval $(call scan_stages,reduction_slice,))
$(eval $(call scan_stages,reduction_engine,$(SLICE_VIEWS) $(BUILD)/reduction_slice/stitch/chains.txt))

# Cell models for both simulations
$(BUILD)/sim/inputs.sha: FORCE scripts/scan_sim.tcl $(CELLS)/cells.tcl
	$(call update_stamp)

$(SIM_MODELS): $(BUILD)/sim/inputs.sha
	tclsh scripts/scan_sim.tcl models $(CELLS)/cells.tcl $@

# Scan shift of every chain, at each level
scan-sim: $(SIM_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) \
		$(foreach level,$(LEVELS),$(BUILD)/$(level)/stitch/chains.txt)
	tclsh scripts/scan_sim.tcl run reduction_slice $(BUILD)/reduction_slice/stitch/chains.txt \
		$(SIM_MODELS) $(BUILD)/reduction_slice/stitch/scan_sim $(SLICE_NETLIST)
	tclsh scripts/scan_sim.tcl run reduction_engine $(BUILD)/reduction_engine/stitch/chains.txt \
		$(SIM_MODELS) $(BUILD)/reduction_engine/stitch/scan_sim $(TOP_NETLIST) $(SLICE_NETLIST)

# The simulation must refuse a slice whose chain 3 is cut in the middle
scan-sim-fault: $(SIM_MODELS) $(SLICE_NETLIST) $(BUILD)/reduction_slice/stitch/chains.txt
	mkdir -p $(BUILD)/reduction_slice/stitch/scan_sim_fault
	tclsh scripts/scan_sim.tcl break $(BUILD)/reduction_slice/stitch/chains.txt $(SLICE_NETLIST) \
		$(BUILD)/reduction_slice/stitch/scan_sim_fault/broken.v
	@if tclsh scripts/scan_sim.tcl run reduction_slice $(BUILD)/reduction_slice/stitch/chains.txt \
			$(SIM_MODELS) $(BUILD)/reduction_slice/stitch/scan_sim_fault \
			$(BUILD)/reduction_slice/stitch/scan_sim_fault/broken.v \
			> $(BUILD)/reduction_slice/stitch/scan_sim_fault/make.log 2>&1; then \
		echo "scan_sim passed a slice with a cut chain"; exit 1; \
	fi
	@grep -q '^scan_sim: FAIL chain 3 ' $(BUILD)/reduction_slice/stitch/scan_sim_fault/make.log \
		&& ! grep -q '^scan_sim: FAIL chain [0-24-7] ' $(BUILD)/reduction_slice/stitch/scan_sim_fault/make.log \
		|| { cat $(BUILD)/reduction_slice/stitch/scan_sim_fault/make.log; \
			echo "scan_sim failed for another reason"; exit 1; }
	@echo "scan_sim refused the cut chain 3 and passed the others"

# No control output unknown after reset, at the top with its slices
xcheck: $(SIM_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST)
	tclsh scripts/xcheck.tcl run $(SIM_MODELS) $(BUILD)/reduction_engine/stitch/xcheck \
		$(TOP_NETLIST) $(SLICE_NETLIST)

# The check must refuse a top whose out_valid register has lost its reset
xcheck-fault: $(SIM_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(BUILD)/reduction_engine/stitch/xcheck_fault
	tclsh scripts/xcheck.tcl break $(TOP_NETLIST) $(BUILD)/reduction_engine/stitch/xcheck_fault/broken.v
	@if tclsh scripts/xcheck.tcl run $(SIM_MODELS) $(BUILD)/reduction_engine/stitch/xcheck_fault \
			$(BUILD)/reduction_engine/stitch/xcheck_fault/broken.v $(SLICE_NETLIST) \
			> $(BUILD)/reduction_engine/stitch/xcheck_fault/make.log 2>&1; then \
		echo "xcheck passed a top whose out_valid register has no reset"; exit 1; \
	fi
	@grep -q '^xcheck: FAIL control outputs unknown' $(BUILD)/reduction_engine/stitch/xcheck_fault/make.log \
		|| { cat $(BUILD)/reduction_engine/stitch/xcheck_fault/make.log; \
			echo "xcheck failed for another reason"; exit 1; }
	@echo "xcheck refused the out_valid register without reset"

# Release 1.2: the per-slot abort, a functional ECO on release 1.1's routed top
#
# The patched sources are a copy of release 1.1's RTL, reference model and
# testbench with the patches below applied. The copy's design file names
# the copy's sources, and the bench data and specification where they are.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/abort/rtl.patch eco/abort/model.patch eco/abort/tb.patch

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.sha: FORCE design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(ECO_PATCHES)
	$(call update_stamp)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $@
	cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { rm -f $@; exit 1; }; \
	done
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#g' $@

# Build folder of the ECO
# It reads release 1.1's slice, cells and routed top through links, so the
# flow's own scripts take it as a build folder of their own.
ECO_TOP := $(ECO_BUILD)/reduction_engine
ECO_START := $(BUILD)/reduction_engine/final/final.odb
# The final stage writes the release's SPEF with its database, so the
# database stands for both here.
ECO_RELEASE := $(ECO_START) $(BUILD)/reduction_engine/stitch/chains.txt

# Release 1.1's routed top
# The ECO applies to release 1.1's database only, and the top's global
# route does not always rebuild that database exactly: its incremental
# round breaks ties in an order that changes from run to run (run 032).
# The patch stage therefore compares the rebuilt database with the SHA-256
# of release 1.1's (runs 028 and 032) and stops on any other.
ECO_START_HASH := eco/abort/start.sha256
define check_start
	expected=$$(tr -d ' \n' < $(ECO_START_HASH)); \
	actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
		echo "eco: $(1) has SHA-256 $$actual, not release 1.1's $$expected;"; \
		echo "eco: the ECO applies to release 1.1's database only, which this build did not make again (run 032)"; \
		exit 1; \
	fi; \
	echo "eco: $(1) is release 1.1's database (SHA-256 $$expected)"
endef
ECO_OPENROAD = LEVEL=reduction_engine BUILD=$(ECO_BUILD) $(OPENROAD)

.PHONY: eco-synth eco-patch eco-route eco-final eco-gds eco-views eco-signoff eco-checks \
	eco-check-abstract-fault eco-check-start-fault

$(ECO_BUILD)/links.stamp:
	mkdir -p $(ECO_TOP)/start
	ln -sfn ../cells $(ECO_BUILD)/cells
	ln -sfn ../reduction_slice $(ECO_BUILD)/reduction_slice
	ln -sfn ../../../reduction_engine/final/final.odb $(ECO_TOP)/start/final.odb
	touch $@

# Resynthesis of the patched RTL, for the equivalence check
eco-synth: $(ECO_TOP)/synth/synth.v

$(ECO_TOP)/synth/inputs.sha: FORCE flow/synth.tcl scripts/vt_mix.tcl $(CELLS)/cells.tcl $(ECO_SRC)/design.json
	$(call update_stamp,reduction_slice)

$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth/inputs.sha
	LEVEL=reduction_engine DESIGN=$(ECO_SRC)/design.json BLACKBOXES=reduction_slice CELLS=$(CELLS) OUT=$(@D) \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	tclsh scripts/vt_mix.tcl $@ > $(@D)/vt_mix.txt || { cat $(@D)/vt_mix.txt; rm -f $@; exit 1; }
	cat $(@D)/cells.txt $(@D)/vt_mix.txt

# Netlist patch, placement of the new cells, scan and repair
eco-patch: $(ECO_TOP)/patch/patch.odb

$(ECO_TOP)/patch/inputs.sha: FORCE eco/abort/patch.tcl flow/reduction_engine/settings.tcl $(PHYSICAL_COMMON) \
		constraints/reduction_engine.func.sdc $(ECO_RELEASE) $(ECO_START_HASH) $(SLICE_VIEWS) $(ECO_BUILD)/links.stamp
	$(call update_stamp)

$(ECO_TOP)/patch/patch.odb: $(ECO_TOP)/patch/inputs.sha
	@$(call check_start,$(ECO_START))
	RELEASE_CHAINS=$(BUILD)/reduction_engine/stitch/chains.txt RELEASE_SPEF=$(BUILD)/reduction_engine/final/final.spef \
		CORNERS="slow fast" $(ECO_OPENROAD) -log $(@D)/patch.log eco/abort/patch.tcl

# Routing
eco-route: $(ECO_TOP)/route/route.odb

$(ECO_TOP)/route/inputs.sha: FORCE eco/abort/route.tcl flow/reduction_engine/settings.tcl $(PHYSICAL_COMMON) \
		$(ECO_TOP)/patch/patch.odb $(SLICE_VIEWS)
	$(call update_stamp,$(ECO_ROUTE))

$(ECO_TOP)/route/route.odb: $(ECO_TOP)/route/inputs.sha
	$(ECO_OPENROAD) -log $(@D)/route.log eco/abort/route.tcl

# Fill and the final database
eco-final: $(ECO_TOP)/final/final.odb

$(ECO_TOP)/final/inputs.sha: FORCE eco/abort/final.tcl flow/reduction_engine/settings.tcl $(PHYSICAL_COMMON) \
		constraints/reduction_engine.func.sdc $(ECO_TOP)/route/route.odb $(SLICE_VIEWS)
	$(call update_stamp)

$(ECO_TOP)/final/final.odb: $(ECO_TOP)/final/inputs.sha
	CORNERS="slow fast" $(ECO_OPENROAD) -log $(@D)/final.log eco/abort/final.tcl

# Layout and hand-off views, written by the release's own scripts
eco-gds: $(ECO_TOP)/final/final.gds

$(ECO_TOP)/gds/inputs.sha: FORCE flow/stream.py flow/stream.sh $(ECO_TOP)/final/final.odb $(SLICE_GDS)
	$(call update_stamp,$(SLICE_GDS))

$(ECO_TOP)/final/final.gds: $(ECO_TOP)/gds/inputs.sha
	LEVEL=reduction_engine BUILD=$(ECO_BUILD) BLOCK_GDS="$(SLICE_GDS)" flow/stream.sh

ECO_VIEWS = $(ECO_TOP)/views/reduction_engine.lef $(ECO_TOP)/views/reduction_engine.v \
	$(foreach corner,$(CORNER_NAMES),$(ECO_TOP)/views/reduction_engine_$(corner).lib \
		$(ECO_TOP)/views/reduction_engine_$(corner).spef) \
	$(ECO_TOP)/views/reduction_engine.gds $(ECO_TOP)/views/reduction_engine.stil \
	$(foreach mode,$(MODES),$(ECO_TOP)/views/reduction_engine.$(mode).sdc)

eco-views: $(ECO_VIEWS)

$(ECO_TOP)/views/abstract.sha: FORCE flow/abstract.tcl $(PHYSICAL_COMMON) $(ECO_TOP)/final/final.odb $(SLICE_VIEWS)
	$(call update_stamp)

$(ECO_TOP)/views/reduction_engine.lef $(ECO_TOP)/views/reduction_engine.v &: $(ECO_TOP)/views/abstract.sha
	$(ECO_OPENROAD) -log $(@D)/abstract.log flow/abstract.tcl

.SECONDARY: $(foreach corner,$(CORNER_NAMES),$(ECO_TOP)/views/timing_$(corner).sha)
$(ECO_TOP)/views/timing_%.sha: FORCE flow/timing_model.tcl $(PHYSICAL_COMMON) \
		constraints/reduction_engine.func.sdc $(ECO_TOP)/final/final.odb $(SLICE_VIEWS)
	$(call update_stamp,$*)

$(ECO_TOP)/views/reduction_engine_%.lib $(ECO_TOP)/views/reduction_engine_%.spef: $(ECO_TOP)/views/timing_%.sha
	CORNER=$* $(ECO_OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

$(ECO_TOP)/views/reduction_engine.%.sdc: constraints/reduction_engine.%.sdc
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(ECO_TOP)/views/reduction_engine.gds: $(ECO_TOP)/final/final.gds
	cmp -s $< $@ || cp $< $@

$(ECO_TOP)/views/scan.sha: FORCE flow/scan_description.tcl scripts/read_stil.tcl constraints/reduction_engine.shift.sdc \
		$(ECO_TOP)/final/final.odb $(BUILD)/reduction_slice/views/reduction_slice.stil
	$(call update_stamp)

$(ECO_TOP)/views/reduction_engine.stil: $(ECO_TOP)/views/scan.sha
	$(ECO_OPENROAD) -log $(@D)/scan_description.log flow/scan_description.tcl || { rm -f $@; exit 1; }

views: $(ECO_VIEWS)

# Picture of the ECO's routed top, for the documents
$(ECO_TOP)/final/routed.png: $(ECO_TOP)/final/final.odb scripts/routed_image.tcl
	LEVEL=reduction_engine BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/routed_image.tcl

images: doc/images/reduction_engine_eco_routed.png

doc/images/reduction_engine_eco_routed.png: $(ECO_TOP)/final/routed.png
	mkdir -p $(@D)
	convert -limit thread $(THREADS) $< -resize 33.334% -strip -colors 32 $@
	test $$(stat -c %s $@) -lt 300000 || { rm -f $@; echo "$@ exceeds 300 kB"; exit 1; }

# Sign-off of the ECO and the project's own checks on its build
ECO_NETLISTS = $(ECO_TOP)/views/reduction_engine.v $(BUILD)/reduction_slice/views/reduction_slice.v

eco-signoff: $(ECO_VIEWS) $(ECO_TOP)/synth/synth.v $(BUILD)/signoff/reduction_slice.status
	@failed=""; \
	signoff run signoff/reduction_engine_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed reduction_engine_eco"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: the ECO and every check on it passed"

eco-checks: $(ECO_VIEWS) $(SIM_MODELS)
	@failed=""; \
	printf 'read_db %s\nsource scripts/vt_mix.tcl\n' $(ECO_TOP)/final/final.odb \
		| openroad -threads $(THREADS) -no_init -no_splash || failed="$$failed vt"; \
	LEVEL=reduction_engine ODB=$(ECO_TOP)/final/final.odb BUILD=$(ECO_BUILD) $(OPENROAD) \
		scripts/check_routed.tcl || failed="$$failed check-routed"; \
	for run in $(FLAT_TIMING_RUNS); do \
		for scope in flat $(LEVELS); do \
			mkdir -p $(ECO_BUILD)/flat_timing/$${scope}_$$run; \
			SCOPE=$$scope MODE=$${run%_*} CORNER=$${run#*_} BUILD=$(ECO_BUILD) $(STA) scripts/flat_timing.tcl \
				> $(ECO_BUILD)/flat_timing/$${scope}_$$run/sta.log 2>&1 || failed="$$failed flat-timing:$${scope}_$$run"; \
			grep '^flat_timing: ' $(ECO_BUILD)/flat_timing/$${scope}_$$run/sta.log \
				|| tail -5 $(ECO_BUILD)/flat_timing/$${scope}_$$run/sta.log; \
		done; \
	done; \
	tclsh scripts/scan_sim.tcl run reduction_engine $(ECO_TOP)/stitch/chains.txt $(SIM_MODELS) \
		$(ECO_TOP)/stitch/scan_sim $(ECO_NETLISTS) || failed="$$failed scan-sim"; \
	tclsh scripts/xcheck.tcl run $(SIM_MODELS) $(ECO_TOP)/stitch/xcheck $(ECO_NETLISTS) || failed="$$failed xcheck"; \
	tclsh scripts/check_scan_description.tcl reduction_engine $(ECO_TOP)/views/reduction_engine.stil \
		$(ECO_TOP)/stitch/chains.txt $(ECO_TOP)/stitch/scan_sim/run.log $(BUILD)/reduction_slice/stitch/chains.txt \
		|| failed="$$failed scan-description"; \
	LEVEL=reduction_engine BUILD=$(ECO_BUILD) $(OPENROAD) scripts/check_abstract.tcl || failed="$$failed check-abstract"; \
	cmp $(BUILD)/reduction_engine/views/reduction_engine.lef $(ECO_TOP)/views/reduction_engine.lef \
		|| failed="$$failed same-abstract"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check on the ECO's build passed"

# The start check must refuse a database that is not release 1.1's: here
# release 1.1's with one byte more
eco-check-start-fault: $(ECO_START)
	mkdir -p $(ECO_BUILD)/fault
	cp $< $(ECO_BUILD)/fault/start.odb
	printf '\0' >> $(ECO_BUILD)/fault/start.odb
	@if ( $(call check_start,$(ECO_BUILD)/fault/start.odb) ) > $(ECO_BUILD)/fault/start.log 2>&1; then \
		cat $(ECO_BUILD)/fault/start.log; echo "the start check passed a changed database"; exit 1; \
	fi
	@cat $(ECO_BUILD)/fault/start.log
	@echo "the start check refused a changed database"

# The abstract comparison must refuse release 1.1's abstract with the pin
# of in_valid moved by one track
eco-check-abstract-fault: $(BUILD)/reduction_engine/views/reduction_engine.lef
	mkdir -p $(ECO_BUILD)/fault
	awk '/PIN in_valid$$/ {pin = 1} pin && /RECT/ {$$2 += 0.144; $$4 += 0.144; pin = 0} {print}' $< \
		> $(ECO_BUILD)/fault/moved_pin.lef
	@if cmp $< $(ECO_BUILD)/fault/moved_pin.lef > $(ECO_BUILD)/fault/moved_pin.log 2>&1; then \
		echo "the abstract comparison passed a moved pin"; exit 1; \
	fi
	@echo "the abstract comparison refused the moved pin of in_valid"

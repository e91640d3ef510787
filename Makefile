# Naryn-SPO flow

BUILD ?= build/naryn_spo
THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

export BUILD THREADS
export QT_QPA_PLATFORM = offscreen
export RTL_FILES = $(abspath $(RTL))

SETTINGS = flow/settings.tcl
COMMON = flow/common.tcl $(SETTINGS)
FUNC_SDC = constraints/naryn_spo_func.sdc
SHIFT_SDC = constraints/naryn_spo_shift.sdc
RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS)

STAGES = synth floorplan scan pdn place stitch cts groute

INPUTS_synth = $(RTL) flow/synth.tcl $(SETTINGS)
INPUTS_floorplan = $(BUILD)/synth.v flow/floorplan.tcl $(COMMON) $(FUNC_SDC)
INPUTS_scan = $(BUILD)/floorplan.odb flow/scan.tcl $(COMMON) $(FUNC_SDC)
INPUTS_pdn = $(BUILD)/scan.odb flow/pdn.tcl $(COMMON) $(FUNC_SDC)
INPUTS_place = $(BUILD)/pdn.odb flow/place.tcl $(COMMON) $(FUNC_SDC)
INPUTS_stitch = $(BUILD)/place.odb flow/stitch.tcl $(COMMON) $(FUNC_SDC)
INPUTS_cts = $(BUILD)/stitch.odb flow/cts.tcl $(COMMON) $(FUNC_SDC)
INPUTS_groute = $(BUILD)/cts.odb flow/groute.tcl $(COMMON) $(FUNC_SDC)
INPUTS_check = $(BUILD)/place.odb scripts/check_floorplan.tcl $(COMMON) $(FUNC_SDC)

.PHONY: all $(STAGES) check early ci signoff-early-checks clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
check: $(BUILD)/check.ok

# Stage stamps
# A stamp holds the md5 sums of its stage's inputs and is rewritten only
# when they differ, so a stage reruns on a change of content, not of date.
$(BUILD)/%.md5: FORCE
	@mkdir -p $(BUILD)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Time a stage into the run time log
define timed
	@start=$$(date +%s); $(1) && echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.log
endef

$(BUILD)/floorplan.md5: | $(BUILD)/synth.v
$(BUILD)/scan.md5: | $(BUILD)/floorplan.odb
$(BUILD)/pdn.md5: | $(BUILD)/scan.odb
$(BUILD)/place.md5: | $(BUILD)/pdn.odb
$(BUILD)/stitch.md5: | $(BUILD)/place.odb
$(BUILD)/cts.md5: | $(BUILD)/stitch.odb
$(BUILD)/groute.md5: | $(BUILD)/cts.odb
$(BUILD)/check.md5: | $(BUILD)/place.odb

$(BUILD)/synth.v: $(BUILD)/synth.md5
	$(call timed,$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl,synth)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl,floorplan)

$(BUILD)/scan.odb: $(BUILD)/scan.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl,scan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl,pdn)

$(BUILD)/place.odb: $(BUILD)/place.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/place.log flow/place.tcl,place)

$(BUILD)/stitch.odb: $(BUILD)/stitch.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/stitch.log flow/stitch.tcl,stitch)

$(BUILD)/cts.odb: $(BUILD)/cts.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl,cts)

$(BUILD)/groute.odb: $(BUILD)/groute.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/groute.log flow/groute.tcl,groute)

$(BUILD)/check.ok: $(BUILD)/check.md5
	$(RUN_OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	@touch $@

# Constraint and tap checks of the sign-off tool on the placed block
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/naryn_spo.toml --early $(BUILD)/place.odb

# Continuous integration: the sign-off tool on the sources, the flow through
# placement with its own checks, and the sign-off tool's early checks
ci:
	$(SIGNOFF) run signoff/naryn_spo.toml --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) check
	$(MAKE) early

clean:
	rm -rf $(BUILD)

FORCE:

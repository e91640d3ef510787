# Naryn-SPO flow

BUILD ?= build/naryn_spo
THREADS ?= 8
ROUTE_THREADS ?= 12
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

STAGES = synth floorplan scan pdn place stitch cts groute droute eco recover trim final

INPUTS_synth = $(RTL) flow/synth.tcl $(SETTINGS)
INPUTS_floorplan = $(BUILD)/synth.v flow/floorplan.tcl $(COMMON) $(FUNC_SDC)
INPUTS_scan = $(BUILD)/floorplan.odb flow/scan.tcl $(COMMON) $(FUNC_SDC)
INPUTS_pdn = $(BUILD)/scan.odb flow/pdn.tcl $(COMMON) $(FUNC_SDC)
INPUTS_place = $(BUILD)/pdn.odb flow/place.tcl flow/mirror.tcl $(COMMON) $(FUNC_SDC)
INPUTS_stitch = $(BUILD)/place.odb flow/stitch.tcl $(COMMON) $(FUNC_SDC)
INPUTS_cts = $(BUILD)/stitch.odb flow/cts.tcl flow/mirror.tcl $(COMMON) $(FUNC_SDC)
INPUTS_groute = $(BUILD)/cts.odb flow/groute.tcl $(COMMON) $(FUNC_SDC)
INPUTS_droute = $(BUILD)/groute.odb flow/droute.tcl $(COMMON) $(FUNC_SDC)
INPUTS_eco = $(BUILD)/droute.odb flow/eco.tcl flow/extract.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_recover = $(BUILD)/eco.odb flow/recover.tcl $(COMMON) $(FUNC_SDC)
INPUTS_trim = $(BUILD)/recover.odb flow/trim.tcl $(COMMON) $(FUNC_SDC)
INPUTS_final = $(BUILD)/trim.odb flow/final.tcl $(COMMON) $(FUNC_SDC)
INPUTS_check = $(BUILD)/place.odb scripts/check_floorplan.tcl $(COMMON) $(FUNC_SDC)

.PHONY: all $(STAGES) check early signoff ci ci-sources models-test clean FORCE
.DELETE_ON_ERROR:
# No .SECONDARY without names: it makes every target intermediate, and GNU
# make 4.4 then rebuilds the whole chain from synthesis once a stage is added.

all: check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
recover: $(BUILD)/recover.odb
trim: $(BUILD)/trim.odb
final: $(BUILD)/final.odb
check: $(BUILD)/check.ok

# Stage stamps
# A stamp holds the md5 sums of its stage's inputs and is rewritten only
# when they differ, so a stage reruns on a change of content, not of date.
$(BUILD)/%.md5: FORCE
	@mkdir -p $(BUILD)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Time a stage into the run time log, and note its result's md5 sum
define timed
	@start=$$(date +%s); $(1) && echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.log && \
		echo "$(2) $$(md5sum < $@ | cut -c1-32) $(notdir $@)" >> $(BUILD)/results.md5
endef

$(BUILD)/floorplan.md5: | $(BUILD)/synth.v
$(BUILD)/scan.md5: | $(BUILD)/floorplan.odb
$(BUILD)/pdn.md5: | $(BUILD)/scan.odb
$(BUILD)/place.md5: | $(BUILD)/pdn.odb
$(BUILD)/stitch.md5: | $(BUILD)/place.odb
$(BUILD)/cts.md5: | $(BUILD)/stitch.odb
$(BUILD)/groute.md5: | $(BUILD)/cts.odb
$(BUILD)/droute.md5: | $(BUILD)/groute.odb
$(BUILD)/eco.md5: | $(BUILD)/droute.odb
$(BUILD)/recover.md5: | $(BUILD)/eco.odb
$(BUILD)/trim.md5: | $(BUILD)/recover.odb
$(BUILD)/final.md5: | $(BUILD)/trim.odb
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

$(BUILD)/droute.odb: $(BUILD)/droute.md5
	$(call timed,THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/droute.log flow/droute.tcl,droute)

# The ECO routes at the routing thread count, so that it repeats exactly
$(BUILD)/eco.odb: $(BUILD)/eco.md5
	$(call timed,THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/eco.log flow/eco.tcl,eco)

$(BUILD)/recover.odb: $(BUILD)/recover.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/recover.log flow/recover.tcl,recover)

$(BUILD)/trim.odb: $(BUILD)/trim.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/trim.log flow/trim.tcl,trim)

$(BUILD)/final.odb: $(BUILD)/final.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/final.log flow/final.tcl,final)

$(BUILD)/check.ok: $(BUILD)/check.md5
	$(RUN_OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	@touch $@

# Hand-off
INPUTS_gds = $(BUILD)/final.odb flow/gds.tcl flow/gds.py $(SETTINGS)
INPUTS_views = $(BUILD)/final.odb flow/views.tcl flow/models.py $(COMMON) $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: gds views

gds: $(BUILD)/final.gds
views: $(BUILD)/views/naryn_spo.lef

$(BUILD)/gds.md5: | $(BUILD)/final.odb
$(BUILD)/views.md5: | $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(call timed,$(RUN_OPENROAD) -log $(BUILD)/gds.log flow/gds.tcl,gds)

# The timing models are written in sessions of their own, one a corner
$(BUILD)/views/naryn_spo.lef: $(BUILD)/views.md5
	$(call timed,OPENROAD=$(OPENROAD) $(RUN_OPENROAD) -log $(BUILD)/views.log flow/views.tcl,views)

# Constraint and tap checks of the sign-off tool on the placed block
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/naryn_spo.toml --early $(BUILD)/place.odb

# Whole sign-off
# The flow runs to GDS and the hand-off views, the IR feed points are written
# from the final grid, and then the sign-off tool and the own scripts run.
# Both count, and the own scripts run even when the tool fails. The run
# writes its figures to runs/signoff.csv.
signoff: $(BUILD)/final.gds $(BUILD)/views/naryn_spo.lef
	FEED_ODB=$(BUILD)/final.odb $(RUN_OPENROAD) -log $(BUILD)/feed_points.log scripts/feed_points.tcl
	@status=0; \
	$(SIGNOFF) run signoff/naryn_spo.toml --record || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Continuous integration: the sign-off tool on the sources, the flow through
# placement with its own checks, and the sign-off tool's early checks
ci:
	$(MAKE) -j2 ci-sources check
	$(MAKE) early
	$(MAKE) models-test

# The source checks run beside the flow, which keeps eight threads busy
ci-sources:
	$(SIGNOFF) run signoff/naryn_spo.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Hold cells by the class of path that they repair
# Set HOLD_BASE to count only the cells that are not in an earlier database.
HOLD_ODB ?= $(BUILD)/final.odb
HOLD_BASE ?=
hold-attribution:
	@mkdir -p $(BUILD)
	@ODB=$(HOLD_ODB) BASE_ODB=$(HOLD_BASE) THREADS=2 $(RUN_OWN) -threads 2 -log $(BUILD)/hold_attribution.log \
		scripts/hold_attribution.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/hold_attribution.log; exit $$status

# Hold slack lost from the global route to extraction, endpoint by endpoint
# The ECO's round 0 is the routed block before any edit. Set MARGIN_GROUTE,
# MARGIN_ROUTED and MARGIN_SPEF to measure another build.
MARGIN_GROUTE ?= $(BUILD)/groute.odb
MARGIN_ROUTED ?= $(BUILD)/eco.r0.odb
MARGIN_SPEF ?= $(BUILD)/eco.r0.spef
hold-margin:
	@mkdir -p $(BUILD)
	@echo "hold margin of $(MARGIN_GROUTE) and $(MARGIN_ROUTED), about three minutes"
	@GROUTE_ODB=$(MARGIN_GROUTE) ROUTED_ODB=$(MARGIN_ROUTED) ROUTED_SPEF=$(MARGIN_SPEF) THREADS=$(OWN_THREADS) \
		$(RUN_OWN) -threads $(OWN_THREADS) -log $(BUILD)/hold_margin.log scripts/hold_margin.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/hold_margin.log; exit $$status

# The late and early timing models of the views stage, on a test case
models-test:
	python3 tests/models_test.py

clean:
	rm -rf $(BUILD)

FORCE:

# Own sign-off scripts
# They judge the targets that the sign-off tool leaves to the project. Set
# OWN_ODB, OWN_SYNTH or OWN_SPEF to run them on other inputs.
OWN_ODB ?= $(BUILD)/final.odb
OWN_START_ODB ?= $(BUILD)/scan.odb
OWN_SYNTH ?= $(BUILD)/synth.v
OWN_SPEF ?= $(wildcard $(BUILD)/final.spef)
OWN_THREADS ?= 4
OWN_LEF ?= $(BUILD)/views/naryn_spo.lef
OWN_CHECKS = scan-flush reset-sim vt-mix leakage utilization clock-report abstract
OWN_CASES = $(BUILD)/own/cases
RUN_OWN = $(OPENROAD) -exit -no_init
OWN_QUIET = '^\[INFO\|^OpenROAD \|^Features\|licensed\|STA-1111\|STA-1140'

.PHONY: $(OWN_CHECKS) own-checks own-checks-bad formal-mutants bench-probes bench-probes-bad hold-attribution hold-margin

scan-flush:
	@mkdir -p $(BUILD)
	ODB=$(OWN_ODB) scripts/scan_flush

reset-sim:
	@mkdir -p $(BUILD)
	SYNTH=$(OWN_SYNTH) scripts/reset_sim

# The OpenROAD scripts print their lines into the log, which is shown
# without the kit's messages once the script ends.
vt-mix:
	@mkdir -p $(BUILD)
	@ODB=$(OWN_ODB) THREADS=1 $(RUN_OWN) -threads 1 -log $(BUILD)/vt_mix.log scripts/vt_mix.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/vt_mix.log; exit $$status

utilization:
	@mkdir -p $(BUILD)
	@ODB=$(OWN_ODB) START_ODB=$(OWN_START_ODB) THREADS=1 $(RUN_OWN) -threads 1 -log $(BUILD)/utilization.log \
		scripts/utilization.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/utilization.log; exit $$status

clock-report:
	@mkdir -p $(BUILD)
	@echo "clock report of $(OWN_ODB), about two minutes"
	@ODB=$(OWN_ODB) SPEF=$(OWN_SPEF) THREADS=$(OWN_THREADS) $(RUN_OWN) -threads $(OWN_THREADS) \
		-log $(BUILD)/clock_report.log scripts/clock_report.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/clock_report.log; exit $$status

abstract:
	scripts/check_lef.py $(OWN_LEF)

leakage:
	@mkdir -p $(BUILD)
	@ODB=$(OWN_ODB) THREADS=1 $(RUN_OWN) -threads 1 -log $(BUILD)/leakage.log scripts/leakage.tcl > /dev/null; \
	status=$$?; grep -v $(OWN_QUIET) $(BUILD)/leakage.log; exit $$status

# Equivalence proofs of surviving mutants, each harness first seen to find a
# caught mutant (about 12 minutes on one core)
formal-mutants:
	BUILD=$(BUILD) tb/formal/prove_mutants.sh length_record_clear length_record_cu5 traceback_busy traceback_phase odd_load_tick

# Bench runs with the engine probes bound into the RTL
# The probes name internal signals, so they run on the RTL only, outside the
# sign-off command. The bad target applies the two engine survivors of the
# mutant check and passes only if the probes catch each.
bench-probes:
	BUILD=$(BUILD) tb/probes/run_probes.sh clean

bench-probes-bad:
	BUILD=$(BUILD) tb/probes/run_probes.sh slot_active_idle odd_load_beat

# Run every own check, one after the other, and fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "$$check $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Run one check on its bad input and pass only if it fails with the expected line
define expect_miss
	@echo "== $(1) on its bad input"
	@if $(3) > $(OWN_CASES)/$(1).log 2>&1; then \
		echo "$(1) passed its bad input"; exit 1; fi; \
	grep -E '^FAIL|FAIL (scan flush|reset sim)' $(OWN_CASES)/$(1).log | sed 's/^/  /'; \
	if ! grep -qE '$(2)' $(OWN_CASES)/$(1).log; then \
		echo "$(1) failed, but without the expected line: $(2)"; exit 1; fi; \
	echo "$(1) failed as expected"
endef

BAD_SCAN_FLUSH = BUILD=$(OWN_CASES) NETLIST=tests/cases/scan_broken.v scripts/scan_flush
BAD_RESET_SIM = BUILD=$(OWN_CASES) SYNTH=tests/cases/reset_x.v scripts/reset_sim
BAD_ODB = BUILD=$(OWN_CASES) ODB=$(OWN_CASES)/tiny.odb THREADS=1
BAD_VT_MIX = $(BAD_ODB) $(RUN_OWN) -threads 1 scripts/vt_mix.tcl
BAD_UTILIZATION = $(BAD_ODB) START_ODB=$(OWN_CASES)/tiny.odb $(RUN_OWN) -threads 1 scripts/utilization.tcl
BAD_CLOCK_REPORT = $(BAD_ODB) SPEF= $(RUN_OWN) -threads 1 scripts/clock_report.tcl
BAD_LEAKAGE = BUILD=$(OWN_CASES) ODB=$(OWN_CASES)/stray_cell.odb THREADS=1 $(RUN_OWN) -threads 1 scripts/leakage.tcl
BAD_ABSTRACT = scripts/check_lef.py tests/cases/abstract_bad.lef
BAD_FLOORPLAN = $(BAD_ODB) $(RUN_OWN) -threads 1 scripts/check_floorplan.tcl
BAD_HOLD = BUILD=$(OWN_CASES) ODB=$(OWN_CASES)/hold_attribution_bad.odb THREADS=1 $(RUN_OWN) -threads 1 scripts/hold_attribution.tcl
MODEL_CASE = tests/cases/models
BAD_MODELS_COMPARE = python3 flow/models.py compare 2.0 $(MODEL_CASE)_figures.txt $(MODEL_CASE)_figures.txt \
	$(MODEL_CASE)_figures.txt $(MODEL_CASE)_figures_off.txt
BAD_MODELS_WRITE = python3 flow/models.py write $(MODEL_CASE)_nominal.lib $(MODEL_CASE)_figures_short.txt \
	$(MODEL_CASE)_loads.sdc $(OWN_CASES)/models_late.lib $(OWN_CASES)/models_early.lib

own-checks-bad:
	@mkdir -p $(OWN_CASES)
	ODB=$(OWN_CASES)/tiny.odb THREADS=1 $(RUN_OWN) -threads 1 tests/cases/tiny_odb.tcl > $(OWN_CASES)/tiny_odb.log
	ODB=$(OWN_CASES)/tiny.odb STRAY_ODB=$(OWN_CASES)/stray_cell.odb $(RUN_OWN) -threads 1 tests/cases/stray_cell_odb.tcl > $(OWN_CASES)/stray_cell_odb.log
	BUILD=$(OWN_CASES) ODB=$(OWN_CASES)/tiny.odb THREADS=1 $(RUN_OWN) -threads 1 tests/cases/hold_attribution_bad.tcl > $(OWN_CASES)/hold_attribution_bad.log
	$(call expect_miss,scan-flush,chain +5 .*first miss,$(BAD_SCAN_FLUSH))
	$(call expect_miss,reset-sim,dec_valid is x,$(BAD_RESET_SIM))
	$(call expect_miss,vt-mix,FAIL vt_mix SLVT,$(BAD_VT_MIX))
	$(call expect_miss,utilization,FAIL utilization core,$(BAD_UTILIZATION))
	$(call expect_miss,clock-report,FAIL clock_report aclk reaches no register,$(BAD_CLOCK_REPORT))
	$(call expect_miss,leakage,FAIL leakage 1 cells of no known flavour,$(BAD_LEAKAGE))
	$(call expect_miss,abstract,FAIL check_lef reserved M7 track at 0.4 um is covered,$(BAD_ABSTRACT))
	$(call expect_miss,check-floorplan,FAIL die 12.000 x 12.000 um,$(BAD_FLOORPLAN))
	$(call expect_miss,hold-attribution,FAIL hold_attribution 1 hold cells could not be classified,$(BAD_HOLD))
	$(call expect_miss,models-compare,largest judged difference 3.00 ps,$(BAD_MODELS_COMPARE))
	$(call expect_miss,models-write,no figure for through_min dout,$(BAD_MODELS_WRITE))
	@echo "every own check failed on its bad input"

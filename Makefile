# ==============================================================================
# Makefile : build of ndola_dnr from RTL to placed database
# ==============================================================================
# A stage reruns when the content of its inputs changes. Each stage has a sum
# file under $(BUILD)/sums that is rewritten only when the hash of its inputs
# and settings differs, and the stage's result depends on that file alone.

include tools/tools.mk
include flow/settings.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include tests/mutants/mutants.mk
include tests/unit/control.mk

.DEFAULT_GOAL := all

BUILD      ?= build/flow
RTL_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The layout closes at the faster grade's period. Each mode's constraints are
# the grade's clock file followed by the mode's file, joined under the build.
GRADES     := 1125 1250
FLOW_GRADE ?= 1250
GRADE_SDC   = constraints/clock_$(1).sdc
FUNC_SDC   := $(BUILD)/sdc/func_$(FLOW_GRADE).sdc
SHIFT_SDC  := $(BUILD)/sdc/shift_$(FLOW_GRADE).sdc
FLOW_LIB   := flow/common.tcl

SUMS       := $(BUILD)/sums
LOGS       := $(BUILD)/logs
REPORTS    := $(BUILD)/reports

export DESIGN SLOW_LIBS LEFS FUNC_SDC SHIFT_SDC BUILD REPORTS THREADS
export FLOOR_UTILIZATION FLOOR_ASPECT FLOOR_CORE_SIZE FLOOR_CORE_MARGIN MACRO_HALO MACRO_PIN_CHANNEL
export TAP_DISTANCE TAP_CELL PLACE_DENSITY PLATFORM_DIR PNR_DONT_USE
export SCAN_CHAINS SCAN_FAB_CHAIN SCAN_EN_FANOUT SCAN_STRIPS SCAN_TAIL_LINK SCAN_TAIL_BUFFER
export SPARE_CELLS SPARE_PITCH SPARE_REACH SPARE_CLEARANCE SPARE_WINDOW SPARE_NEIGHBOURS

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------
SYNTH_NETLIST := $(BUILD)/1_synth.v
FLOORPLAN_DB  := $(BUILD)/2_1_floorplan.odb
SCAN_SWAP_DB  := $(BUILD)/2_2_scan_swap.odb
GLOBAL_DB     := $(BUILD)/3_1_global_place.odb
SPARES_DB     := $(BUILD)/3_1_spares.odb
STITCH_DB     := $(BUILD)/3_2_scan_stitch.odb
PLACE_DB      := $(BUILD)/3_3_place.odb
PLACE_TIMING  := $(REPORTS)/3_place_timing.rpt

CI_DB         := $(STITCH_DB)
CI_DEF        := $(CI_DB:.odb=.def)
CI_NETLIST    := $(CI_DB:.odb=.v)

.PHONY: all synth floorplan scan-swap global-place spares scan-stitch place report-place \
        ci-flow ci-checks early equivalence equivalence-final check-floorplan test-check-floorplan test-ci-checks \
        test-equivalence ci-tests bumps check-bumps test-check-bumps ci clean-flow FORCE

all: report-place

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------
# $(call sum,FILES,VALUES) writes the hash of the files' content and of the
# values, and keeps the old file, with its date, where nothing changed
define sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# $(call run,LOG,COMMAND) runs a stage with its log, and shows the end of the
# log when it fails
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "running $(notdir $(1:.log=))"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "stage failed, log in $(1)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Constraints of each grade and mode
# ------------------------------------------------------------------------------
# Rewritten only where the content changes, and kept after the make that
# wrote them
.PRECIOUS: $(BUILD)/sdc/%.sdc
$(BUILD)/sdc/%.sdc: FORCE
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); grade=$(lastword $(subst _, ,$*)); \
	  cat constraints/clock_$$grade.sdc constraints/$$mode.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Design description of the 1.25 GHz grade, from design.json
GRADE_DESIGN := design_1250.json

grade-designs:
	python3 scripts/grade_design.py --period-ns 0.8 --out $(GRADE_DESIGN)
check-grade-designs:
	python3 scripts/grade_design.py --period-ns 0.8 --out $(GRADE_DESIGN) --check


# The check must fail on a description whose period differs
test-grade-designs:
	@mkdir -p $(BUILD)/tests
	@sed 's/"period_ns": 0.8,/"period_ns": 0.9,/' $(GRADE_DESIGN) > $(BUILD)/tests/design_bad.json
	@if python3 scripts/grade_design.py --period-ns 0.8 --out $(BUILD)/tests/design_bad.json --check; then \
	  echo "grade_design passed a description with another period"; exit 1; \
	fi
	@echo "grade_design fails the description with another period, as it must"

.PHONY: grade-designs check-grade-designs test-grade-designs

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SUMS)/synth.sum: $(FUNC_SDC) FORCE
	$(call sum,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(SYNTH_SLOW_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE_MIN_BITS))

SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" \
            SYNTH_SDC=$(FUNC_SDC) SDC_SOURCE_DIR=$(SDC_SOURCE_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
            SYNTH_STAGES=$(BUILD)/1_synth_stages SYNTH_REPORTS=$(REPORTS)/1_synth

$(SYNTH_NETLIST): $(SUMS)/synth.sum
	$(call run,$(LOGS)/1_synth.log,env $(SYNTH_ENV) SYNTH_NETLIST=$@.tmp $(SYNTH_CMD))
	@mv -f $@.tmp $@

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call stage,NAME,INPUT,SCRIPT,OUTPUT)
define stage
$(SUMS)/$(1).sum: $(2) $(FUNC_SDC) FORCE
	$$(call sum,$(2) $(3) $(FLOW_LIB) $(FUNC_SDC) flow/settings.mk,$$(SLOW_LIBS) $$(LEFS) $$(PNR_DONT_USE))

$(4): $(SUMS)/$(1).sum
	$$(call run,$$(LOGS)/$(notdir $(basename $(4))).log,env STAGE_IN=$(2) STAGE_OUT=$(4) $$(PNR_CMD) $(3))
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl,$(FLOORPLAN_DB)))
$(eval $(call stage,scan_swap,$(FLOORPLAN_DB),flow/scan_swap.tcl,$(SCAN_SWAP_DB)))
$(eval $(call stage,global_place,$(SCAN_SWAP_DB),flow/global_place.tcl,$(GLOBAL_DB)))
$(eval $(call stage,spares,$(GLOBAL_DB),flow/spares.tcl,$(SPARES_DB)))
$(eval $(call stage,scan_stitch,$(SPARES_DB),flow/scan_stitch.tcl,$(STITCH_DB)))
$(eval $(call stage,place,$(STITCH_DB),flow/place.tcl,$(PLACE_DB)))
$(eval $(call stage,report_place,$(PLACE_DB),flow/report_timing.tcl,$(PLACE_TIMING)))

floorplan:    $(FLOORPLAN_DB)
scan-swap:    $(SCAN_SWAP_DB)
global-place: $(GLOBAL_DB)
spares:       $(SPARES_DB)
scan-stitch:  $(STITCH_DB)
place:        $(PLACE_DB)
report-place: $(PLACE_TIMING)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN := scripts/check_floorplan.tcl
SIGNOFF_CONFIG  := signoff/$(DESIGN).toml
EARLY_OUT       ?= $(BUILD)/signoff_early

# Constraints, macros and supply of the CI database, in each mode
$(REPORTS)/ci_checks_%.rpt: $(CI_DB) flow/ci_checks.tcl $(BUILD)/sdc/%.sdc FORCE
	$(call run,$(LOGS)/ci_checks_$*.log,env STAGE_IN=$(CI_DB) STAGE_OUT=$@ CHECK_SDC=$(BUILD)/sdc/$*.sdc $(PNR_CMD) flow/ci_checks.tcl)

ci-checks: $(foreach grade,$(GRADES),$(REPORTS)/ci_checks_func_$(grade).rpt $(REPORTS)/ci_checks_shift_$(grade).rpt)

# Floorplan targets on the first floorplan, then with the scan chains on the
# CI database
check-floorplan: $(FLOORPLAN_DB) $(CI_DB)
	env CHECK_DB=$(FLOORPLAN_DB) CHECK_STAGE=floorplan $(PNR_CMD) $(CHECK_FLOORPLAN)
	env CHECK_DB=$(CI_DB) CHECK_STAGE=placed $(PNR_CMD) $(CHECK_FLOORPLAN)

# The checks must fail on a database that breaks the targets
BAD_DB := $(BUILD)/tests/bad_floorplan.odb

$(BAD_DB): $(CI_DB) tests/cases/bad_floorplan.tcl
	@mkdir -p $(@D)
	env STAGE_IN=$(CI_DB) STAGE_OUT=$@ $(PNR_CMD) tests/cases/bad_floorplan.tcl > $(BUILD)/tests/bad_floorplan_make.log 2>&1

test-check-floorplan: $(BAD_DB)
	@if env CHECK_DB=$(BAD_DB) CHECK_STAGE=placed $(PNR_CMD) $(CHECK_FLOORPLAN) > $(BUILD)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/bad_floorplan.log
	@grep -q '^FAIL every clock gate takes scan_en' $(BUILD)/tests/bad_floorplan.log || \
	  { echo "check_floorplan missed the clock gate without scan_en"; exit 1; }
	@echo "check_floorplan fails the bad floorplan, as it must"

# The CI checks must fail on constraints that name a missing port, and on a
# clock gate whose SE is tied low
test-ci-checks: $(CI_DB) $(BAD_DB)
	@if env STAGE_IN=$(CI_DB) STAGE_OUT=$(BUILD)/tests/unmatched.rpt CHECK_SDC=tests/cases/unmatched_port.sdc \
	    $(PNR_CMD) flow/ci_checks.tcl > $(BUILD)/tests/unmatched.log 2>&1; then \
	  echo "ci_checks passed constraints with an unmatched port"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/unmatched.log
	@echo "ci_checks fails the unmatched port, as it must"
	@if env STAGE_IN=$(BAD_DB) STAGE_OUT=$(BUILD)/tests/untied_gate.rpt CHECK_SDC=$(FUNC_SDC) \
	    $(PNR_CMD) flow/ci_checks.tcl > $(BUILD)/tests/untied_gate.log 2>&1; then \
	  echo "ci_checks passed a clock gate without scan_en"; exit 1; \
	fi
	@grep '^FAIL clock gate .*SE is not driven by scan_en' $(BUILD)/tests/untied_gate.log
	@echo "ci_checks fails the clock gate without scan_en, as it must"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Islands, reach and revision ties of a layout, and a picture with the spares
# lit. The report fails on an island that lacks a kind or on a spare that is
# loose, unfixed, untied or off the scan chains.
SPARE_DB          ?= $(PLACE_DB)
SPARE_DEF         ?= $(SPARE_DB:.odb=.def)
SPARE_TXT         ?= runs/spares.txt
SPARE_PNG         ?= runs/spares.png
SPARE_IMAGE_WIDTH ?= 480
SPARE_IMAGE_FONT  ?= DejaVu-Sans
SPARE_ENV          = SPARE_CELLS="$(SPARE_CELLS)" SPARE_PITCH=$(SPARE_PITCH) SPARE_COMMIT=$$(git describe --always --dirty)

spare-report: $(SPARE_DB)
	@mkdir -p $(dir $(SPARE_TXT)) $(LOGS)
	@env $(SPARE_ENV) SPARE_DB=$(SPARE_DB) SPARE_TXT=$(SPARE_TXT) $(PNR_CMD) scripts/spare_report.tcl \
	  > $(LOGS)/spare_report.log 2>&1 || { grep '^FAIL' $(LOGS)/spare_report.log; tail -n 5 $(LOGS)/spare_report.log; exit 1; }
	@tail -n 1 $(SPARE_TXT)

# One island loses its XOR, a NAND is unfixed, an inverter loses dont_touch
# and a tie, a flop leaves its chain, a clock gate's test enable leaves
# scan_en, one gate's enable goes to its island's low tie and another's to a
# functional gate's output, and a revision pair is parted
SPARE_BAD_DB := $(BUILD)/tests/bad_spares.odb

$(SPARE_BAD_DB): $(SPARE_DB) tests/cases/bad_spares.tcl
	@mkdir -p $(@D)
	env STAGE_IN=$(SPARE_DB) STAGE_OUT=$@ $(PNR_CMD) tests/cases/bad_spares.tcl > $(BUILD)/tests/bad_spares_make.log 2>&1

test-spare-report: $(SPARE_BAD_DB)
	@if env $(SPARE_ENV) SPARE_DB=$(SPARE_BAD_DB) SPARE_TXT=$(BUILD)/tests/bad_spares.txt $(PNR_CMD) scripts/spare_report.tcl \
	    > $(BUILD)/tests/bad_spares.log 2>&1; then \
	  echo "spare_report passed a layout with broken spares"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/bad_spares.log
	@for pattern in 'island 03 holds 0 xor2' 'spare_10_nand2_1 is .*, not fixed' 'spare_12_inv_0 lacks dont_touch' \
	    'spare_12_inv_1/A is not tied low' 'spare_20_buf_0/Y drives' 'spare_07_dff_2 is on no scan chain' \
	    'spare_30_icg_0/SE is not on scan_en' 'spare_31_icg_0/ENA is not on scan_en' 'spare_32_icg_0/ENA is not on scan_en' \
	    'revision bit 5: the ties do not abut'; do \
	  grep -q "^FAIL .*$$pattern" $(BUILD)/tests/bad_spares.log || { echo "spare_report missed: $$pattern"; exit 1; }; \
	done
	@grep -q '^ *3  not both on scan_en' $(BUILD)/tests/bad_spares.txt || { echo "spare_report's gate table missed the three gates off scan_en"; exit 1; }
	@echo "spare_report fails the broken spares, as it must"

$(SPARE_PNG): $(SPARE_DEF) scripts/spare_image.tcl
	@mkdir -p $(@D) $(LOGS)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARE_DEF) IMAGE_PNG=$(BUILD)/spares_full.png IMAGE_WIDTH=$(SPARE_IMAGE_WIDTH) \
	  IMAGE_MARKS=$(BUILD)/spares_marks.mvg \
	  nice openroad -no_init -no_splash -threads $(THREADS) -exit scripts/spare_image.tcl > $(LOGS)/spare_image.log 2>&1
	convert $(BUILD)/spares_full.png -font $(SPARE_IMAGE_FONT) -draw "$$(cat $(BUILD)/spares_marks.mvg)" -colors 64 png:$@.tmp
	@mv -f $@.tmp $@

spare-picture: $(SPARE_PNG)

.PHONY: spare-report test-spare-report spare-picture

# Feed points for the IR analysis, from the floorplan's M9 straps. The
# committed file is written only by make bumps, and check-bumps fails when the
# current floorplan gives another, so that it never goes stale unnoticed.
BUMP_TOML  := signoff/$(DESIGN).bumps.toml
BUMP_FRESH := $(BUILD)/bumps/$(notdir $(BUMP_TOML))
BUMP_CHECKED ?= $(BUMP_TOML)

$(BUMP_FRESH): $(FLOORPLAN_DB) scripts/bump_sources.tcl
	@mkdir -p $(@D) $(LOGS)
	@env BUMP_DB=$(FLOORPLAN_DB) BUMP_TOML=$@ $(PNR_CMD) scripts/bump_sources.tcl > $(LOGS)/bumps.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(LOGS)/bumps.log; exit 1; }

bumps: $(BUMP_FRESH)
	cp $(BUMP_FRESH) $(BUMP_TOML)

check-bumps: $(BUMP_FRESH)
	@if cmp -s $(BUMP_FRESH) $(BUMP_CHECKED); then \
	  echo "check-bumps: $(BUMP_CHECKED) matches the floorplan"; \
	else \
	  diff $(BUMP_CHECKED) $(BUMP_FRESH) | head -n 10; \
	  echo "check-bumps: $(BUMP_CHECKED) differs from the floorplan's, run make bumps and commit it"; exit 1; \
	fi

# The comparison must fail on a file with one feed point moved
test-check-bumps: $(BUMP_FRESH)
	@mkdir -p $(BUILD)/tests
	@sed '0,/\["M9", /s//["M9", 1/' $(BUMP_FRESH) > $(BUILD)/tests/stale.bumps.toml
	@if $(MAKE) --no-print-directory -o $(BUMP_FRESH) check-bumps BUMP_CHECKED=$(BUILD)/tests/stale.bumps.toml > $(BUILD)/tests/stale_bumps.log 2>&1; then \
	  echo "check-bumps passed a stale file"; exit 1; \
	fi
	@grep '^check-bumps:' $(BUILD)/tests/stale_bumps.log
	@echo "check-bumps fails the stale file, as it must"

# Each grade's configuration, in its own folder
early: early-1125 early-1250

early-1125: $(CI_DB)
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --early $(CI_DEF) --out $(EARLY_OUT) -j $(THREADS)

early-1250: $(CI_DB)
	$(SIGNOFF_EXE) run signoff/$(DESIGN)_1250.toml --early $(CI_DEF) --out $(EARLY_OUT)_1250 -j $(THREADS)

.PHONY: early-1125 early-1250

# The CI netlist comes before the clock tree, so it holds no SLVT cell and is
# read with the synthesis views
equivalence: $(CI_DB)
	$(EQUIV_CMD) $(DESIGN) $(CI_NETLIST) $(BUILD)/equivalence "$(RTL_FILES)" "$(SYNTH_SLOW_LIBS)" $(EQUIV_WALL_S)

# The final netlist, spare flops and SLVT tree included, read with the
# layout's views
equivalence-final: $(BUILD)/6_final.v
	$(EQUIV_CMD) $(DESIGN) $(BUILD)/6_final.v $(BUILD)/equivalence_final "$(RTL_FILES)" "$(SLOW_LIBS)" $(EQUIV_WALL_S)

# The equivalence step must find a netlist with one gate changed different,
# which a time-out or a crash does not show
test-equivalence: $(CI_DB)
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/bad_netlist.py $(CI_NETLIST) $(BUILD)/tests/bad_netlist.v
	@cp -r $(BUILD)/1_synth_stages $(BUILD)/tests/
	@status=0; $(EQUIV_CMD) $(DESIGN) $(BUILD)/tests/bad_netlist.v $(BUILD)/tests/equivalence "$(RTL_FILES)" "$(SYNTH_SLOW_LIBS)" $(EQUIV_WALL_S) \
	    > $(BUILD)/tests/bad_netlist.log 2>&1 || status=$$?; \
	tail -n 1 $(BUILD)/tests/bad_netlist.log; \
	if test $$status -eq 0; then \
	  echo "the equivalence step passed a changed netlist"; exit 1; \
	elif test $$status -ne 1 || ! tail -n 1 $(BUILD)/tests/bad_netlist.log | grep -q '^NOT EQUIVALENT'; then \
	  echo "the equivalence step gave no verdict on the changed netlist (exit $$status)"; exit 1; \
	fi
	@echo "the equivalence step fails the changed netlist, as it must"

# The flow through scan stitching, its checks and the early sign-off runs. CI
# runs the checks and each early run as steps of their own.
ci-flow: ci-checks early

# Each project check fails on its deliberately bad input
ci-tests: test-ci-checks test-check-floorplan test-equivalence test-check-bumps test-router-markers

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Steps run side by side within CI_CORES, each pinned to its own cores, with
# its log in CI_LOGS. A step starts once the steps that it comes after have
# passed, and fails unrun if one of them failed. Every step prints one line,
# in the order of the plan, and make ci fails if any step failed.
#
# The CI machine has 15 cores and 47 GB. The function and flow steps take 6
# cores each, and the two early runs 3 each once the flow is done. The steps
# after the flow read its databases and hold them with -o, so that none of
# them remakes a stage while another reads it. The steps' memory together
# stays far below the machine's.
CI_LOGS         := build/ci
CI_FUNCTION_OUT := build/signoff/ci_function
CI_CORES        ?= 15

#                    step               cores  after
CI_PLAN         :=   function           6      -           \
                     function-1250      2      -           \
                     flow               6      -           \
                     early              3      flow        \
                     early-1250         3      flow        \
                     equivalence        2      flow        \
                     floorplan          1      flow        \
                     bumps              1      flow        \
                     tests              3      flow,bumps  \
                     spares             1      flow        \
                     reset              2      -           \
                     scan               2      flow        \
                     unit               2      -           \
                     unit-core          2      -           \
                     unit-reconstruct   2      -           \
                     unit-control       1      -           \
                     proofs             2      -

CI_HOLD         := $(foreach file,$(SYNTH_NETLIST) $(FLOORPLAN_DB) $(SCAN_SWAP_DB) $(GLOBAL_DB) $(SPARES_DB) $(STITCH_DB),-o $(file))

ci-step-function:
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_FUNCTION_OUT) -j $(THREADS)
ci-step-function-1250:
	$(SIGNOFF_EXE) run signoff/$(DESIGN)_1250.toml --only lock,design,bench --out $(CI_FUNCTION_OUT)_1250 -j $(THREADS)
ci-step-flow:
	$(MAKE) --no-print-directory ci-checks
ci-step-early:
	$(MAKE) --no-print-directory $(CI_HOLD) early-1125
ci-step-early-1250:
	$(MAKE) --no-print-directory $(CI_HOLD) early-1250
ci-step-equivalence:
	$(MAKE) --no-print-directory $(CI_HOLD) equivalence
ci-step-floorplan:
	$(MAKE) --no-print-directory $(CI_HOLD) check-floorplan
ci-step-bumps:
	$(MAKE) --no-print-directory $(CI_HOLD) check-bumps
ci-step-tests:
	$(MAKE) --no-print-directory $(CI_HOLD) ci-tests check-grade-designs test-grade-designs
ci-step-spares:
	$(MAKE) --no-print-directory $(CI_HOLD) spare-report test-spare-report SPARE_DB=$(CI_DB) SPARE_TXT=$(CI_LOGS)/spares.txt
ci-step-reset:
	$(MAKE) --no-print-directory reset-check reset-check-fault RESET_THREADS=$(THREADS)
ci-step-scan:
	$(MAKE) --no-print-directory scan-check scan-check-fault scan-check-tail-fault SCAN_NETLIST=$(CI_NETLIST) SCAN_THREADS=$(THREADS)
ci-step-unit:
	JOBS=$(THREADS) BUILD_DIR=$(abspath $(CI_LOGS))/unit tests/unit/run.sh
ci-step-unit-core:
	JOBS=$(THREADS) BUILD_DIR=$(abspath $(CI_LOGS))/core tests/unit/run_core.sh
ci-step-unit-reconstruct:
	JOBS=$(THREADS) BUILD_DIR=$(abspath $(CI_LOGS))/reconstruct tests/unit/run_reconstruct.sh
ci-step-unit-control:
	$(MAKE) --no-print-directory control-check CONTROL_BUILD=$(CI_LOGS)/control CONTROL_THREADS=$(THREADS)
ci-step-proofs:
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-fault live-credit live-credit-fault MUTANT_BUILD=$(CI_LOGS)/mutants \
	  CREDIT_THREADS=$(THREADS)

.PHONY: ci-step-function ci-step-function-1250 ci-step-flow ci-step-early ci-step-early-1250 ci-step-equivalence ci-step-floorplan \
        ci-step-bumps ci-step-tests ci-step-spares ci-step-reset ci-step-scan ci-step-unit ci-step-unit-core ci-step-unit-reconstruct \
        ci-step-unit-control ci-step-proofs

ci:
	@python3 scripts/ci_run.py --make "$(MAKE)" --logs $(CI_LOGS) --cores $(CI_CORES) $(CI_PLAN)

clean-flow:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/eco.mk
include flow/eco_trial.mk
include flow/pictures.mk
include flow/analysis.mk
include flow/views.mk
include flow/integration.mk

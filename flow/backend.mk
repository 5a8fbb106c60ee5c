# ==============================================================================
# backend.mk : clock tree, routing, GDS and hand-off views
# ==============================================================================
# Included at the end of the Makefile, after its stage results and macros.

include tools/backend.mk

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
FAST_LIBS      := $(FAST_CELL_LIBS) $(SRAM_LIBS)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals use M1 only for pin access. Clock nets above the leaves take M6 and
# M7, leaf nets the signal layers.
SIGNAL_LAYERS      ?= M2-M7
CLOCK_TRUNK_LAYERS ?= M6-M7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is built of SLVT buffers. On one placed design they cut the
# estimated latency from 307-329 ps in LVT to 263-285 ps at the slow corner.
# The clock gates stay LVT, since SLVT gates gained nothing there.
CTS_BUFFERS      ?= BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER  ?= BUFx24_ASAP7_75t_SL
CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_SL
# Slow-corner estimates for hanging a macro: the buffer's stage in ps, and
# the wire from the tree net to the buffer in ps per um. The routed LVT tree
# gave 37 to 41 ps and 0.15 to 0.26 ps/um over the eight macros.
CTS_MACRO_STAGE  ?= 35
CTS_MACRO_WIRE   ?= 0.2
CTS_MAX_SKEW     ?= 40
CTS_MAX_SLEW     ?= 45
# The wide rule reaches the first branch net, which spans about 120 um
CTS_ROOT_LEVELS  ?= 4

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
SETUP_MARGIN     ?= 0
HOLD_MARGIN      ?= 10
# Detailed routing takes a few ps of hold from the margin above (10 ps after
# global routing fell to 5.4 ps), and sign-off may read about 1 ps below the
# flow at the fast corner. The ECO therefore pads every end under 12 ps, and
# only those ends, which are mostly scan inputs with setup to spare.
ECO_HOLD_MARGIN  ?= 12

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
GRT_ADJUSTMENT   ?= 0.25
FILL_MASTERS     := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FILL_CELLS       ?= $(foreach vt,$(LAYOUT_VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

export FAST_LIBS SIGNAL_LAYERS CLOCK_TRUNK_LAYERS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_MACRO_STAGE CTS_MACRO_WIRE CTS_MAX_SKEW CTS_MAX_SLEW CTS_ROOT_LEVELS
export SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN GRT_ADJUSTMENT FILL_CELLS

BACKEND_LIB      := flow/backend.tcl
BACKEND_SETTINGS  = $(FAST_LIBS) $(SIGNAL_LAYERS) $(CLOCK_TRUNK_LAYERS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MACRO_BUFFER) $(CTS_MACRO_STAGE) \
                    $(CTS_MACRO_WIRE) $(CTS_TOOL_OPTIONS) $(CTS_ROOT_LEVELS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_HOLD_MARGIN) \
                    $(GRT_ADJUSTMENT) $(FILL_CELLS)

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------
CTS_DB    := $(BUILD)/4_cts.odb
GRT_DB    := $(BUILD)/5_1_global_route.odb
ROUTE_DB  := $(BUILD)/5_route.odb
FINAL_DB  := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds

# $(call backend_stage,NAME,INPUT,SCRIPT,OUTPUT)
define backend_stage
$(SUMS)/$(1).sum: $(2) $(FUNC_SDC) FORCE
	$$(call sum,$(2) $(3) $(FLOW_LIB) $(BACKEND_LIB) $(FUNC_SDC) flow/settings.mk,$$(SLOW_LIBS) $$(LEFS) $$(PNR_DONT_USE) $$(BACKEND_SETTINGS))

$(4): $(SUMS)/$(1).sum
	$$(call run,$$(LOGS)/$(notdir $(basename $(4))).log,env STAGE_IN=$(2) STAGE_OUT=$(4) $$(PNR_CMD) $(3))
endef

$(eval $(call backend_stage,cts,$(PLACE_DB),flow/cts.tcl,$(CTS_DB)))
$(eval $(call backend_stage,global_route,$(CTS_DB),flow/global_route.tcl,$(GRT_DB)))
$(eval $(call backend_stage,route,$(GRT_DB),flow/route.tcl,$(ROUTE_DB)))
$(eval $(call backend_stage,finish,$(BUILD)/5_2_eco.odb,flow/finish.tcl,$(FINAL_DB)))

.PHONY: cts global-route route finish gds layout-picture views backend

cts:          $(CTS_DB)
global-route: $(GRT_DB)
route:        $(ROUTE_DB)
finish:       $(FINAL_DB)
backend:      gds views

# ------------------------------------------------------------------------------
# Final timing, one corner a session
# ------------------------------------------------------------------------------
export SLOW_LIBS FAST_LIBS

FINAL_REPORTS := $(REPORTS)/6_final_slow.rpt $(REPORTS)/6_final_fast.rpt
SHIFT_REPORTS := $(REPORTS)/6_shift_slow.rpt $(REPORTS)/6_shift_fast.rpt

$(REPORTS)/6_final_%.rpt: $(FINAL_DB) flow/final_report.tcl $(BACKEND_LIB) $(FUNC_SDC)
	$(call run,$(LOGS)/6_final_$*_report.log,env STAGE_IN=$(FINAL_DB) STAGE_OUT=$@ REPORT_CORNER=$* \
	  REPORT_MODE=func $(PNR_CMD) flow/final_report.tcl)

# The shift mode reads the parasitics that the functional report extracted
$(REPORTS)/6_shift_%.rpt: $(REPORTS)/6_final_%.rpt $(SHIFT_SDC)
	$(call run,$(LOGS)/6_shift_$*_report.log,env STAGE_IN=$(FINAL_DB) STAGE_OUT=$@ REPORT_CORNER=$* \
	  REPORT_MODE=shift REPORT_SPEF=$(REPORTS)/6_final_$*.spef $(PNR_CMD) flow/final_report.tcl)

.PHONY: report-final
report-final: $(FINAL_REPORTS) $(SHIFT_REPORTS)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder. Cells stay
# instances of the kit's layouts, and the SRAMs have no layout in the kit.
KLAYOUT_LYT     := $(BUILD)/objects/klayout.lyt
CELL_GDS        := $(foreach vt,$(LAYOUT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

# The technology file and the GDS follow the lists of LEFs and cell layouts
# by content. A technology file written before the SLVT LEF joined the list
# left the SLVT fillers of a later GDS one row off their DEF places.
$(SUMS)/klayout_lyt.sum: FORCE
	$(call sum,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(dir $(FINAL_DEF)))

$(SUMS)/gds.sum: FORCE
	$(call sum,$(CELL_GDS),$(CELL_GDS) $(GDS_ALLOW_EMPTY))

$(KLAYOUT_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(SUMS)/klayout_lyt.sum
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(dir $(FINAL_DEF))

$(FINAL_GDS): $(FINAL_DB) $(KLAYOUT_LYT) $(SUMS)/gds.sum
	$(call run,$(LOGS)/6_gds.log,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' nice klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_LYT) -rd out_file=$(@:.gds=.tmp.gds) \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@mv -f $(@:.gds=.tmp.gds) $@

gds: $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
LAYOUT_PNG  ?= runs/layout.png
IMAGE_WIDTH ?= 480

# The committed picture is cut to 64 colours, which keeps it near 100 kB
$(LAYOUT_PNG): $(FINAL_DB) scripts/layout_image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(BUILD)/layout_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  nice openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1
	convert $(BUILD)/layout_full.png -colors 64 $@

layout-picture: $(LAYOUT_PNG)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The timing models are written from constraints without the ports' driving
# cell, since the top gives its own drivers
VIEWS     := $(BUILD)/views
VIEW_SDC  := $(VIEWS)/$(DESIGN)_views_$(FLOW_GRADE).sdc
VIEW_LIBS := $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
VIEW_LEF  := $(VIEWS)/$(DESIGN).lef

# The abstract and models are committed under views/, so their first line
# names the make target that wrote them
VIEW_HEADER := Generated by make views (flow/views.tcl) from the final layout. Do not edit.

export VIEWS

$(VIEWS)/$(DESIGN)_views_%.sdc: $(BUILD)/sdc/func_%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEW_SDC) flow/views.tcl $(BACKEND_LIB)
	$(call run,$(LOGS)/views_$*.log,env STAGE_IN=$(FINAL_DB) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$* \
	  VIEW_KIND=model $(PNR_CMD) flow/views.tcl)
	sed -i '1s|generated-by: .* \*/|$(VIEW_HEADER) */|' $@

$(VIEW_LEF): $(FINAL_DB) flow/views.tcl $(BACKEND_LIB) $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call run,$(LOGS)/views_abstract.log,env STAGE_IN=$(FINAL_DB) VIEW_SDC=$(FUNC_SDC) VIEW_CORNER=slow \
	  VIEW_KIND=abstract $(PNR_CMD) flow/views.tcl)
	sed -i '1s|generated-by: .*|$(VIEW_HEADER)|' $@

views: $(VIEW_LEF) $(VIEW_LIBS) $(FINAL_GDS) $(FINAL_REPORTS)

# Read-cycle window paths of both corners, committed under runs/
READ_CYCLE_TXT ?= runs/read_cycle_paths.txt

read-cycle-excerpt: $(FINAL_REPORTS) scripts/read_cycle_excerpt.py
	python3 scripts/read_cycle_excerpt.py --slow $(REPORTS)/6_final_slow.rpt --fast $(REPORTS)/6_final_fast.rpt \
	  --commit $$(git rev-parse --short HEAD) --out $(READ_CYCLE_TXT)

# Ten worst endpoints of each mode at each corner, by unit, committed under runs/
WORST_PATHS_TXT ?= runs/worst_paths.txt

worst-paths-excerpt: $(FINAL_REPORTS) $(SHIFT_REPORTS) scripts/worst_paths_excerpt.py
	python3 scripts/worst_paths_excerpt.py --reports $(REPORTS) --commit $$(git rev-parse --short HEAD) \
	  --out $(WORST_PATHS_TXT)

.PHONY: read-cycle-excerpt worst-paths-excerpt

# ------------------------------------------------------------------------------
# Project checks of the layout
# ------------------------------------------------------------------------------
# The specification's clock and threshold-voltage limits, which sign-off does
# not measure
CLOCK_MAX_INSERTION := 350
CLOCK_MAX_SKEW      := 80
CLOCK_FAR_MACRO     := *u_fused0.u_macro/clk
CLOCK_TOP_BANK      := *u_bank3.u_macro/clk
MAX_SLVT_PCT        := 25

export CLOCK_MAX_INSERTION CLOCK_MAX_SKEW CLOCK_FAR_MACRO CLOCK_TOP_BANK MAX_SLVT_PCT

CLOCK_REPORT = $(REPORTS)/clock_report_$(CLOCK_GRADE).txt
CELL_REPORT  := $(REPORTS)/cell_report.txt

.PHONY: clock-report cell-report test-clock-report test-cell-report backend-tests

# Arrivals on the slow corner's extracted parasitics, with a grade's constraints
CLOCK_GRADE ?= $(FLOW_GRADE)

clock-report: $(FINAL_DB) $(REPORTS)/6_final_slow.rpt scripts/clock_report.tcl $(BUILD)/sdc/func_$(CLOCK_GRADE).sdc
	env REPORT_DB=$(FINAL_DB) REPORT_SPEF=$(REPORTS)/6_final_slow.spef FUNC_SDC=$(BUILD)/sdc/func_$(CLOCK_GRADE).sdc \
	  $(PNR_CMD) scripts/clock_report.tcl \
	  > $(LOGS)/clock_report.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|clk_core|sinks|spare|latest|earliest|mean|skew|macro|clock_report)' $(LOGS)/clock_report.log > $(CLOCK_REPORT); \
	  cat $(CLOCK_REPORT); exit $$status

cell-report: $(FINAL_DB) scripts/cell_report.tcl
	env REPORT_DB=$(FINAL_DB) $(PNR_CMD) scripts/cell_report.tcl > $(LOGS)/cell_report.log 2>&1; status=$$?; \
	  sed -n '/^cells of/,$$p' $(LOGS)/cell_report.log > $(CELL_REPORT); cat $(CELL_REPORT); exit $$status

# Each check must fail on its deliberately bad database
BAD_CLOCK_DB := $(BUILD)/tests/bad_clock_tree.odb
BAD_CELLS_DB := $(BUILD)/tests/bad_cells.odb

test-clock-report: $(CTS_DB)
	@mkdir -p $(BUILD)/tests
	env STAGE_IN=$(CTS_DB) STAGE_OUT=$(BAD_CLOCK_DB) $(PNR_CMD) tests/cases/bad_clock_tree.tcl > $(BUILD)/tests/bad_clock_tree_make.log 2>&1
	@if env REPORT_DB=$(BAD_CLOCK_DB) REPORT_SPEF= $(PNR_CMD) scripts/clock_report.tcl > $(BUILD)/tests/bad_clock_tree.log 2>&1; then \
	  echo "clock_report passed a bad clock tree"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/bad_clock_tree.log
	@echo "clock_report fails the bad clock tree, as it must"

test-cell-report: $(CTS_DB)
	@mkdir -p $(BUILD)/tests
	env STAGE_IN=$(CTS_DB) STAGE_OUT=$(BAD_CELLS_DB) $(PNR_CMD) tests/cases/bad_cells.tcl > $(BUILD)/tests/bad_cells_make.log 2>&1
	@if env REPORT_DB=$(BAD_CELLS_DB) $(PNR_CMD) scripts/cell_report.tcl > $(BUILD)/tests/bad_cells.log 2>&1; then \
	  echo "cell_report passed bad cells"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/bad_cells.log
	@echo "cell_report fails the bad cells, as it must"

backend-tests: test-clock-report test-cell-report

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# make signoff builds the layout, its views and the ECO trial on it, signs the
# base's GDS off under each grade's configuration and the trial's GDS under
# each grade's ECO configuration, runs side by side at SIGNOFF_JOBS threads
# each, and then runs the project's own checks of what sign-off does not
# measure. Every step runs, even after a failure, and
# prints one line. Set SIGNOFF_RECORD=1 to write the runs' figures to
# runs/signoff.csv and copy the layout's excerpts to runs/, and
# SIGNOFF_RELEASE=1 to apply the release bars.
SIGNOFF_NAMES   := $(DESIGN) $(DESIGN)_1250 $(DESIGN)_eco_trial $(DESIGN)_1250_eco_trial
SIGNOFF_OUT     := build/signoff/$(DESIGN)
SIGNOFF_LOGS    := build/signoff/logs
SIGNOFF_RUNS    := 1125 1250 eco-1125 eco-1250
SIGNOFF_JOBS    ?= 3
SIGNOFF_STEPS   := layout router eco-trial runs equivalence clock-1125 clock-1250 cells spares scan scan-eco reset views-1125 views-1250 records
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
run_name         = $(DESIGN)$(if $(findstring 1250,$(1)),_1250)$(if $(findstring eco,$(1)),_eco_trial)
grade_config     = signoff/$(call run_name,$(1)).toml
grade_out        = build/signoff/$(call run_name,$(1))

# The layout's excerpts go under the build, and into runs/ only for a record
RECORDS         := build/records
RECORD_FILES    := layout.png read_cycle_paths.txt worst_paths.txt eco.txt spares.txt spares.png eco_trial.txt

signoff-step-layout:
	$(MAKE) --no-print-directory gds views layout-picture read-cycle-excerpt worst-paths-excerpt eco-excerpt \
	  LAYOUT_PNG=$(RECORDS)/layout.png READ_CYCLE_TXT=$(RECORDS)/read_cycle_paths.txt \
	  WORST_PATHS_TXT=$(RECORDS)/worst_paths.txt ECO_TXT=$(RECORDS)/eco.txt
signoff-step-eco-trial:
	$(MAKE) --no-print-directory eco-trial-designs eco-trial eco-trial-gds eco-trial-excerpt test-eco-repeat test-scan-splice \
	  ECO_TRIAL_TXT=$(RECORDS)/eco_trial.txt
signoff-step-run-%:
	$(SIGNOFF_EXE) run $(call grade_config,$*) --out $(call grade_out,$*) -j $(SIGNOFF_JOBS) \
	  $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)

# The runs go SIGNOFF_PARALLEL at a time, and never more than three. On the
# 47 GB build machine three whole runs side by side fit (run r12), while a
# fourth beside them was stopped by the kernel for lack of memory twice, the
# second time with the runs started ten minutes apart; a larger value
# therefore stops make before any run starts. Runs of a group start
# SIGNOFF_STAGGER seconds apart, so that their largest checks do not meet.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_STAGGER  ?= 600
SIGNOFF_MAX_PARALLEL := 3

signoff-step-runs:
	@mkdir -p $(SIGNOFF_LOGS)
	@if ! [ "$(SIGNOFF_PARALLEL)" -ge 1 -a "$(SIGNOFF_PARALLEL)" -le $(SIGNOFF_MAX_PARALLEL) ] 2>/dev/null; then \
	  echo "signoff: SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL); 1 to $(SIGNOFF_MAX_PARALLEL) whole runs fit in memory side by side"; exit 1; \
	fi
	@failed=0; set -- $(SIGNOFF_RUNS); \
	while [ $$# -gt 0 ]; do \
	  group=""; pids=""; count=0; \
	  while [ $$# -gt 0 ] && [ $$count -lt $(SIGNOFF_PARALLEL) ]; do \
	    $(MAKE) --no-print-directory signoff-step-run-$$1 > $(SIGNOFF_LOGS)/run-$$1.log 2>&1 & \
	    group="$$group $$1"; pids="$$pids $$!"; count=$$((count + 1)); shift; \
	    if [ $$# -gt 0 ] && [ $$count -lt $(SIGNOFF_PARALLEL) ]; then sleep $(SIGNOFF_STAGGER); fi; \
	  done; \
	  for run in $$group; do \
	    pids=$${pids# }; pid=$${pids%% *}; pids=$${pids#$$pid}; \
	    if wait $$pid; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "run-$$run: $$result ($$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/run-$$run.log | tail -n 1 | cut -c1-80))"; \
	  done; \
	done; \
	test $$failed -eq 0
signoff-step-router:
	$(MAKE) --no-print-directory check-router-markers
signoff-step-equivalence:
	$(MAKE) --no-print-directory equivalence-final
signoff-step-clock-%:
	$(MAKE) --no-print-directory clock-report CLOCK_GRADE=$*
signoff-step-cells:
	$(MAKE) --no-print-directory cell-report
signoff-step-spares:
	$(MAKE) --no-print-directory spare-report spare-picture SPARE_DB=$(FINAL_DB) \
	  SPARE_TXT=$(RECORDS)/spares.txt SPARE_PNG=$(RECORDS)/spares.png
signoff-step-scan:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(BUILD)/6_final.v SCAN_BUILD=build/scan_final
signoff-step-scan-eco:
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_BUILD=build/scan_eco_trial
signoff-step-reset:
	$(MAKE) --no-print-directory reset-check
signoff-step-views-%:
	$(MAKE) --no-print-directory check-views VIEW_GRADE=$*
signoff-step-records:
	@if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  for file in $(RECORD_FILES); do cp $(RECORDS)/$$file runs/$$file || exit 1; done; \
	  echo "copied $(RECORD_FILES) to runs/"; \
	else \
	  echo "not a recorded run: the excerpts stay in $(RECORDS)"; \
	fi

.PHONY: signoff signoff-step-layout signoff-step-router signoff-step-eco-trial signoff-step-runs signoff-step-equivalence signoff-step-cells signoff-step-spares \
        signoff-step-scan signoff-step-scan-eco signoff-step-reset signoff-step-records

# The sign-off command records figures only in a run of its own, and a
# release run compares them with the record, so the two flags never go
# together: record first, commit runs/, then run the release
signoff:
	@if [ -n "$(SIGNOFF_RECORD)" ] && [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE go in separate runs (record, commit runs/, then release)"; exit 1; \
	fi
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-step-$$step > $$log 2>&1; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -n 15 $$log | sed 's/^/    /'; \
	  fi; \
	  last=$$(grep -v '^make' $$log | grep -v '^\s*$$' | tail -n 1 | cut -c1-100); \
	  echo "signoff $$step: $$result in $$(( $$(date +%s) - start )) s ($$last), log in $$log"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------
# The sign-off deck runs on a sample of windows, and its routing check did
# not count the router's 165 minimum-step markers of run r11, which were
# real. Any marker that the route or the ECO leaves fails here.
ROUTER_DRC_REPORTS := $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_2_eco_drc.rpt

check-router-markers:
	python3 scripts/router_markers.py $(ROUTER_DRC_REPORTS)

test-router-markers:
	@mkdir -p build/tests
	@printf 'violation type: Min Step\n\tsrcs: net:VDD\n\tbbox = (183.4100, 107.8380) - (183.4380, 107.8380) on Layer M8\n' \
	  > build/tests/router_marker.rpt
	@if python3 scripts/router_markers.py build/tests/router_marker.rpt > build/tests/router_marker.log 2>&1; then \
	  echo "check-router-markers passed a report with a marker"; exit 1; \
	fi
	@grep '^FAIL' build/tests/router_marker.log
	@echo "check-router-markers fails the report with a marker, as it must"

.PHONY: check-router-markers test-router-markers

# ------------------------------------------------------------------------------
# DRC draws
# ------------------------------------------------------------------------------
# The deck runs on a sample of the die's windows, and each seed draws others.
# make -j3 drc-draws runs three draws side by side, each with its own folder.
DRC_SEEDS      ?= 1 2 3 4 5 6 7 8 9 10
PYTHON_EXE     ?= python3
DRC_THREADS    ?= 4
DRC_DRAWS_TXT  ?= runs/drc_draws.txt
DRC_DRAW_DIRS  := $(foreach seed,$(DRC_SEEDS),build/signoff/drc_$(seed))

build/signoff/drc_%/report.json: $(FINAL_GDS)
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(@D) -j $(DRC_THREADS) > $(@D).log 2>&1 || \
	  { tail -n 5 $(@D).log; exit 1; }

# The content section reads the DEF that was streamed to the drawn GDS. The
# router's markers come from the ECO route where it ran, else from the route.
DRC_LEF_ARGS   := $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS))
DRC_MARKERS    ?= $(firstword $(wildcard $(REPORTS)/5_2_eco_drc.rpt) $(REPORTS)/5_route_drc.rpt)

drc-draws: $(addsuffix /report.json,$(DRC_DRAW_DIRS))
	$(PYTHON_EXE) scripts/drc_draws.py --commit $$(git rev-parse --short HEAD) --out $(DRC_DRAWS_TXT) \
	  --def $(FINAL_DEF) $(DRC_LEF_ARGS) --markers $(DRC_MARKERS) --jobs $(DRC_THREADS) \
	  $(foreach seed,$(DRC_SEEDS),$(seed)=build/signoff/drc_$(seed))

.PHONY: drc-draws

# ------------------------------------------------------------------------------
# The excerpt scripts must fail on a broken report
# ------------------------------------------------------------------------------
EXCERPT_TESTS := $(BUILD)/tests/excerpts

test-excerpts: $(FINAL_REPORTS) $(SHIFT_REPORTS)
	@mkdir -p $(EXCERPT_TESTS)
	@cp $(FINAL_REPORTS) $(SHIFT_REPORTS) $(EXCERPT_TESTS)/
	@sed -i 's/^setup /setup x/' $(EXCERPT_TESTS)/6_final_slow.rpt
	@if python3 scripts/worst_paths_excerpt.py --reports $(EXCERPT_TESTS) --commit test \
	    --out $(EXCERPT_TESTS)/worst.txt > $(EXCERPT_TESTS)/worst.log 2>&1; then \
	  echo "worst_paths_excerpt passed a broken report"; exit 1; \
	fi
	@cat $(EXCERPT_TESTS)/worst.log
	@sed -i '/=== SRAM pin paths/,$$d' $(EXCERPT_TESTS)/6_final_fast.rpt
	@if python3 scripts/read_cycle_excerpt.py --slow $(REPORTS)/6_final_slow.rpt --fast $(EXCERPT_TESTS)/6_final_fast.rpt \
	    --commit test --out $(EXCERPT_TESTS)/read.txt > $(EXCERPT_TESTS)/read.log 2>&1; then \
	  echo "read_cycle_excerpt passed a report without its SRAM section"; exit 1; \
	fi
	@cat $(EXCERPT_TESTS)/read.log
	@echo "the excerpt scripts fail the broken reports, as they must"

.PHONY: test-excerpts

# The draw count must fail on a draw whose window files do not match its report
test-drc-draws: build/signoff/drc_$(firstword $(DRC_SEEDS))/report.json
	@rm -rf $(EXCERPT_TESTS)/drc_draw && mkdir -p $(EXCERPT_TESTS)
	@cp -r build/signoff/drc_$(firstword $(DRC_SEEDS)) $(EXCERPT_TESTS)/drc_draw
	@rm -f $(EXCERPT_TESTS)/drc_draw/drc/window0.gds
	@if $(PYTHON_EXE) scripts/drc_draws.py --commit test --out $(EXCERPT_TESTS)/drc.txt \
	    --def $(FINAL_DEF) $(DRC_LEF_ARGS) 1=$(EXCERPT_TESTS)/drc_draw > $(EXCERPT_TESTS)/drc.log 2>&1; then \
	  echo "drc_draws passed a draw with a window missing"; exit 1; \
	fi
	@cat $(EXCERPT_TESTS)/drc.log
	@grep -q "window files, the report says" $(EXCERPT_TESTS)/drc.log || \
	  { echo "drc_draws failed for another reason than the missing window"; exit 1; }
	@echo "drc_draws fails the draw with a window missing, as it must"

# The content section must fail on a DEF with an unread line, and on a missing
# one. The layout is read before the draws, so the draw folder is not opened.
DRC_LAYOUT_TESTS := $(EXCERPT_TESTS)/drc_layout

test-drc-layout: $(FINAL_DEF)
	@rm -rf $(DRC_LAYOUT_TESTS) && mkdir -p $(DRC_LAYOUT_TESTS)
	@awk '/^COMPONENTS/ {inside = 1} inside && /^ *- / {sub(/\+ (PLACED|FIXED)/, "+ PLASED"); inside = 0} 1' \
	  $(FINAL_DEF) > $(DRC_LAYOUT_TESTS)/broken.def
	@if $(PYTHON_EXE) scripts/drc_draws.py --commit test --out $(DRC_LAYOUT_TESTS)/broken.txt \
	    --def $(DRC_LAYOUT_TESTS)/broken.def $(DRC_LEF_ARGS) 1=build/signoff/drc_$(firstword $(DRC_SEEDS)) \
	    > $(DRC_LAYOUT_TESTS)/broken.log 2>&1; then \
	  echo "drc_draws passed a DEF with an unread component line"; exit 1; \
	fi
	@cat $(DRC_LAYOUT_TESTS)/broken.log
	@grep -q "unread line .* PLASED" $(DRC_LAYOUT_TESTS)/broken.log || \
	  { echo "drc_draws failed for another reason than the broken DEF line"; exit 1; }
	@if $(PYTHON_EXE) scripts/drc_draws.py --commit test --out $(DRC_LAYOUT_TESTS)/missing.txt \
	    --def $(DRC_LAYOUT_TESTS)/missing.def $(DRC_LEF_ARGS) 1=build/signoff/drc_$(firstword $(DRC_SEEDS)) \
	    > $(DRC_LAYOUT_TESTS)/missing.log 2>&1; then \
	  echo "drc_draws passed a missing DEF"; exit 1; \
	fi
	@cat $(DRC_LAYOUT_TESTS)/missing.log
	@grep -q "cannot read .*missing.def" $(DRC_LAYOUT_TESTS)/missing.log || \
	  { echo "drc_draws failed for another reason than the missing DEF"; exit 1; }
	@echo "drc_draws fails the broken and the missing DEF, as it must"

# The marker section must fail on a router report with an unread line. The
# markers are read before the draws, so the draw folder is not opened.
test-drc-markers: $(FINAL_DEF) $(DRC_MARKERS)
	@rm -rf $(DRC_LAYOUT_TESTS) && mkdir -p $(DRC_LAYOUT_TESTS)
	@{ cat $(DRC_MARKERS); printf 'violation type: Min Step\n\tsrcs: net:VDD\n\tbbox = (1.0, 2.0) - (1.5, 2.0) on Level M8\n'; } \
	  > $(DRC_LAYOUT_TESTS)/broken_drc.rpt
	@if $(PYTHON_EXE) scripts/drc_draws.py --commit test --out $(DRC_LAYOUT_TESTS)/markers.txt \
	    --def $(FINAL_DEF) $(DRC_LEF_ARGS) --markers $(DRC_LAYOUT_TESTS)/broken_drc.rpt \
	    1=build/signoff/drc_$(firstword $(DRC_SEEDS)) > $(DRC_LAYOUT_TESTS)/markers.log 2>&1; then \
	  echo "drc_draws passed a router report with an unread marker"; exit 1; \
	fi
	@cat $(DRC_LAYOUT_TESTS)/markers.log
	@grep -q "unread marker at line .* on Level M8" $(DRC_LAYOUT_TESTS)/markers.log || \
	  { echo "drc_draws failed for another reason than the broken marker"; exit 1; }
	@echo "drc_draws fails the router report with an unread marker, as it must"

.PHONY: test-drc-draws test-drc-layout test-drc-markers

# ==============================================================================
# views.mk : hand-off views of the final layout
# ==============================================================================
# Included at the end of the Makefile, after backend.mk.

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
HANDOFF_GDS    := $(VIEWS)/$(DESIGN).gds
HANDOFF_DEF    := $(VIEWS)/$(DESIGN).def
HANDOFF_V      := $(VIEWS)/$(DESIGN).v
HANDOFF_SPEFS  := $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
HANDOFF_SDCS   := $(foreach grade,$(GRADES),$(VIEWS)/$(DESIGN)_func_$(grade).sdc $(VIEWS)/$(DESIGN)_shift_$(grade).sdc)
HANDOFF_VIEWS  := $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_V) $(VIEW_LEF) $(VIEW_LIBS) $(HANDOFF_SPEFS) \
                  $(HANDOFF_SDCS) $(VIEW_SDC)

.PHONY: handoff-views

# The models read the parasitics that the final reports extract
$(VIEWS)/$(DESIGN)_slow.lib: $(REPORTS)/6_final_slow.rpt
$(VIEWS)/$(DESIGN)_fast.lib: $(REPORTS)/6_final_fast.rpt

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DEF): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DEF) $@

# The final netlist, with its scan chains, fill and taps
$(HANDOFF_V): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN)_%.spef: $(REPORTS)/6_final_%.rpt
	@mkdir -p $(@D)
	cp $(REPORTS)/6_final_$*.spef $@

# Each grade's constraints of each mode, named MODE_GRADE
$(HANDOFF_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/sdc/%.sdc $(FINAL_DB) flow/views.tcl $(BACKEND_LIB)
	@mkdir -p $(@D)
	$(call run,$(LOGS)/views_$*_sdc.log,env STAGE_IN=$(FINAL_DB) VIEW_SDC=$< VIEW_CORNER=slow VIEW_MODE=$* \
	  VIEW_KIND=constraints $(PNR_CMD) flow/views.tcl)

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

views: handoff-views

# ------------------------------------------------------------------------------
# Check of the views against the layout
# ------------------------------------------------------------------------------
# Each model against the flat timing of its corner, read with the same
# libraries, SPEF and constraints, and the abstract against the DEF
# The models serve both grades, so each grade's constraints are checked
VIEW_GRADE      ?= $(FLOW_GRADE)
VIEW_CHECK_SDC  := $(VIEWS)/$(DESIGN)_views_$(VIEW_GRADE).sdc
VIEWS_CHECK     := $(BUILD)/views_check_$(VIEW_GRADE)
PORT_TIMINGS    := $(VIEWS_CHECK)/port_timing_slow.tsv $(VIEWS_CHECK)/port_timing_fast.tsv
CHECK_VIEWS     := scripts/check_views.py
CHECK_VIEWS_RPT := $(REPORTS)/check_views_$(VIEW_GRADE).txt

.PHONY: check-views test-check-views

$(VIEWS_CHECK)/port_timing_%.tsv: $(FINAL_DB) $(REPORTS)/6_final_%.rpt $(VIEW_CHECK_SDC) scripts/port_timing.tcl $(BACKEND_LIB)
	@mkdir -p $(@D)
	$(call run,$(LOGS)/port_timing_$*_$(VIEW_GRADE).log,env STAGE_IN=$(FINAL_DB) VIEW_SDC=$(VIEW_CHECK_SDC) VIEW_CORNER=$* \
	  PORT_SPEF=$(REPORTS)/6_final_$*.spef PORT_TIMING=$@ $(PNR_CMD) scripts/port_timing.tcl)

# $(call check_views,SLOW_LIB,FAST_LIB,LEF) runs the check on these views
check_views = python3 $(CHECK_VIEWS) --sdc $(VIEW_CHECK_SDC) \
  --model slow $(1) $(VIEWS_CHECK)/port_timing_slow.tsv --model fast $(2) $(VIEWS_CHECK)/port_timing_fast.tsv \
  --lef $(3) --def $(HANDOFF_DEF) --kit-lef $(LEFS)

check-views: $(HANDOFF_VIEWS) $(PORT_TIMINGS) $(CHECK_VIEWS)
	@$(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_LEF)) > $(CHECK_VIEWS_RPT); \
	  status=$$?; cat $(CHECK_VIEWS_RPT); exit $$status

# The check must fail on a model with one arc changed, a model with one hold
# arc 2 ps short, a model with a combinational arc of rst_core_n 3 ps long, an
# abstract with one pin moved, a model with a line that is no Liberty, and the
# slow model given as the fast one, and name each fault
BAD_VIEWS := $(BUILD)/tests/views

test-check-views: $(HANDOFF_VIEWS) $(PORT_TIMINGS) $(CHECK_VIEWS) tests/cases/bad_views.py
	@mkdir -p $(BAD_VIEWS)
	@arc=$$(python3 tests/cases/bad_views.py arc $(VIEWS)/$(DESIGN)_fast.lib $(BAD_VIEWS)/arc_fast.lib) || exit 1; \
	if $(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(BAD_VIEWS)/arc_fast.lib,$(VIEW_LEF)) > $(BAD_VIEWS)/arc.log; then \
	  echo "check_views passed a model with one arc changed"; exit 1; \
	fi; \
	grep -F "FAIL fast: $$arc model" $(BAD_VIEWS)/arc.log || { echo "check_views missed the changed arc $$arc"; exit 1; }
	@arc=$$(python3 tests/cases/bad_views.py hold $(VIEWS)/$(DESIGN)_slow.lib $(BAD_VIEWS)/hold_slow.lib) || exit 1; \
	if $(call check_views,$(BAD_VIEWS)/hold_slow.lib,$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_LEF)) > $(BAD_VIEWS)/hold.log; then \
	  echo "check_views passed a model with one hold arc 2 ps short"; exit 1; \
	fi; \
	grep -F "FAIL slow: $$arc model" $(BAD_VIEWS)/hold.log || { echo "check_views missed the short hold arc $$arc"; exit 1; }
	@arc=$$(python3 tests/cases/bad_views.py through $(VIEWS)/$(DESIGN)_fast.lib $(BAD_VIEWS)/through_fast.lib) || exit 1; \
	if $(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(BAD_VIEWS)/through_fast.lib,$(VIEW_LEF)) > $(BAD_VIEWS)/through.log; then \
	  echo "check_views passed a model with one combinational arc 3 ps long"; exit 1; \
	fi; \
	grep -F "FAIL fast: $$arc model" $(BAD_VIEWS)/through.log || { echo "check_views missed the long combinational arc $$arc"; exit 1; }
	@pin=$$(python3 tests/cases/bad_views.py pin $(VIEW_LEF) $(BAD_VIEWS)/pin.lef) || exit 1; \
	if $(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(VIEWS)/$(DESIGN)_fast.lib,$(BAD_VIEWS)/pin.lef) > $(BAD_VIEWS)/pin.log; then \
	  echo "check_views passed an abstract with one pin moved"; exit 1; \
	fi; \
	grep -F "FAIL pin $$pin: shapes differ" $(BAD_VIEWS)/pin.log || { echo "check_views missed the moved pin $$pin"; exit 1; }
	@python3 tests/cases/bad_views.py line $(VIEWS)/$(DESIGN)_slow.lib $(BAD_VIEWS)/line_slow.lib > /dev/null || exit 1; \
	if $(call check_views,$(BAD_VIEWS)/line_slow.lib,$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_LEF)) > $(BAD_VIEWS)/line.log; then \
	  echo "check_views passed a model with a stray line"; exit 1; \
	fi; \
	grep -F "line_slow.lib" $(BAD_VIEWS)/line.log | grep -F "unparsed" || { echo "check_views missed the stray line"; exit 1; }
	@if $(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(VIEWS)/$(DESIGN)_slow.lib,$(VIEW_LEF)) > $(BAD_VIEWS)/swap.log; then \
	  echo "check_views passed the slow model as the fast one"; exit 1; \
	fi; \
	grep -c "^FAIL fast: late" $(BAD_VIEWS)/swap.log | sed 's/^/slow model as the fast one: late clock-to-output and combinational failures /'; \
	grep -F "share nominal conditions" $(BAD_VIEWS)/swap.log || { echo "check_views missed the corner swap"; exit 1; }
	@echo "check_views fails each bad view, as it must"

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
HANDOFF_SDCS   := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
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

$(HANDOFF_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc $(FINAL_DB) flow/views.tcl $(BACKEND_LIB)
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
VIEWS_CHECK     := $(BUILD)/views_check
PORT_TIMINGS    := $(VIEWS_CHECK)/port_timing_slow.tsv $(VIEWS_CHECK)/port_timing_fast.tsv
CHECK_VIEWS     := scripts/check_views.py
CHECK_VIEWS_RPT := $(REPORTS)/check_views.txt

.PHONY: check-views

$(VIEWS_CHECK)/port_timing_%.tsv: $(FINAL_DB) $(REPORTS)/6_final_%.rpt $(VIEW_SDC) scripts/port_timing.tcl $(BACKEND_LIB)
	@mkdir -p $(@D)
	$(call run,$(LOGS)/port_timing_$*.log,env STAGE_IN=$(FINAL_DB) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$* \
	  PORT_SPEF=$(REPORTS)/6_final_$*.spef PORT_TIMING=$@ $(PNR_CMD) scripts/port_timing.tcl)

# $(call check_views,SLOW_LIB,FAST_LIB,LEF) runs the check on these views
check_views = python3 $(CHECK_VIEWS) --sdc $(VIEW_SDC) \
  --model slow $(1) $(VIEWS_CHECK)/port_timing_slow.tsv --model fast $(2) $(VIEWS_CHECK)/port_timing_fast.tsv \
  --lef $(3) --def $(HANDOFF_DEF) --kit-lef $(LEFS)

check-views: $(HANDOFF_VIEWS) $(PORT_TIMINGS) $(CHECK_VIEWS)
	@$(call check_views,$(VIEWS)/$(DESIGN)_slow.lib,$(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_LEF)) > $(CHECK_VIEWS_RPT); \
	  status=$$?; cat $(CHECK_VIEWS_RPT); exit $$status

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

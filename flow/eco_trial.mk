# ==============================================================================
# eco_trial.mk : metal-only ECO trial on the final layout
# ==============================================================================

ECO_BUILD ?= build/eco_trial

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
ECO_SRC          := $(ECO_BUILD)/src
ECO_DESIGN       := $(ECO_BUILD)/design.json
ECO_NETLIST      := $(ECO_BUILD)/1_synth_spares.v
ECO_SYNTH        := $(ECO_BUILD)/1_synth.v
ECO_LOGS         := $(ECO_BUILD)/logs
ECO_PATCHES      := eco/trial_rtl.patch $(wildcard eco/trial_tb.patch)

.PHONY: eco-source eco-synth eco-synth-full eco-check-registers eco-patch eco-check eco-equivalence test-eco-patch test-eco-repeat

# The rules of the logic side stay out of the second make as well, whose
# BUILD names the trial's folder
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# The copy is made afresh, so that a patch never meets a half-patched file
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/*)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb design.json $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open("design.json")); bench = design["bench"]; \
	  moved = lambda paths: [src + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  bench["files"] = moved(bench["files"]); bench["inc"] = moved(bench["inc"]); \
	  bench["data"] = moved(bench["data"]); design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
	@echo "wrote $@"

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis onto the spare kinds
# ------------------------------------------------------------------------------
# Every cell but the islands' kinds is barred. The base's flop kinds stay,
# because each has an SDFH twin in the islands, and so do the asynchronous
# flop of the reset synchronizer and the SRAM macros. ICGx1 stays in RVT as
# well, because synthesis refuses a barred clock gating cell. It has the
# function of the islands' LVT gate.
ECO_SPARE_CELLS  := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L \
                    ICGx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
ECO_KEPT_CELLS   := $(ECO_SPARE_CELLS) \
                    DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_R DFFHQNx2_ASAP7_75t_L \
                    DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_R
ECO_DONT_USE     := $(ECO_BUILD)/dont_use.txt

$(ECO_DONT_USE): flow/eco_trial.mk flow/settings.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_KEPT_CELLS) > $@.kept
	@zcat -f $(filter-out $(SRAM_LIBS),$(SYNTH_SLOW_LIBS)) \
	  | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' \
	  | grep -vxF -f $@.kept | sort -u > $@
	@rm -f $@.kept
	@echo "$$(wc -l < $@) cells barred in $@"

ECO_SYNTH_ENV = $(SYNTH_ENV) SYNTH_NETLIST=$@.tmp \
                SYNTH_STAGES=$(ECO_BUILD)/1_synth_spares_stages SYNTH_REPORTS=$(ECO_BUILD)/reports/1_synth_spares

$(ECO_NETLIST): $(ECO_DESIGN) $(ECO_DONT_USE) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(ECO_LOGS)
	@echo "running eco synthesis"
	@rtl="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"; \
	  env $(ECO_SYNTH_ENV) SYNTH_RTL="$$rtl" SYNTH_DONT_USE="$$(tr '\n' ' ' < $(ECO_DONT_USE))" $(SYNTH_CMD) \
	  > $(ECO_LOGS)/1_synth_spares.log 2>&1 || { tail -n 40 $(ECO_LOGS)/1_synth_spares.log; echo "eco synthesis failed, log in $(ECO_LOGS)/1_synth_spares.log"; exit 1; }
	@mv -f $@.tmp $@
	@echo "wrote $@"

eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Synthesis with the base's libraries
# ------------------------------------------------------------------------------
# The sign-off equivalence check compares the trial's final netlist with
# this one (files.synth of the trial's configurations): the patched RTL
# synthesized as the base is, so that the logic that the patch leaves alone
# keeps the base's structure. Against the netlist on spare kinds only, the
# check left 291 registers of the multipliers and fusion undecided in
# signoff 1.6d; against this one, none but spare flops.
ECO_SYNTH_FULL_ENV = $(SYNTH_ENV) SYNTH_NETLIST=$@.tmp \
                     SYNTH_STAGES=$(ECO_BUILD)/1_synth_stages SYNTH_REPORTS=$(ECO_BUILD)/reports/1_synth

$(ECO_SYNTH): $(ECO_DESIGN) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(ECO_LOGS)
	@echo "running synthesis of the patched RTL with the base's libraries"
	@rtl="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"; \
	  env $(ECO_SYNTH_FULL_ENV) SYNTH_RTL="$$rtl" $(SYNTH_CMD) \
	  > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -n 40 $(ECO_LOGS)/1_synth.log; echo "synthesis failed, log in $(ECO_LOGS)/1_synth.log"; exit 1; }
	@mv -f $@.tmp $@
	@echo "wrote $@"

eco-synth-full: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
# Base layout with spare islands, and its synthesis netlist
ECO_BASE_DIR     ?= build/flow
ECO_BASE_SYNTH   ?= $(ECO_BASE_DIR)/1_synth.v
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/6_final.v
ECO_BASE_DEF     ?= $(ECO_BASE_DIR)/6_final.def
ECO_EDITS        ?= $(ECO_BUILD)/eco_edits.tsv
ECO_PATCH_REPORT := $(ECO_BUILD)/eco_patch.rpt
ECO_REGISTERS    := $(ECO_BUILD)/eco_registers.tsv
ECO_EDITED       := $(ECO_BUILD)/eco_netlist.v
ECO_REACH        ?= 35
ECO_SCRIPT       := scripts/eco_patch.py
ECO_SCRIPT_FILES := $(ECO_SCRIPT) $(wildcard scripts/eco/*.py)
ECO_BLOCKERS     := $(ECO_BUILD)/spare_blockers.tsv
ECO_PATCH         = python3 $(ECO_SCRIPT) patch --lib $(SLOW_LIBS) --def $(ECO_BASE_DEF) --blockers $(ECO_BLOCKERS) \
                    --reach $(ECO_REACH)
ECO_PATCH_CHECK   = python3 $(ECO_SCRIPT) check --lib $(SLOW_LIBS) --base $(ECO_BASE_NETLIST) --edits $(ECO_EDITS) \
                    --registers $(ECO_REGISTERS)

# Registers of the patched netlist against the base's synthesis and layout
eco-check-registers: $(ECO_NETLIST)
	python3 $(ECO_SCRIPT) registers --lib $(SLOW_LIBS) --patched $(ECO_NETLIST) --base $(ECO_BASE_SYNTH) $(ECO_BASE_NETLIST)

# Routed nets over the spares' pins, so that the mapping takes spares that
# reroute the fewest nets
ECO_BASE_DB      ?= $(ECO_BASE_DIR)/6_final.odb

$(ECO_BLOCKERS): $(ECO_BASE_DB) flow/eco_blockers.tcl $(FLOW_LIB)
	@mkdir -p $(ECO_LOGS)
	$(call run,$(ECO_LOGS)/eco_blockers.log,env STAGE_IN=$(ECO_BASE_DB) BLOCKERS_OUT=$@ $(PNR_CMD) flow/eco_blockers.tcl)

$(ECO_EDITS): $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_BLOCKERS) $(ECO_SCRIPT_FILES)
	$(ECO_PATCH) --base $(ECO_BASE_NETLIST) --patched $(ECO_NETLIST) --edits $@.tmp --report $(ECO_PATCH_REPORT) \
	  --registers $(ECO_REGISTERS) --netlist $(ECO_EDITED)
	@mv -f $@.tmp $@

eco-patch: $(ECO_EDITS)

# The edit list on the base against the patched netlist, on its own
eco-check: $(ECO_EDITS)
	$(ECO_PATCH_CHECK) --patched $(ECO_NETLIST)

# The base netlist with the edits against the patched RTL, proved by the
# equivalence step with the patched synthesis' stages as hints
eco-equivalence: $(ECO_EDITS)
	$(EQUIV_CMD) $(DESIGN) $(ECO_EDITED) $(ECO_BUILD)/equivalence \
	  "$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))" \
	  "$(SLOW_LIBS)" $(EQUIV_WALL_S)

# The edit list must not pass against a patched netlist with one gate
# changed, and the mapping must stop when the NAND2 spares are taken away.
# Each run's log must hold the reason.
ECO_PATCH_TEST   := $(ECO_BUILD)/tests

test-eco-patch: $(ECO_EDITS)
	@mkdir -p $(ECO_PATCH_TEST)
	@sed '0,/\bNAND2x1_ASAP7_75t_L\b/s//NOR2x1_ASAP7_75t_L/' $(ECO_NETLIST) > $(ECO_PATCH_TEST)/one_gate_changed.v
	@if cmp -s $(ECO_NETLIST) $(ECO_PATCH_TEST)/one_gate_changed.v; then echo "no NAND2 to change in $(ECO_NETLIST)"; exit 1; fi
	@if $(ECO_PATCH_CHECK) --patched $(ECO_PATCH_TEST)/one_gate_changed.v > $(ECO_PATCH_TEST)/one_gate_changed.log 2>&1; then \
	  echo "the edit list passed against a patched netlist with one gate changed"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_PATCH_TEST)/one_gate_changed.log | head -n 5
	@echo "the check fails the netlist with one gate changed, as it must"
	@sed 's/\bspare_\([0-9][0-9]\)_nand2_/taken_\1_nand2_/g' $(ECO_BASE_NETLIST) > $(ECO_PATCH_TEST)/no_nand2.v
	@if $(ECO_PATCH) --base $(ECO_PATCH_TEST)/no_nand2.v --patched $(ECO_NETLIST) --edits $(ECO_PATCH_TEST)/no_nand2.tsv \
	    --report $(ECO_PATCH_TEST)/no_nand2.rpt > $(ECO_PATCH_TEST)/no_nand2.log 2>&1; then \
	  echo "the mapping passed with no NAND2 spare"; exit 1; \
	fi
	@grep -q '^FAIL .*NAND2x1' $(ECO_PATCH_TEST)/no_nand2.log || { tail -n 5 $(ECO_PATCH_TEST)/no_nand2.log; echo "the mapping failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_PATCH_TEST)/no_nand2.log | head -n 3
	@echo "the mapping fails without NAND2 spares in reach, as it must"

# The mapping must give the same edits whatever Python's string hashing, so
# that the trial repeats: two runs under other hash seeds must write the
# edit list of the build. With the spares read in hash order, seeds 1 and 6
# took different spare flops of island 03 (spare_03_dff_0 and _2), so the
# check failed there; reading them sorted, both give the same edits.
ECO_REPEAT_SEEDS := 1 6

test-eco-repeat: $(ECO_EDITS)
	@mkdir -p $(ECO_PATCH_TEST)
	@for seed in $(ECO_REPEAT_SEEDS); do \
	  PYTHONHASHSEED=$$seed $(ECO_PATCH) --base $(ECO_BASE_NETLIST) --patched $(ECO_NETLIST) \
	    --edits $(ECO_PATCH_TEST)/repeat_$$seed.tsv --report $(ECO_PATCH_TEST)/repeat_$$seed.rpt \
	    > $(ECO_PATCH_TEST)/repeat_$$seed.log 2>&1 || { tail -n 5 $(ECO_PATCH_TEST)/repeat_$$seed.log; exit 1; }; \
	  cmp $(ECO_EDITS) $(ECO_PATCH_TEST)/repeat_$$seed.tsv || \
	    { echo "hash seed $$seed gave other edits than $(ECO_EDITS)"; exit 1; }; \
	done
	@echo "the mapping writes the same $$(wc -l < $(ECO_EDITS)) edits under hash seeds $(ECO_REPEAT_SEEDS)"

endif

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The edit list is applied to the base's final database. Cells, fill and
# their places stay as they are, and only the nets of the edits and the
# wires that block their pins are routed again.
ECO_BASE         ?= $(FINAL_DB)
ECO_EDITS        ?= $(ECO_BUILD)/eco_edits.tsv
ECO_SPLICED      := $(ECO_BUILD)/eco_edits_spliced.tsv
ECO_SPLICE_RPT   := $(ECO_BUILD)/reports/eco_splice.rpt
ECO_SPLICE_CANDIDATES ?= 8
ECO_TRIAL_DB     := $(ECO_BUILD)/6_final.odb
ECO_TRIAL_GDS    := $(ECO_BUILD)/6_final.gds
ECO_TRIAL_REPORT := $(ECO_BUILD)/reports/eco_trial.rpt

.PHONY: eco-splice eco-trial eco-trial-gds eco-trial-designs

# The GDS is made by a second make with BUILD set to the trial's folder, where
# the base's finish stage names the same database. The rules below stay out
# of that make.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

# A spare flop that the edits use leaves its chain's tail for the nearest
# functional link that holds shift hold, and a freed one goes back
ECO_SPLICE_SCRIPTS := flow/eco_splice.tcl flow/scan_splice.tcl flow/eco_edits.tcl

$(ECO_BUILD)/sums/eco_splice.sum: $(ECO_BASE) $(ECO_EDITS) $(FUNC_SDC) FORCE
	$(call sum,$(ECO_BASE) $(ECO_EDITS) $(ECO_SPLICE_SCRIPTS) $(FLOW_LIB) $(BACKEND_LIB) $(FUNC_SDC) flow/settings.mk,$(SLOW_LIBS) \
	  $(FAST_LIBS) $(ECO_HOLD_MARGIN) $(SCAN_TAIL_LINK) $(ECO_SPLICE_CANDIDATES))

$(ECO_SPLICED): $(ECO_BUILD)/sums/eco_splice.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call run,$(ECO_BUILD)/logs/eco_splice.log,env STAGE_IN=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) ECO_SPLICED_EDITS=$@ \
	  SPLICE_REPORT=$(ECO_SPLICE_RPT) SPLICE_CANDIDATES=$(ECO_SPLICE_CANDIDATES) $(PNR_CMD) flow/eco_splice.tcl)

eco-splice: $(ECO_SPLICED)

$(ECO_BUILD)/sums/eco_trial.sum: $(ECO_BASE) $(ECO_SPLICED) $(FUNC_SDC) FORCE
	$(call sum,$(ECO_BASE) $(ECO_SPLICED) flow/eco_trial.tcl flow/eco_edits.tcl $(FLOW_LIB) $(BACKEND_LIB) $(FUNC_SDC) flow/settings.mk,$(SLOW_LIBS) \
	  $(LEFS) $(PNR_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_TRUNK_LAYERS) $(GRT_ADJUSTMENT))

$(ECO_TRIAL_DB): $(ECO_BUILD)/sums/eco_trial.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call run,$(ECO_BUILD)/logs/eco_trial.log,env STAGE_IN=$(ECO_BASE) STAGE_OUT=$@ ECO_EDITS=$(ECO_SPLICED) \
	  REPORTS=$(ECO_BUILD)/reports $(PNR_CMD) flow/eco_trial.tcl)

eco-trial: $(ECO_TRIAL_DB)
	@sed -n '/^Nets routed again/,/^ *total/p' $(ECO_TRIAL_REPORT)

# The shared GDS rule runs with the trial's database taken as made, and a GDS
# older than that database is removed first so that it is streamed again
eco-trial-gds: $(ECO_TRIAL_DB)
	@if [ $(ECO_TRIAL_GDS) -ot $(ECO_TRIAL_DB) ]; then rm -f $(ECO_TRIAL_GDS); fi
	$(MAKE) --no-print-directory gds BUILD=$(ECO_BUILD) -o $(ECO_TRIAL_DB)

# Design description of the 1.25 GHz grade, from the trial's own
$(ECO_BUILD)/design_1250.json: $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py --base $< --period-ns 0.8 --out $@

eco-trial-designs: $(ECO_DESIGN) $(ECO_BUILD)/design_1250.json $(ECO_SYNTH)

# The stage must stop on edit lists that it cannot apply, each with its
# reason. A case is name:line:reason, with commas for the line's tabs and
# percent signs for the reason's spaces.
ECO_TRIAL_TEST := $(ECO_BUILD)/tests/eco_trial
ECO_BAD_EDITS  := unknown_edit:swap,u_a,u_b:unknown%edit \
                  existing_net:net_create,VDD:exists%already \
                  missing_instance:connect,no_such_instance,A,VDD:no%instance

test-eco-trial: $(ECO_BASE)
	@mkdir -p $(ECO_TRIAL_TEST)
	@for case in $(ECO_BAD_EDITS); do \
	  name=$${case%%:*}; rest=$${case#*:}; reason=$$(echo "$${rest##*:}" | tr % ' '); \
	  echo "$${rest%:*}" | tr , '\t' > $(ECO_TRIAL_TEST)/$$name.tsv; \
	  if env STAGE_IN=$(ECO_BASE) STAGE_OUT=$(ECO_TRIAL_TEST)/$$name.odb ECO_EDITS=$(ECO_TRIAL_TEST)/$$name.tsv \
	      REPORTS=$(ECO_TRIAL_TEST) $(PNR_CMD) flow/eco_trial.tcl > $(ECO_TRIAL_TEST)/$$name.log 2>&1; then \
	    echo "the ECO stage applied the bad edit list $$name"; exit 1; \
	  fi; \
	  grep -m 1 "edit list line 1: .*$$reason" $(ECO_TRIAL_TEST)/$$name.log || \
	    { tail -n 5 $(ECO_TRIAL_TEST)/$$name.log; echo "the ECO stage stopped on $$name for another reason"; exit 1; }; \
	done
	@echo "the ECO stage stops on every bad edit list, as it must"

.PHONY: test-eco-trial

# A spare of chain 0's tail is put in use, spliced into the functional part
# and freed again. The chains are traced after the splice and after the
# return, and shifted in simulation. The copy freed but not yet returned
# must fail the trace, since its unknown state then feeds a functional flop.
SPLICE_TEST := $(ECO_BUILD)/tests/splice

test-scan-splice: $(ECO_BASE)
	@rm -rf $(SPLICE_TEST)
	@mkdir -p $(SPLICE_TEST)
	$(call run,$(SPLICE_TEST)/splice.log,env STAGE_IN=$(ECO_BASE) SPLICE_TEST_DIR=$(SPLICE_TEST) \
	  SPLICE_CANDIDATES=$(ECO_SPLICE_CANDIDATES) $(PNR_CMD) tests/cases/scan_splice.tcl)
	@cat $(SPLICE_TEST)/splice.rpt
	@for case in spliced returned; do \
	  python3 tests/scan/scan_chains.py $(SPLICE_TEST)/$$case.v --stitch-log $(LOGS)/3_2_scan_stitch.log \
	    --hex $(SPLICE_TEST)/$$case.hex --report $(SPLICE_TEST)/$$case.rpt > /dev/null || \
	    { grep FAIL $(SPLICE_TEST)/$$case.rpt | head -n 5; echo "the chains of the $$case copy do not trace"; exit 1; }; \
	  echo "the chains of the $$case copy trace: $$(tail -n 1 $(SPLICE_TEST)/$$case.rpt)"; \
	  $(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SPLICE_TEST)/$$case.v SCAN_BUILD=$(SPLICE_TEST)/scan_$$case | tail -n 1 || exit 1; \
	done
	@if python3 tests/scan/scan_chains.py $(SPLICE_TEST)/freed.v --hex $(SPLICE_TEST)/freed.hex \
	    --report $(SPLICE_TEST)/freed.rpt > /dev/null; then \
	  echo "the trace passed the freed spare left in the functional part"; exit 1; \
	fi
	@grep -m 1 '^FAIL unused spare .* reaches .*/SI$$' $(SPLICE_TEST)/freed.rpt
	@echo "the freed spare left in place fails the trace, as it must"

.PHONY: test-scan-splice

endif

# ------------------------------------------------------------------------------
# Excerpt for runs/
# ------------------------------------------------------------------------------
ECO_TRIAL_TXT ?= runs/eco_trial.txt

eco-trial-excerpt: $(ECO_TRIAL_DB) $(ECO_EDITS)
	@mkdir -p $(dir $(ECO_TRIAL_TXT))
	@{ echo "Generated by make eco-trial-excerpt from $(ECO_BUILD)/reports/eco_trial.rpt and $(ECO_BUILD)/eco_patch.rpt"; \
	  echo "of commit $$(git rev-parse --short HEAD). Do not edit. The trial is never part of a release."; \
	  echo "Slacks rest on the typical-only SRAM views, so they are estimates."; echo; \
	  cat $(ECO_BUILD)/reports/eco_trial.rpt; echo; cat $(ECO_BUILD)/eco_patch.rpt; } > $(ECO_TRIAL_TXT)
	@echo "wrote $(ECO_TRIAL_TXT)"

.PHONY: eco-trial-excerpt

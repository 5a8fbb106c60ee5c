# ==============================================================================
# analysis.mk : size, power, scan and clock-branch figures of a layout
# ==============================================================================
# Each figure comes from the layout in ANALYSIS_FLOW and the sign-off power
# runs in POWER_OUT and POWER_SLOW_OUT, and is written under runs/.

ANALYSIS_FLOW  ?= $(BUILD)
POWER_OUT      ?= build/signoff_power
POWER_SLOW_OUT ?= build/signoff_power_slow
ANALYSIS_WORK  ?= build/analysis
ANALYSIS_BAD   := $(ANALYSIS_WORK)/tests
ANALYSIS_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
ANALYSIS_COMMIT = $$(git rev-parse --short HEAD)

.PHONY: analysis test-analysis

# $(call expect_failure,NAME,COMMAND,MESSAGE) runs a script on a broken input,
# which must fail with its own message
define expect_failure
	@if $(2) > $(ANALYSIS_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed a broken input"; exit 1; \
	fi
	@grep -q '$(3)' $(ANALYSIS_BAD)/$(1).log || { tail -n 3 $(ANALYSIS_BAD)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): fails the broken input, as it must ($$(tail -n 1 $(ANALYSIS_BAD)/$(1).log | cut -c1-90))"
endef

# ------------------------------------------------------------------------------
# Setup endpoints that fail before the placement's timing repair
# ------------------------------------------------------------------------------
PLACED_PATHS_TXT ?= runs/placed_paths.txt

.PHONY: placed-paths test-placed-paths

placed-paths:
	python3 scripts/failing_paths.py --paths $(ANALYSIS_FLOW)/reports/3_place_failing.txt --units scripts/units.tsv \
	  --title "Commit $(ANALYSIS_COMMIT), $(ANALYSIS_FLOW): setup endpoints of the placed database that fail at the slow corner at $$(sed -n 's/^set ::core_period //p' $(call GRADE_SDC,$(FLOW_GRADE))) ps before timing repair, after buffering, with ideal clocks and estimated wires." \
	  --out $(PLACED_PATHS_TXT)

# A list with a met endpoint in it
test-placed-paths:
	@mkdir -p $(ANALYSIS_BAD)
	@{ cat $(ANALYSIS_FLOW)/reports/3_place_failing.txt; echo "setup     12.5 u_core.x/D <- u_core.y/CLK"; } > $(ANALYSIS_BAD)/failing.txt
	$(call expect_failure,failing_paths,python3 scripts/failing_paths.py --paths $(ANALYSIS_BAD)/failing.txt \
	  --title test --out $(ANALYSIS_BAD)/failing_out.txt,lists a met endpoint)

# ------------------------------------------------------------------------------
# Size by unit and level 3
# ------------------------------------------------------------------------------
SIZE_TXT ?= runs/size_breakdown.txt

.PHONY: size-breakdown test-size-breakdown

size-breakdown:
	python3 scripts/size_breakdown.py --netlist $(ANALYSIS_FLOW)/1_synth.v --lef $(ANALYSIS_LEFS) \
	  --units scripts/units.tsv --pieces scripts/level3_pieces.tsv --commit $(ANALYSIS_COMMIT) --out $(SIZE_TXT)

# A netlist with one line that is no Verilog statement
test-size-breakdown:
	@mkdir -p $(ANALYSIS_BAD)
	@sed '0,/^ *wire /s//  not a cell ;\n&/' $(ANALYSIS_FLOW)/1_synth.v > $(ANALYSIS_BAD)/bad_synth.v
	$(call expect_failure,test-size-breakdown,python3 scripts/size_breakdown.py --netlist $(ANALYSIS_BAD)/bad_synth.v \
	  --lef $(ANALYSIS_LEFS) --units scripts/units.tsv --pieces scripts/level3_pieces.tsv --commit test \
	  --out $(ANALYSIS_BAD)/size.txt,size_breakdown: .*bad_synth.v)

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# One grade at a time, each with its own slow-corner run
POWER_GRADE  ?= 1125
POWER_SUFFIX  = $(if $(filter 1125,$(POWER_GRADE)),,_$(POWER_GRADE))
POWER_TXT    ?= runs/power_breakdown$(POWER_SUFFIX).txt

.PHONY: power-slow power-breakdown test-power-breakdown

# Sign-off's power check at the slow corner, from a copy of the configuration
# outside the repository that only adds the corner
power-slow:
	@config=$$(mktemp -d)/$(DESIGN)$(POWER_SUFFIX)_slow.toml; \
	{ cat signoff/$(DESIGN)$(POWER_SUFFIX).toml; printf '\n[power]\ncorner = "SS"\n'; } > $$config; \
	$(SIGNOFF_EXE) run $$config --only power -D flow=$(ANALYSIS_FLOW) --out $(POWER_SLOW_OUT) -j $(THREADS); \
	status=$$?; rm -rf $$(dirname $$config); exit $$status

power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(ANALYSIS_FLOW)/6_final.v --lef $(ANALYSIS_LEFS) \
	  --units scripts/units.tsv --typical $(POWER_OUT) --slow $(POWER_SLOW_OUT) \
	  --macro-power signoff/$(DESIGN)$(POWER_SUFFIX).limits.toml --commit $(ANALYSIS_COMMIT) --out $(POWER_TXT)

# One row of the power table loses its total
test-power-breakdown:
	@rm -rf $(ANALYSIS_BAD)/power_out
	@mkdir -p $(ANALYSIS_BAD)/power_out/power $(ANALYSIS_BAD)/power_out/activity
	@cp $(POWER_OUT)/report.json $(ANALYSIS_BAD)/power_out/
	@ln -sf $(abspath $(POWER_OUT))/activity/activity.tcl $(ANALYSIS_BAD)/power_out/activity/
	@awk -F'\t' -v OFS='\t' 'NR == 100 { NF = 5 } { print }' $(POWER_OUT)/power/instances.tsv \
	  > $(ANALYSIS_BAD)/power_out/power/instances.tsv
	$(call expect_failure,test-power-breakdown,python3 scripts/power_breakdown.py --netlist $(ANALYSIS_FLOW)/6_final.v \
	  --lef $(ANALYSIS_LEFS) --units scripts/units.tsv --typical $(ANALYSIS_BAD)/power_out --slow $(POWER_SLOW_OUT) \
	  --macro-power signoff/$(DESIGN).limits.toml --commit test --out $(ANALYSIS_BAD)/power.txt,instances.tsv:100: 5 fields)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
SCAN_TXT ?= runs/scan_chains.txt

.PHONY: scan-report test-scan-report

scan-report:
	python3 scripts/scan_report.py --netlist $(ANALYSIS_FLOW)/6_final.v --lef $(ANALYSIS_LEFS) \
	  --def $(ANALYSIS_FLOW)/6_final.def \
	  --units scripts/units.tsv --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) \
	  --shift-reports $(ANALYSIS_FLOW)/reports/6_shift_slow.rpt $(ANALYSIS_FLOW)/reports/6_shift_fast.rpt \
	  --commit $(ANALYSIS_COMMIT) --out $(SCAN_TXT)

# The shift report loses its worst-endpoint section
test-scan-report:
	@mkdir -p $(ANALYSIS_BAD)
	@sed '/^=== Worst endpoints/,$$d' $(ANALYSIS_FLOW)/reports/6_shift_slow.rpt > $(ANALYSIS_BAD)/6_shift_slow.rpt
	$(call expect_failure,test-scan-report,python3 scripts/scan_report.py --netlist $(ANALYSIS_FLOW)/6_final.v \
	  --lef $(ANALYSIS_LEFS) --def $(ANALYSIS_FLOW)/6_final.def --units scripts/units.tsv --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) \
	  --shift-reports $(ANALYSIS_BAD)/6_shift_slow.rpt $(ANALYSIS_FLOW)/reports/6_shift_fast.rpt \
	  --commit test --out $(ANALYSIS_BAD)/scan.txt,no .=== Worst endpoints. section)

# ------------------------------------------------------------------------------
# Clock branches
# ------------------------------------------------------------------------------
BRANCHES_TXT ?= runs/clock_branches.txt

.PHONY: clock-branches test-clock-branches

BRANCH_CENTRE_RADIUS ?= 10

# $(call clock_branches,CORNER,LIBS,OUT) times one corner on its own parasitics
define clock_branches
	env BRANCH_CORNER=$(1) BRANCH_LIBS="$(2)" BRANCH_DB=$(ANALYSIS_FLOW)/6_final.odb \
	  BRANCH_SPEF=$(ANALYSIS_FLOW)/reports/6_final_$(1).spef BRANCH_OUT=$(3) \
	  BRANCH_CENTRE_RADIUS=$(BRANCH_CENTRE_RADIUS) FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ROOT_LEVELS=$(CTS_ROOT_LEVELS) $(PNR_CMD) scripts/clock_branches.tcl > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }
endef

clock-branches:
	@mkdir -p $(ANALYSIS_WORK)
	$(call clock_branches,slow,$(SLOW_LIBS),$(ANALYSIS_WORK)/branches_slow.txt)
	$(call clock_branches,fast,$(FAST_LIBS),$(ANALYSIS_WORK)/branches_fast.txt)
	@{ echo "Generated by scripts/clock_branches.tcl at commit $(ANALYSIS_COMMIT). Do not edit."; \
	  echo "Layout $(ANALYSIS_FLOW)/6_final.odb with each corner's extracted parasitics, functional constraints."; \
	  echo "Late rising arrivals at register and macro clock pins in ps, with the 5% late derate; SRAM delays"; \
	  echo "rest on typical-only views. Spread is latest minus earliest; x,y is the mean sink location in um."; \
	  echo ""; \
	  printf '%-7s %-30s %6s %7s %7s %7s %7s %13s %s\n' Corner Branch Sinks Early Mean Late Spread x,y "Earliest | latest sink"; \
	  cat $(ANALYSIS_WORK)/branches_slow.txt $(ANALYSIS_WORK)/branches_fast.txt; } > $(BRANCHES_TXT)
	@cat $(BRANCHES_TXT)

# A corner without its parasitics
test-clock-branches:
	@mkdir -p $(ANALYSIS_BAD)
	$(call expect_failure,test-clock-branches,env BRANCH_CORNER=slow BRANCH_LIBS="$(SLOW_LIBS)" \
	  BRANCH_DB=$(ANALYSIS_FLOW)/6_final.odb BRANCH_SPEF=$(ANALYSIS_BAD)/missing.spef \
	  BRANCH_OUT=$(ANALYSIS_BAD)/branches.txt BRANCH_CENTRE_RADIUS=10 FUNC_SDC=$(FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) scripts/clock_branches.tcl,cannot read .*missing.spef)

# ------------------------------------------------------------------------------
# All figures and tests
# ------------------------------------------------------------------------------
analysis: size-breakdown power-breakdown scan-report clock-branches

test-analysis: test-placed-paths test-size-breakdown test-power-breakdown test-scan-report test-clock-branches

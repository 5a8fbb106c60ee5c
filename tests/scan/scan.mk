# ==============================================================================
# scan.mk : scan shift check of the placed netlist and its fault case
# ==============================================================================

include tools/scan_check.mk

SCAN_BUILD      ?= build/scan
SCAN_FLOW       ?= $(or $(BUILD),build/flow)
SCAN_NETLIST    ?= $(SCAN_FLOW)/3_3_place.v
SCAN_STITCH_LOG ?= $(SCAN_FLOW)/logs/3_2_scan_stitch.log
SCAN_KIT        ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS  = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v
SCAN_MODELS     := $(sort $(wildcard tests/scan/models/*.sv))
SCAN_BENCH      := tests/scan/ndola_dnr_scan_tb.sv
SCAN_FAULT      := tests/faults/scan_in_swap.py
SCAN_TAIL_FAULT := tests/faults/spare_into_chain.py
SCAN_FAULT_DIR   = $(SCAN_BUILD)/fault
SCAN_SUMMARY    := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: scan-tables scan-check scan-check-fault scan-check-tail-fault

# ------------------------------------------------------------------------------
# Chain table and cell wrappers
# ------------------------------------------------------------------------------
# Lengths and parities come from the placed netlist and must agree with the
# stitch log. Both fault and clean runs use this table.
scan-tables:
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST), run make place first"; exit 1; }
	@test -f $(SCAN_STITCH_LOG) || { echo "scan-check: no stitch log $(SCAN_STITCH_LOG)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
	  --hex $(SCAN_BUILD)/chains.hex --report $(SCAN_BUILD)/chains.rpt
	@python3 tests/scan/cell_aliases.py $(SCAN_NETLIST) --kit $(SCAN_KIT_MODELS) \
	  --extra $(SCAN_MODELS) --out $(SCAN_BUILD)/lvt_cells.v

# $(call scan_simulate,FOLDER,NETLIST) writes the file list and the log
define scan_simulate
	@printf '%s\n' $(abspath $(SCAN_KIT_MODELS) $(SCAN_BUILD)/lvt_cells.v $(SCAN_MODELS) $(2) $(SCAN_BENCH)) > $(1)/files.f
	@status=0; $(SCAN_SIM_CMD) $(1)/files.f +chains=$(abspath $(SCAN_BUILD)/chains.hex) > $(1)/scan_check.log 2>&1 || status=$$?; \
	echo $$status > $(1)/scan_check.status
endef

# ------------------------------------------------------------------------------
# Scan check
# ------------------------------------------------------------------------------
# Passes only with a zero exit and a summary of eight passes and no failure
scan-check: scan-tables
	$(call scan_simulate,$(SCAN_BUILD),$(SCAN_NETLIST))
	@status=$$(cat $(SCAN_BUILD)/scan_check.status); \
	summary=$$(tail -n 1 $(SCAN_BUILD)/scan_check.log | grep -E '$(SCAN_SUMMARY)'); \
	grep -E '^(PASS|FAIL)|error' $(SCAN_BUILD)/scan_check.log | head -n 40; \
	echo "scan-check: $${summary:-no summary line}, exit $$status, log in $(SCAN_BUILD)/scan_check.log"; \
	test $$status -eq 0 && echo "$$summary" | grep -Eq '^8 passed, 0 failed$$'

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------
# The copy with two scan inputs swapped must fail on those chains at scan_out,
# not on a build error or a time-out
scan-check-fault: scan-tables
	@rm -rf $(SCAN_FAULT_DIR)
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 $(SCAN_FAULT) $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/netlist.v
	$(call scan_simulate,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/netlist.v)
	@status=$$(cat $(SCAN_FAULT_DIR)/scan_check.status); \
	summary=$$(tail -n 1 $(SCAN_FAULT_DIR)/scan_check.log | grep -E '$(SCAN_SUMMARY)'); \
	grep -E '^FAIL chain [0-9]+: length' $(SCAN_FAULT_DIR)/scan_check.log; \
	echo "scan-check-fault: $${summary:-no summary line}, exit $$status"; \
	if test $$status -eq 0 && echo "$$summary" | grep -Eq '^6 passed, 2 failed$$' \
	   && grep -q '^FAIL chain 2: length' $(SCAN_FAULT_DIR)/scan_check.log \
	   && grep -q '^FAIL chain 5: length' $(SCAN_FAULT_DIR)/scan_check.log; then \
	  echo "scan-check-fault: the check fails the swapped chains 2 and 5, as it must"; \
	else \
	  echo "scan-check-fault: the check did not report the swapped chains"; exit 1; \
	fi

# The copy whose functional flop takes an unused spare's output as scan input
# must fail the chain table on that spare, whatever else it reports
scan-check-tail-fault:
	@test -f $(SCAN_NETLIST) || { echo "scan-check-tail-fault: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 $(SCAN_TAIL_FAULT) $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/tail.v
	@if python3 tests/scan/scan_chains.py $(SCAN_FAULT_DIR)/tail.v --hex $(SCAN_FAULT_DIR)/tail.hex \
	    --report $(SCAN_FAULT_DIR)/tail.rpt > $(SCAN_FAULT_DIR)/tail.log 2>&1; then \
	  echo "scan-check-tail-fault: the chain table passed a spare that feeds a functional flop"; exit 1; \
	fi
	@grep '^FAIL unused spare spare_10_dff_1 reaches .*/SI$$' $(SCAN_FAULT_DIR)/tail.rpt || \
	  { tail -n 5 $(SCAN_FAULT_DIR)/tail.rpt; echo "scan-check-tail-fault: the spare was not named"; exit 1; }
	@echo "scan-check-tail-fault: the check fails the spare that feeds a functional flop, as it must"

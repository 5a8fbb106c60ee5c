# ==============================================================================
# reset.mk : four-state reset check and its fault case
# ==============================================================================

include tools/reset_check.mk

RESET_BUILD  ?= build/reset
RESET_BENCH  := tests/reset/ndola_dnr_reset_tb.sv
RESET_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_MODELS := $(sort $(wildcard tb/models/*.sv))
RESET_FAULT  := tests/faults/reset_output_register.patch
FAULT_BUILD  := $(RESET_BUILD)/fault
FAULT_FILES  := $(shell sed -n 's|^+++ b/||p' $(RESET_FAULT))
SUMMARY_LINE := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: reset-check reset-check-fault

# ------------------------------------------------------------------------------
# Reset check
# ------------------------------------------------------------------------------
# Passes only with a zero exit and a summary of some passes and no failure
reset-check:
	@test -n "$(RESET_RTL)" || { echo "reset-check: no RTL files in design.json"; exit 1; }
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(abspath $(RESET_RTL) $(RESET_MODELS) $(RESET_BENCH)) > $(RESET_BUILD)/files.f
	@status=0; $(RESET_SIM_CMD) $(RESET_BUILD)/files.f > $(RESET_BUILD)/reset_check.log 2>&1 || status=$$?; \
	summary=$$(grep -E '$(SUMMARY_LINE)' $(RESET_BUILD)/reset_check.log | tail -n 1); \
	grep -E '^(FAIL|ERROR)' $(RESET_BUILD)/reset_check.log | head -n 20; \
	echo "reset-check: $${summary:-no summary line}, exit $$status, log in $(RESET_BUILD)/reset_check.log"; \
	test $$status -eq 0 && echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------
# The patched copy must fail on an unknown control output, not on a build
# error or a time-out
reset-check-fault:
	@test -n "$(FAULT_FILES)" || { echo "reset-check-fault: $(RESET_FAULT) names no file"; exit 1; }
	@rm -rf $(FAULT_BUILD)
	@mkdir -p $(FAULT_BUILD)
	@for file in $(FAULT_FILES); do mkdir -p $(FAULT_BUILD)/$$(dirname $$file); cp $$file $(FAULT_BUILD)/$$file; done
	@patch -s -p1 -d $(FAULT_BUILD) < $(RESET_FAULT)
	@printf '%s\n' $(abspath $(foreach file,$(RESET_RTL),$(if $(filter $(file),$(FAULT_FILES)),$(FAULT_BUILD)/$(file),$(file))) \
	  $(RESET_MODELS) $(RESET_BENCH)) > $(FAULT_BUILD)/files.f
	@status=0; $(RESET_SIM_CMD) $(FAULT_BUILD)/files.f > $(FAULT_BUILD)/reset_check.log 2>&1 || status=$$?; \
	summary=$$(grep -E '$(SUMMARY_LINE)' $(FAULT_BUILD)/reset_check.log | tail -n 1); \
	grep -E '^(FAIL|ERROR)' $(FAULT_BUILD)/reset_check.log | head -n 12; \
	echo "reset-check-fault: $${summary:-no summary line}, exit $$status"; \
	if test $$status -ne 0 && echo "$$summary" | grep -Eq 'passed, [1-9][0-9]* failed$$' \
	   && grep -q ' is x at ' $(FAULT_BUILD)/reset_check.log; then \
	  echo "reset-check-fault: the check fails the output register without reset, as it must"; \
	else \
	  echo "reset-check-fault: the check did not report the unknown output"; exit 1; \
	fi

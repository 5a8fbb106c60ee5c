# ==============================================================================
# control.mk : control unit testbench
# ==============================================================================

include tools/control_check.mk

CONTROL_BUILD   ?= build/control
CONTROL_BENCH   ?= tests/unit/dnr_control_tb.sv
CONTROL_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONTROL_MODELS  := $(sort $(wildcard tb/models/*.sv))
CONTROL_SUMMARY := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: control-check

# Passes only with a zero exit and a summary of some passes and no failure.
# The bench's monitors print MIXTURE, REQUEST and HELD SET lines and count
# them into its final checks.
control-check:
	@test -n "$(CONTROL_SIM_CMD)" || { echo "control-check: no simulator command (tools/control_check.mk)"; exit 1; }
	@test -n "$(CONTROL_RTL)" || { echo "control-check: no RTL files in design.json"; exit 1; }
	@mkdir -p $(CONTROL_BUILD)
	@printf '%s\n' $(abspath $(CONTROL_RTL) $(CONTROL_MODELS) $(CONTROL_BENCH)) > $(CONTROL_BUILD)/files.f
	@status=0; $(CONTROL_SIM_CMD) $(CONTROL_BUILD)/files.f > $(CONTROL_BUILD)/control.log 2>&1 || status=$$?; \
	summary=$$(grep -E '$(CONTROL_SUMMARY)' $(CONTROL_BUILD)/control.log | tail -n 1); \
	grep -E '^(FAIL|MIXTURE|REQUEST ON|HELD SET)' $(CONTROL_BUILD)/control.log | head -n 20; \
	echo "control-check: $${summary:-no summary line}, exit $$status, log in $(CONTROL_BUILD)/control.log"; \
	test $$status -eq 0 && echo "$$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

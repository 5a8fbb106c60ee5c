# ==============================================================================
# mutants.mk : checks of surviving mutants and their fault cases
# ==============================================================================

MUTANT_BUILD ?= build/mutants

.PHONY: mutant-proofs mutant-proofs-fault

# Every mutant of tests/mutants/proofs.toml must be proved equivalent
mutant-proofs:
	python3 tests/mutants/prove.py --build $(MUTANT_BUILD)

# Every observable change beside them must be found different
mutant-proofs-fault:
	python3 tests/mutants/prove.py --fault --build $(MUTANT_BUILD)

# ------------------------------------------------------------------------------
# Live FIFO credits of the scheduler
# ------------------------------------------------------------------------------
include tools/credit_check.mk

CREDIT_BUILD        ?= $(MUTANT_BUILD)/credit
CREDIT_BENCH        := tests/unit/dnr_scheduler_credit_tb.sv
CREDIT_RTL          := rtl/dnr_core_pkg.sv rtl/dnr_hold_fifo.sv rtl/dnr_scheduler.sv
CREDIT_FAULT        := tests/faults/scheduler_live_credit.patch
CREDIT_FAULT_BUILD  := $(CREDIT_BUILD)/fault
CREDIT_FAULT_FILES  := $(shell sed -n 's|^+++ b/||p' $(CREDIT_FAULT))
CREDIT_SUMMARY      := ^(level [1-3]:|OVERRUN|ORDER|CREDIT|SAMPLES|PIXELS|cycles)

.PHONY: live-credit live-credit-fault

# Every live FIFO must fill and hold, with every sample taken once and in order
live-credit:
	@test -n "$(CREDIT_SIM_CMD)" || { echo "live-credit: no simulator command (tools/credit_check.mk)"; exit 1; }
	@mkdir -p $(CREDIT_BUILD)
	@printf '%s\n' $(abspath $(CREDIT_RTL) $(CREDIT_BENCH)) > $(CREDIT_BUILD)/files.f
	@status=0; $(CREDIT_SIM_CMD) $(CREDIT_BUILD)/files.f > $(CREDIT_BUILD)/credit.log 2>&1 || status=$$?; \
	grep -E '$(CREDIT_SUMMARY)' $(CREDIT_BUILD)/credit.log | head -n 12; \
	last=$$(grep -v '^[[:space:]]*$$' $(CREDIT_BUILD)/credit.log | tail -n 1); \
	echo "live-credit: $${last:-no output}, exit $$status, log in $(CREDIT_BUILD)/credit.log"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(CREDIT_BUILD)/credit.log

# The copy with the level-1 credit stuck at 1 must fail on the overrun, not
# on a build error or the watchdog alone
live-credit-fault:
	@test -n "$(CREDIT_SIM_CMD)" || { echo "live-credit-fault: no simulator command (tools/credit_check.mk)"; exit 1; }
	@test -n "$(CREDIT_FAULT_FILES)" || { echo "live-credit-fault: $(CREDIT_FAULT) names no file"; exit 1; }
	@rm -rf $(CREDIT_FAULT_BUILD)
	@mkdir -p $(CREDIT_FAULT_BUILD)
	@for file in $(CREDIT_FAULT_FILES); do mkdir -p $(CREDIT_FAULT_BUILD)/$$(dirname $$file); cp $$file $(CREDIT_FAULT_BUILD)/$$file; done
	@patch -s -p1 -d $(CREDIT_FAULT_BUILD) < $(CREDIT_FAULT)
	@printf '%s\n' $(abspath $(foreach file,$(CREDIT_RTL),$(if $(filter $(file),$(CREDIT_FAULT_FILES)),$(CREDIT_FAULT_BUILD)/$(file),$(file))) \
	  $(CREDIT_BENCH)) > $(CREDIT_FAULT_BUILD)/files.f
	@status=0; $(CREDIT_SIM_CMD) $(CREDIT_FAULT_BUILD)/files.f > $(CREDIT_FAULT_BUILD)/credit.log 2>&1 || status=$$?; \
	grep -E '$(CREDIT_SUMMARY)' $(CREDIT_FAULT_BUILD)/credit.log | head -n 6; \
	echo "live-credit-fault: exit $$status, log in $(CREDIT_FAULT_BUILD)/credit.log"; \
	if ! grep -q '^BENCH PASS' $(CREDIT_FAULT_BUILD)/credit.log \
	   && grep -Eq '^OVERRUN level 1:|dnr_hold_fifo: push into a full FIFO' $(CREDIT_FAULT_BUILD)/credit.log; then \
	  echo "live-credit-fault: the testbench fails the stuck level-1 credit, as it must"; \
	else \
	  echo "live-credit-fault: the testbench did not report the level-1 overrun"; exit 1; \
	fi

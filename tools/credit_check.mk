# ==============================================================================
# credit_check.mk : simulator command of the live credit testbench
# ==============================================================================

SIM_EXE        ?= /usr/local/bin/poppy
CREDIT_SEED    ?= 1
CREDIT_THREADS ?= 4

# Four-state run of the scheduler credit testbench. It exits 1 on $error,
# $fatal or a failed assertion, in the bench or in the RTL.
CREDIT_SIM_CMD  = nice $(SIM_EXE) sim --threads $(CREDIT_THREADS) --seed $(CREDIT_SEED) \
                  --top dnr_scheduler_credit_tb -f

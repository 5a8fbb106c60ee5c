# ==============================================================================
# reset_check.mk : simulator command of the four-state reset check
# ==============================================================================

SIM_EXE        ?= /usr/local/bin/poppy
RESET_SEED     ?= 1
RESET_THREADS  ?= 4

# Four-state run of the reset testbench. It exits 1 on $error, $fatal or a
# failed assertion, in the bench or in the RTL.
RESET_SIM_CMD   = nice $(SIM_EXE) sim --threads $(RESET_THREADS) --seed $(RESET_SEED) \
                  --top ndola_dnr_reset_tb -f

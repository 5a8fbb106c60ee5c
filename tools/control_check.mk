# ==============================================================================
# control_check.mk : simulator command of the control unit testbench
# ==============================================================================

SIM_EXE         ?= /usr/local/bin/poppy
CONTROL_SEED    ?= 1
CONTROL_THREADS ?= 2

# Four-state run of the control testbench. It exits 1 on $error, $fatal or a
# failed assertion in the RTL. The bench's own checks only print, so the make
# rule also reads its summary line.
CONTROL_SIM_CMD = nice $(SIM_EXE) sim --threads $(CONTROL_THREADS) --seed $(CONTROL_SEED) \
                  --top dnr_control_tb -f

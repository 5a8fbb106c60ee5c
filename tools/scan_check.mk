# ==============================================================================
# scan_check.mk : simulator command of the scan shift check
# ==============================================================================

SIM_EXE        ?= /usr/local/bin/poppy
SCAN_THREADS   ?= 4

# Four-state run of the placed netlist from X with the kit's cell models.
# -nospecify turns off the models' timing checks, and their delayed inputs
# then follow the pins. The bench ends with $finish and a summary line.
SCAN_SIM_CMD    = nice $(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) \
                  --build-threads $(SCAN_THREADS) --top ndola_dnr_scan_tb -f

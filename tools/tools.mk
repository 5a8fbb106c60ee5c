# ==============================================================================
# tools.mk : tool paths and command lines of the flow
# ==============================================================================

THREADS        ?= 8

SYNTH_EXE      ?= /usr/local/bin/gatesyn
PNR_EXE        ?= /usr/local/bin/laypnr
EQUIV_EXE      ?= /usr/local/bin/eqcheck
SIM_EXE        ?= /usr/local/bin/poppy
SIGNOFF_EXE    ?= signoff

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   ?= medium
# Fewest register bits behind one inferred clock gate. 8 placed in 366 um2
# less area than 4, with setup slack within 2 ps of it.
SYNTH_CLOCK_GATE_MIN_BITS ?= 8
SYNTH_CMD       = nice $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Folder of the file that the constraints source (sdc.tcl)
SDC_SOURCE_DIR := /opt/signoff

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# Each stage script is run in a fresh session and ends with exit
PNR_CMD         = nice $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_SCRIPT   := tools/equiv.sh
EQUIV_WALL_S   ?= 900
EQUIV_CMD       = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(THREADS) nice sh $(EQUIV_SCRIPT)

# ------------------------------------------------------------------------------
# Versions, for the README
# ------------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(EQUIV_EXE) --version
	@$(SIM_EXE) --version

# ==============================================================================
# pictures.mk : congestion, unit and IR drop pictures of a layout
# ==============================================================================
# Included at the end of the Makefile. The targets read a finished layout in
# PICTURE_FLOW and a sign-off folder with power and ir results in
# PICTURE_SIGNOFF, and never rebuild either of them.

PICTURE_FLOW    ?= $(BUILD)
PICTURE_SIGNOFF ?= $(SIGNOFF_OUT)
PICTURE_DIR     ?= runs
PICTURE_WORK    ?= $(PICTURE_FLOW)/pictures
PICTURE_WIDTH   ?= 460

# Supply of the typical corner that the IR check runs at
IR_SUPPLY_V     := 0.7

PICTURE_SOURCE   = commit $$(git rev-parse --short HEAD), $(PICTURE_FLOW)
GRID_TSV        := $(PICTURE_WORK)/gcells.tsv

.PHONY: pictures congestion-map unit-picture ir-maps

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
congestion-map:
	@mkdir -p $(PICTURE_WORK)
	env GRID_DB=$(PICTURE_FLOW)/5_1_global_route.odb GRID_TSV=$(GRID_TSV) $(PNR_CMD) scripts/congestion_grid.tcl \
	  > $(PICTURE_WORK)/congestion_grid.log 2>&1 || { tail -n 5 $(PICTURE_WORK)/congestion_grid.log; exit 1; }
	python3 scripts/congestion_map.py --grid $(GRID_TSV) --def $(PICTURE_FLOW)/5_1_global_route.def \
	  --log $(PICTURE_FLOW)/logs/5_1_global_route.log --report $(PICTURE_FLOW)/reports/5_1_global_route_congestion.rpt \
	  --units scripts/units.tsv --png $(PICTURE_DIR)/congestion.png --txt $(PICTURE_DIR)/congestion.txt \
	  --work $(PICTURE_WORK) --width $(PICTURE_WIDTH) --source "$(PICTURE_SOURCE)"

# ------------------------------------------------------------------------------
# Placement by unit
# ------------------------------------------------------------------------------
unit-picture:
	python3 scripts/unit_placement.py --def $(PICTURE_FLOW)/6_final.def --units scripts/units.tsv \
	  --png $(PICTURE_DIR)/placement_units.png --txt $(PICTURE_DIR)/placement_units.txt \
	  --work $(PICTURE_WORK) --width $(PICTURE_WIDTH) --source "$(PICTURE_SOURCE)"

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
ir-maps:
	python3 scripts/ir_map.py --signoff $(PICTURE_SIGNOFF) --def $(PICTURE_FLOW)/6_final.def \
	  --bumps $(BUMP_TOML) --units scripts/units.tsv --supply $(IR_SUPPLY_V) \
	  --png-dir $(PICTURE_DIR) --txt $(PICTURE_DIR)/ir_drop.txt \
	  --work $(PICTURE_WORK) --width $(PICTURE_WIDTH) --source "$(PICTURE_SOURCE), $(PICTURE_SIGNOFF)"

pictures: congestion-map unit-picture ir-maps

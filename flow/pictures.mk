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

# The commit that the layout was built from, which is HEAD unless the
# checkout has moved on since
PICTURE_COMMIT  ?= $$(git rev-parse --short HEAD)
PICTURE_SOURCE   = commit $(PICTURE_COMMIT), $(PICTURE_FLOW)
GRID_TSV        := $(PICTURE_WORK)/gcells.tsv

.PHONY: pictures congestion-map unit-picture ir-maps test-pictures

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
congestion-map:
	@mkdir -p $(PICTURE_WORK)
	env GRID_DB=$(PICTURE_FLOW)/5_1_global_route.odb GRID_TSV=$(GRID_TSV) $(PNR_CMD) scripts/congestion_grid.tcl \
	  > $(PICTURE_WORK)/congestion_grid.log 2>&1 || { tail -n 5 $(PICTURE_WORK)/congestion_grid.log; exit 1; }
	python3 scripts/congestion_map.py --grid $(GRID_TSV) --def $(PICTURE_FLOW)/5_1_global_route.def \
	  --log $(PICTURE_FLOW)/logs/5_1_global_route.log --report $(PICTURE_FLOW)/reports/5_1_global_route_congestion.rpt \
	  --started $(PICTURE_FLOW)/reports/5_1_global_route.start \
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
# IR_SUFFIX names a grade's maps, such as _1250
IR_SUFFIX ?=

ir-maps:
	python3 scripts/ir_map.py --signoff $(PICTURE_SIGNOFF) --def $(PICTURE_FLOW)/6_final.def \
	  --bumps $(BUMP_TOML) --units scripts/units.tsv --supply $(IR_SUPPLY_V) --suffix "$(IR_SUFFIX)" \
	  --png-dir $(PICTURE_DIR) --txt $(PICTURE_DIR)/ir_drop$(IR_SUFFIX).txt \
	  --work $(PICTURE_WORK) --width $(PICTURE_WIDTH) --source "$(PICTURE_SOURCE), $(PICTURE_SIGNOFF)"

pictures: congestion-map unit-picture ir-maps

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each script must fail on a bad input: a database without global routes, a
# gcell table and a voltage table with a broken line, and a unit table without
# its tab. The pictures of the bad runs go to the work folder.
PICTURE_TESTS := $(PICTURE_WORK)/tests

# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@if $(2) > $(PICTURE_TESTS)/$(1).log 2>&1; then \
	  echo "$(1): the script passed a bad input"; exit 1; \
	fi
	@grep -q '$(3)' $(PICTURE_TESTS)/$(1).log || { cat $(PICTURE_TESTS)/$(1).log; echo "$(1): wrong failure"; exit 1; }
	@grep '$(3)' $(PICTURE_TESTS)/$(1).log | head -n 1
	@echo "$(1): fails the bad input, as it must"
endef

test-pictures:
	@rm -rf $(PICTURE_TESTS)
	@mkdir -p $(PICTURE_TESTS)/signoff/ir $(PICTURE_TESTS)/signoff/power
	$(call expect_failure,congestion_grid,env GRID_DB=$(PICTURE_FLOW)/4_cts.odb GRID_TSV=$(PICTURE_TESTS)/gcells.tsv \
	  $(PNR_CMD) scripts/congestion_grid.tcl,holds no global routing grid)
	@sed '100s/\t[0-9]*$$/\tfull/' $(GRID_TSV) > $(PICTURE_TESTS)/gcells.tsv
	$(call expect_failure,congestion_map,python3 scripts/congestion_map.py --grid $(PICTURE_TESTS)/gcells.tsv \
	  --def $(PICTURE_FLOW)/5_1_global_route.def --log $(PICTURE_FLOW)/logs/5_1_global_route.log \
	  --report $(PICTURE_FLOW)/reports/5_1_global_route_congestion.rpt --units scripts/units.tsv \
	  --started $(PICTURE_FLOW)/reports/5_1_global_route.start \
	  --png $(PICTURE_TESTS)/congestion.png --txt $(PICTURE_TESTS)/congestion.txt --work $(PICTURE_TESTS) \
	  --source test,gcells.tsv:100: unparsed line)
	@echo stale > $(PICTURE_TESTS)/stale_congestion.rpt && touch -d '1 day ago' $(PICTURE_TESTS)/stale_congestion.rpt
	$(call expect_failure,congestion_stale,python3 scripts/congestion_map.py --grid $(GRID_TSV) \
	  --def $(PICTURE_FLOW)/5_1_global_route.def --log $(PICTURE_FLOW)/logs/5_1_global_route.log \
	  --report $(PICTURE_TESTS)/stale_congestion.rpt --units scripts/units.tsv \
	  --started $(PICTURE_FLOW)/reports/5_1_global_route.start \
	  --png $(PICTURE_TESTS)/congestion.png --txt $(PICTURE_TESTS)/congestion.txt --work $(PICTURE_TESTS) \
	  --source test,is older than the global route)
	@sed 's/\t/ /' scripts/units.tsv > $(PICTURE_TESTS)/units.tsv
	$(call expect_failure,unit_placement,python3 scripts/unit_placement.py --def $(PICTURE_FLOW)/6_final.def \
	  --units $(PICTURE_TESTS)/units.tsv --png $(PICTURE_TESTS)/units.png --txt $(PICTURE_TESTS)/units.txt \
	  --work $(PICTURE_TESTS) --source test,expected a prefix and a unit)
	@cp $(PICTURE_SIGNOFF)/power/instances.tsv $(PICTURE_TESTS)/signoff/power/
	@sed '50s/,[^,]*$$/,volts/' $(PICTURE_SIGNOFF)/ir/VDD.voltage.csv > $(PICTURE_TESTS)/signoff/ir/VDD.voltage.csv
	@cp $(PICTURE_SIGNOFF)/ir/VSS.voltage.csv $(PICTURE_TESTS)/signoff/ir/
	$(call expect_failure,ir_map,python3 scripts/ir_map.py --signoff $(PICTURE_TESTS)/signoff \
	  --def $(PICTURE_FLOW)/6_final.def --bumps $(BUMP_TOML) --units scripts/units.tsv --supply $(IR_SUPPLY_V) \
	  --png-dir $(PICTURE_TESTS) --txt $(PICTURE_TESTS)/ir_drop.txt --work $(PICTURE_TESTS) \
	  --source test,VDD.voltage.csv:50: unparsed line)

# ==============================================================================
# integration.mk : pin map for the integration notes
# ==============================================================================
# The targets read a finished layout in INTEGRATION_FLOW and never rebuild it.

INTEGRATION_FLOW  ?= $(BUILD)
INTEGRATION_WORK  ?= build/integration
INTEGRATION_BAD   := $(INTEGRATION_WORK)/tests

# The commit that the layout was built from, which is HEAD unless given
LAYOUT_COMMIT     ?= $$(git rev-parse --short HEAD)

.PHONY: pin-map test-pin-map integration-tests

# ------------------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------------------
PIN_MAP_RST ?= doc/pin_map.rst
PIN_MAP_DEF  = $(INTEGRATION_FLOW)/6_final.def

# $(call pin_map,DEF,OUT,COMMIT)
define pin_map
	python3 scripts/pin_map.py --def $(1) --label $(PIN_MAP_DEF) --commit $(3) --macro-lef $(SRAM_LEFS) --out $(2)
endef

pin-map:
	$(call pin_map,$(PIN_MAP_DEF),$(PIN_MAP_RST),$(LAYOUT_COMMIT))

# The script must fail on a DEF whose PINS section holds a line that it does
# not know, and on a DEF that is missing
test-pin-map:
	@mkdir -p $(INTEGRATION_BAD)
	@awk '/^PINS / { pins = 1 } pins && !done && /\+ PLACED/ { sub(/\+ PLACED/, "+ PLACD"); done = 1 } \
	  { print } /^END PINS/ { exit }' $(PIN_MAP_DEF) > $(INTEGRATION_BAD)/bad_pins.def
	@if $(call pin_map,$(INTEGRATION_BAD)/bad_pins.def,$(INTEGRATION_BAD)/pin_map.rst,test) \
	    > $(INTEGRATION_BAD)/bad_pins.log 2>&1; then \
	  echo "pin_map passed a DEF with a broken pin line"; exit 1; \
	fi
	@grep 'pin_map: .*unparsed line in PINS' $(INTEGRATION_BAD)/bad_pins.log
	@if $(call pin_map,$(INTEGRATION_BAD)/missing.def,$(INTEGRATION_BAD)/pin_map.rst,test) \
	    > $(INTEGRATION_BAD)/missing_def.log 2>&1; then \
	  echo "pin_map passed a missing DEF"; exit 1; \
	fi
	@grep 'pin_map: cannot read .*missing.def' $(INTEGRATION_BAD)/missing_def.log
	@echo "pin_map fails the broken and the missing DEF, as it must"

integration-tests: test-pin-map

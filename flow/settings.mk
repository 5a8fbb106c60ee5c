# ==============================================================================
# settings.mk : kit files and flow settings of ndola_dnr
# ==============================================================================

DESIGN         := ndola_dnr

# The open flow's home, where the environment does not give it
FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# RVT first: it sets the units, and BUFx2_ASAP7_75t_R drives the ports.
# Synthesis maps to RVT and LVT. Layout reads SLVT as well, for the clock
# tree's buffers alone (PNR_DONT_USE keeps every other step off it).
VT_TAGS        ?= R L
LAYOUT_VT_TAGS ?= $(VT_TAGS) SL
LIB_GROUPS     := AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                  OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
                  SEQ_%VT_SS_nldm_220123.lib
vt_name         = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))
vt_libs         = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %VT,$(call vt_name,$(vt)),$(LIB_GROUPS))))
vt_lefs         = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_CELL_LIBS := $(call vt_libs,$(LAYOUT_VT_TAGS))

SRAM_MASTERS   := fakeram_256x64 fakeram_256x128 fakeram7_2048x39
SRAM_LIBS      := $(foreach sram,$(SRAM_MASTERS),$(LIB_DIR)/$(sram).lib)
SRAM_LEFS      := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)

TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(call vt_lefs,$(LAYOUT_VT_TAGS))
SLOW_LIBS      := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
LEFS           := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# Synthesis views
SYNTH_SLOW_LIBS := $(call vt_libs,$(VT_TAGS)) $(SRAM_LIBS)
SYNTH_LEFS      := $(TECH_LEF) $(call vt_lefs,$(VT_TAGS)) $(SRAM_LEFS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Flops without an SDFH twin, latches, scan flops (placed by the scan swap),
# and the kit's weak cells that the platform also bars
SYNTH_DONT_USE ?= *DFFHQx4* *DFFL* *DHL* *DLL* *SDF* *ICGx2* *ICGx3* *ICGx4* \
                  *ICGx5* *ICGx6* *ICGx8* *x1p*_ASAP7* *xp*_ASAP7*

# Layout repair keeps the platform's bar on the weak cells and the flops
# without a scan twin, and may size scan flops. Clock gates stay LVT, as the
# clock tree stage makes them, when repair sizes them. SLVT is barred here and
# released for the clock tree's own buffers in its stage.
PNR_DONT_USE   ?= *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFL* *DHL* *DLL* *SDFL* ICG*_ASAP7_75t_R *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
FLOOR_UTILIZATION  ?= 0.46
# Frozen at RTL freeze (64edb67), as derived from that netlist at 46%
FLOOR_CORE_SIZE    ?= 181.278 272.160
FLOOR_ASPECT       ?= 1.5
FLOOR_CORE_MARGIN  ?= 2.16
MACRO_HALO         ?= 1.08
MACRO_PIN_CHANNEL  ?= 4.32
TAP_DISTANCE       ?= 25
TAP_CELL           ?= TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
PLACE_DENSITY      ?= 0.62

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Each island holds these, as kind:cell:count. The kinds name the instances
# (spare_07_nand2_3), and the ECO stage reads the same list.
SPARE_CELLS        ?= inv:INVx1_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:2 \
                      nand2:NAND2x1_ASAP7_75t_L:5 nor2:NOR2x1_ASAP7_75t_L:5 \
                      aoi22:AOI22x1_ASAP7_75t_L:2 oai22:OAI22x1_ASAP7_75t_L:2 \
                      xor2:XOR2x1_ASAP7_75t_L:1 xnor2:XNOR2x1_ASAP7_75t_L:1 \
                      dff:SDFHx1_ASAP7_75t_R:4 icg:ICGx1_ASAP7_75t_L:1 \
                      tielo:TIELOx1_ASAP7_75t_L:2 tiehi:TIEHIx1_ASAP7_75t_L:1
# Grid pitch
SPARE_PITCH        ?= 27
# Largest distance from a cell to an island
SPARE_REACH        ?= 28
# Island centre to macro keep-out
SPARE_CLEARANCE    ?= 2.0
# Row span of an island
SPARE_WINDOW       ?= 4.32
# Registers that vote on an island's clock
SPARE_NEIGHBOURS   ?= 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
SCAN_CHAINS        ?= 8
SCAN_FAB_CHAIN     ?= 7
SCAN_EN_FANOUT     ?= 24
# Strips of a chain's slab, odd. On the placement of run r11, 3, 5, 7 and 9
# strips gave 606.3, 595.9, 594.1 and 597.0 mm of legalized wire.
SCAN_STRIPS        ?= 7
# Longest unbuffered link of a spare tail in um, and its buffer
SCAN_TAIL_LINK     ?= 35
SCAN_TAIL_BUFFER   ?= BUFx2_ASAP7_75t_R

# ==============================================================================
# floorplan.tcl : outline, macros, pins, taps and supply mesh
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

foreach lef [env_words LEFS] {
  read_lef $lef
}
read_slow_liberty
read_verilog [env_words STAGE_IN]
link_design [env_words DESIGN]
read_sdc [env_words FUNC_SDC]
set_wire_values

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core holds standard cells and macros at the planned utilization, and is a
# 2:3 rectangle standing on its short side
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [env_words FLOOR_UTILIZATION]
set aspect      [env_words FLOOR_ASPECT]
set margin      [env_words FLOOR_CORE_MARGIN]

# A frozen outline overrides the one derived from the netlist
if {[info exists ::env(FLOOR_CORE_SIZE)] && $::env(FLOOR_CORE_SIZE) ne ""} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width  [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
  set core_height [snap_up [expr {$core_width * $aspect}] [expr {2 * $row_height}]]
}

set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source [env_words PLATFORM_DIR]/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each macro stands at an edge with its pin edge towards the logic. The kit's
# SRAMs have all pins on their west edge, so MY turns them east.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Level-0 banks: a west column centred on mid-height, bank 0 at the bottom
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_one_macro fakeram_256x64 "*u_bank${index}*"]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_bottom [snap_down [expr {$core_lly + ($core_height - 4 * $bank_height) / 2}] $row_height]
foreach bank $banks index {0 1 2 3} {
  place_sram $bank $core_llx [expr {$bank_bottom + $index * $bank_height}] MY
}
set bank_top [expr {$bank_bottom + 4 * $bank_height}]

# Fused level-0 store: east edge, top at the north edge
set fused0 [find_one_macro fakeram7_2048x39 "*"]
lassign [macro_size $fused0] fused0_width fused0_height
set fused0_x [snap_down [expr {$core_urx - $fused0_width}] $site_width]
set fused0_y [snap_down [expr {$core_ury - $fused0_height}] $row_height]
place_sram $fused0 $fused0_x $fused0_y R0

# Level-1 and level-2/3 rows: back to back from the north edge, meeting at 0.45 W
set level1 [find_one_macro fakeram_256x128 "*u_level1_rows*"]
set level23 [find_one_macro fakeram_256x128 "*u_level23_rows*"]
lassign [macro_size $level1] row_store_width row_store_height
set pair_middle [snap_down [expr {$core_llx + 0.45 * $core_width}] $site_width]
set pair_y [snap_down [expr {$core_ury - $row_store_height}] $row_height]
place_sram $level1 [expr {$pair_middle - $row_store_width}] $pair_y R0
place_sram $level23 $pair_middle $pair_y MY

# Fused level-1 store: south edge, west edge at 0.55 W
set fused1 [find_one_macro fakeram_256x128 "*u_fused1*"]
set fused1_x [snap_down [expr {$core_llx + 0.55 * $core_width}] $site_width]
place_sram $fused1 $fused1_x $core_lly MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# ------------------------------------------------------------------------------
# Macro halos and pin channels
# ------------------------------------------------------------------------------
# Rows stop a halo short of every macro. Along each pin edge a soft blockage
# keeps global placement out, so that the hold buffers of the SRAM inputs
# (about five an input) can be legalized there later.
set halo    [env_words MACRO_HALO]
set channel [env_words MACRO_PIN_CHANNEL]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {$urx + $halo}]
    set x2 [expr {$x1 + $channel}]
  } else {
    set x2 [expr {$llx - $halo}]
    set x1 [expr {$x2 - $channel}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $lly] [dbu $x2] [dbu $ury]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_cell [env_words TAP_CELL]
tapcell \
  -distance [env_words TAP_DISTANCE] \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc pin_region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Clock controller corner: clk_core and rst_core_n at the bottom of the west edge
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] \
  -region [pin_region left $core_lly [expr {$core_lly + 2.0}]]

# Pixel in: west edge, below the banks
set_io_pin_constraint -pin_names [port_names {s_axis_*}] \
  -region [pin_region left [expr {$core_lly + 3.0}] [expr {$bank_bottom - 1.0}]]

# Pixel out: east edge, below the fused level-0 store
set_io_pin_constraint -pin_names [port_names {m_axis_*}] \
  -region [pin_region right [expr {$core_lly + 3.0}] [expr {$fused0_y - 1.0}]]

# Test ports: south edge, near the southwest corner
set south_split [expr {$core_llx + 0.25 * $core_width}]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
  -region [pin_region bottom [expr {$core_llx + 3.0}] $south_split]

# AHB-Lite with its clock and reset: south edge, west of the fused level-1 store
set_io_pin_constraint -pin_names [port_names {ahb_* clk_fab rst_fab_n}] \
  -region [pin_region bottom $south_split [expr {$fused1_x - 1.0}]]

place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------------------
# Supply mesh
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps cross the rails and the SRAMs' M4 pins, and reach both by stacks
set strap_width 1.6
set strap_pitch 10.8

define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}

# Two cuts a stack keeps the landing pads small on the signal layers
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -max_rows 1

set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram_grid -layers {M4 M9} -max_columns 2 -max_rows 2

pdngen

# M8 runs parallel to the rails, so a wide M8 strap would cover rails of the
# other net and cut them off from their stacks, and the grid builder would ask
# every rail to reach M8 between straps. Each M8 strap is therefore drawn here,
# narrow and centred on a rail of its own net (VSS rails on even rows, VDD on
# odd ones), and stopped short of the macros, whose pin stacks pass M8. The
# grid builder then adds the M8 to M9 vias.
set tie_width   0.288
set tie_pitch   22
set tie_rows    {VSS 4 VDD 15}
set tie_clear   1.0
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set row [dbu $row_height]
set half [dbu [expr {$tie_width / 2}]]

# The rail on the core's south edge must be VSS, as the rows above assume
set south_rail ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" &&
          ([$box yMin] + [$box yMax]) / 2 == [$core yMin]} {
        set south_rail $net
      }
    }
  }
}
if {$south_rail ne "VSS"} {
  error "the rail on the core's south edge is '$south_rail', not VSS"
}

set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] - [dbu $tie_clear]}] [expr {[$box yMin] - [dbu $tie_clear]}] \
      [expr {[$box xMax] + [dbu $tie_clear]}] [expr {[$box yMax] + [dbu $tie_clear]}]]
  }
}

foreach {net first} $tie_rows {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {[$core yMin] + $first * $row}]} {$y < [$core yMax]} {incr y [expr {$tie_pitch * $row}]} {
    set blocked {}
    foreach span $macro_spans {
      lassign $span x1 y1 x2 y2
      if {$y + $half > $y1 && $y - $half < $y2} {
        lappend blocked [list $x1 $x2]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x1 x2
      if {$x1 > $x} {
        odb::dbSBox_create $swire $m8 $x [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$core xMax]} {
      odb::dbSBox_create $swire $m8 $x [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
    }
  }
}

# Wider cut pitch between the mesh layers, for the kit's via spacing
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh_grid -existing
add_pdn_connect -grid mesh_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

save_stage

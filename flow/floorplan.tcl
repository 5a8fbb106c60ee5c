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

# Banks abutted edge to edge left the lowest read pin of each upper bank within
# M4 spacing of the supply stripe along the top of the bank below, so they
# stand four rows apart.
set bank_gap [expr {4 * $row_height}]
set bank_pitch [expr {$bank_height + $bank_gap}]
set bank_bottom [snap_down [expr {$core_lly + ($core_height - 4 * $bank_height - 3 * $bank_gap) / 2}] $row_height]
foreach bank $banks index {0 1 2 3} {
  place_sram $bank $core_llx [expr {$bank_bottom + $index * $bank_pitch}] MY
}
set bank_top [expr {$bank_bottom + 3 * $bank_pitch + $bank_height}]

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

# M9 straps cross the rails and the SRAMs' M4 stripes, and reach both by stacks
set strap_width 4.0
set strap_pitch 10.8

# The kit's deck wants more room between stacked cuts than the grid builder's
# default arrays leave (V6 and V8 spacing), and an M5 pad two cuts wide must
# be an odd number of minimum widths (0.168 um), so every stack gets this pitch
set cut_pitch {0.144 0.144}

define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}

# Two cuts a stack keeps the landing pads small on the signal layers
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch $cut_pitch

set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
# The rows already stop a halo short of each macro, so the macro grids take no
# halo of their own. With one, the grid builder left out every stack at a row
# end beside a macro and those of level23_rows under the VDD strap along its
# shared edge, as they touched the halo.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {0 0 0 0}
# Wider arrays on the macros broke the deck's M5 and M7 width rules
add_pdn_connect -grid sram_grid -layers {M4 M9} -max_columns 2 -max_rows 2 -cut_pitch $cut_pitch

# A via that the grid builder leaves out is an error
set failed_vias [file join [env_words REPORTS] 2_1_floorplan_failed_vias.rpt]
file delete -force $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "the grid builder left out vias, listed in $failed_vias"
}

# M8 ties
# M8 runs parallel to the rails, so it is drawn here as one tie over every
# rail, of the rail's own net, across the whole core and over the macros.
# Over a macro, the stacks of the other net stand on its M4 stripes under
# that net's straps, and a tie that passes too close to one is broken there.
# A piece that reaches no strap of its own net is left out, and a tie that
# passes just beside a stack of its own net is joined to it, to avoid a
# notch. The grid builder then adds the M8 to M9 vias.
set tie_width     0.216
set stack_pad     0.048
set stack_keepout 0.11
set strap_keepout 0.20
set min_piece     1.0
set min_step      0.05
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set row [dbu $row_height]
set half [dbu [expr {$tie_width / 2}]]
set pad [dbu $stack_pad]
set keepout [dbu $stack_keepout]

# The rail on the core's south edge must be VSS, as the rail nets below assume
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

# M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Supply stripes of each macro: net, centre line, and the straps over it
set stripes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] stands [$inst getOrient]; the stripe search takes R0 and MY"
  }
  set box [$inst getBBox]

  # A macro edge closer than the minimum step to the core's edge is taken out
  # to the core's edge, where the ties end. A joint cut at the macro edge left
  # a 28 nm step on every tie that it met beside the fused level-0 store.
  set left [$box xMin]
  set right [$box xMax]
  if {$left - [$core xMin] < [dbu $min_step]} {
    set left [$core xMin]
  }
  if {[$core xMax] - $right < [dbu $min_step]} {
    set right [$core xMax]
  }

  foreach net {VDD VSS} {
    set over {}
    foreach strap $straps($net) {
      lassign $strap x1 x2
      if {$x2 > $left && $x1 < $right} {
        lappend over [list [expr {max($x1, $left)}] [expr {min($x2, $right)}]]
      }
    }
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      error "macro [$inst getName] has no $net pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        lappend stripes [list $net $y $over]
      }
    }
  }
}

proc reaches_strap {x1 x2 straps} {
  foreach strap $straps {
    if {[lindex $strap 1] > $x1 && [lindex $strap 0] < $x2} {
      return 1
    }
  }
  return 0
}

set tie_count 0
set piece_count 0
set dropped_count 0
set joint_count 0
for {set index 0} {[$core yMin] + $index * $row <= [$core yMax]} {incr index} {
  set y [expr {[$core yMin] + $index * $row}]
  set net [expr {$index % 2 ? "VDD" : "VSS"}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set blocked {}
  foreach stripe $stripes {
    lassign $stripe stripe_net stripe_y over
    set distance [expr {abs($stripe_y - $y)}]
    if {$stripe_net ne $net && $distance < $half + $keepout} {
      foreach span $over {
        lassign $span x1 x2
        lappend blocked [list [expr {$x1 - [dbu $strap_keepout]}] [expr {$x2 + [dbu $strap_keepout]}]]
      }
    } elseif {$stripe_net eq $net && $distance < $half + $pad + $keepout} {
      # a step out of the tie shorter than the minimum length is stretched
      set bottom [expr {min($y - $half, $stripe_y - $pad)}]
      set top [expr {max($y + $half, $stripe_y + $pad)}]
      if {$bottom < $y - $half} {
        set bottom [expr {min($bottom, $y - $half - [dbu $min_step])}]
      }
      if {$top > $y + $half} {
        set top [expr {max($top, $y + $half + [dbu $min_step])}]
      }
      if {$bottom == $y - $half && $top == $y + $half} continue
      foreach span $over {
        lassign $span x1 x2
        odb::dbSBox_create $swire $m8 $x1 $bottom $x2 $top STRIPE
        incr joint_count
      }
    }
  }

  set pieces {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x1 x2
    if {$x1 > $x} {
      lappend pieces [list $x $x1]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < [$core xMax]} {
    lappend pieces [list $x [$core xMax]]
  }
  foreach piece $pieces {
    lassign $piece x1 x2
    if {$x2 - $x1 < [dbu $min_piece] || ![reaches_strap $x1 $x2 $straps($net)]} {
      incr dropped_count
      continue
    }
    odb::dbSBox_create $swire $m8 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
    lappend tie_pieces($net,$y) [list $x1 $x2]
    incr piece_count
  }
  incr tie_count
}
puts "supply mesh: $tie_count M8 ties in $piece_count pieces, $dropped_count pieces left out, $joint_count joints to stacks"

# Stack tops under the ties
# A stack from the rails ends in two M8 to M9 cuts, and the grid builder adds
# no array where a via already stands, so each tie met its straps through those
# two cuts alone. The top via of every stack that lies wholly on a tie of its
# own net is removed here, and the mesh vias below put a full array in its place.
proc tie_covers {pieces x1 x2} {
  foreach piece $pieces {
    if {[lindex $piece 0] <= $x1 && [lindex $piece 1] >= $x2} {
      return 1
    }
  }
  return 0
}

set stack_tops {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getTechVia] ne "NULL"} continue
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "M8"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {([$box yMax] - [$box yMin]) > 2 * $half || ($y - [$core yMin]) % $row != 0} continue
      if {![info exists tie_pieces($net,$y)] || ![tie_covers $tie_pieces($net,$y) [$box xMin] [$box xMax]]} continue
      lappend stack_tops [list $net [expr {([$box xMin] + [$box xMax]) / 2}] $y]
      odb::dbSBox_destroy $box
    }
  }
}

# Vias between the mesh layers
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh_grid -existing
add_pdn_connect -grid mesh_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

foreach net {VDD VSS} {
  set arrays($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] eq "NULL" &&
          [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        lappend arrays($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set missing 0
foreach top $stack_tops {
  lassign $top net x y
  set found 0
  foreach array $arrays($net) {
    lassign $array x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr missing
  }
}
if {$missing} {
  error "$missing of [llength $stack_tops] stack tops got no M8 to M9 array"
}
puts "supply mesh: [llength $stack_tops] stack tops replaced by M8 to M9 arrays"

save_stage

# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a stage
# ==============================================================================
# Run by the router on CHECK_DB. CHECK_STAGE is floorplan (utilization of the
# first netlist) or placed (scan chains, clock gate test enables and cells
# clear of the halos). Every miss prints a FAIL line, and the script exits 1
# if there is one.

source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
  return $::env($name)
}

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

read_db [setting CHECK_DB]
set stage [setting CHECK_STAGE]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::units} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set row_height  0.27
set site_width  0.054

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# The target holds at the floorplan of the first netlist, before scan swap and
# buffers. The tolerance covers snapping and small netlist changes after the
# outline is frozen.
set target    [expr {100.0 * [setting FLOOR_UTILIZATION]}]
set tolerance 1.5

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, utilization %.2f%% (cells %.1f um2, macros %.1f um2)" \
  $core_width $core_height $utilization $cell_area $macro_area]

check {abs($core_height / $core_width - 1.5) < 0.01} "core stands on its short side at 2:3"
if {$stage eq "floorplan"} {
  check {abs($utilization - $target) <= $tolerance} \
    [format "utilization %.2f%% within %.1f of %.0f%%" $utilization $tolerance $target]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_macro {master pattern} {
  set found [macros_of $master $pattern]
  check {[llength $found] == 1} "one $master matching $pattern"
  return [lindex $found 0]
}

proc near {a b {slack 0.3}} { expr {abs($a - $b) <= $slack} }

set box_of {}
proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_llx core_lly core_urx core_ury

# Level-0 banks: west column, centred on mid-height, pins east
set bank_bottom $core_ury
set bank_top $core_lly
foreach index {0 1 2 3} {
  set bank [one_macro fakeram_256x64 "*u_bank${index}*"]
  if {$bank eq ""} continue
  lassign [edges $bank] llx lly urx ury
  check {[$bank getOrient] eq "MY"} "bank $index is MY, pins east"
  check {[near $llx $core_llx]} "bank $index stands on the west edge"
  set bank_bottom [expr {min($bank_bottom, $lly)}]
  set bank_top [expr {max($bank_top, $ury)}]
}
check {[near [expr {($bank_bottom + $bank_top) / 2}] [expr {($core_lly + $core_ury) / 2}] 1.0]} \
  "bank column is centred on mid-height"

# Fused level-0 store: east edge, top at the north edge, pins west
set fused0 [one_macro fakeram7_2048x39 "*"]
lassign [edges $fused0] fused0_llx fused0_lly fused0_urx fused0_ury
check {[$fused0 getOrient] eq "R0"} "fused level-0 store is R0, pins west"
check {[near $fused0_urx $core_urx]} "fused level-0 store stands on the east edge"
check {[near $fused0_ury $core_ury]} "fused level-0 store reaches the north edge"

# Level-1 and level-2/3 rows: back to back from the north edge near 0.45 W
set level1 [one_macro fakeram_256x128 "*u_level1_rows*"]
set level23 [one_macro fakeram_256x128 "*u_level23_rows*"]
lassign [edges $level1] l1_llx l1_lly l1_urx l1_ury
lassign [edges $level23] l23_llx l23_lly l23_urx l23_ury
check {[$level1 getOrient] eq "R0"} "level-1 rows are R0, pins west"
check {[$level23 getOrient] eq "MY"} "level-2/3 rows are MY, pins east"
check {[near $l1_ury $core_ury] && [near $l23_ury $core_ury]} "row pair hangs from the north edge"
check {[near $l1_urx $l23_llx 0.01]} "row pair stands back to back"
check {abs(($l1_urx - $core_llx) / $core_width - 0.45) < 0.02} "row pair meets near 0.45 W"

# Fused level-1 store: south edge, east of centre, pins east
set fused1 [one_macro fakeram_256x128 "*u_fused1*"]
lassign [edges $fused1] f1_llx f1_lly f1_urx f1_ury
check {[$fused1 getOrient] eq "MY"} "fused level-1 store is MY, pins east"
check {[near $f1_lly $core_lly]} "fused level-1 store stands on the south edge"
check {$f1_llx > ($core_llx + $core_urx) / 2} "fused level-1 store lies east of centre"

# ------------------------------------------------------------------------------
# Halos and pin channels
# ------------------------------------------------------------------------------
set halo    [setting MACRO_HALO]
set channel [setting MACRO_PIN_CHANNEL]
set rows [$block getRows]
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}

proc overlaps {box llx lly urx ury} {
  expr {[um [$box xMin]] < $urx - 1e-3 && $llx + 1e-3 < [um [$box xMax]] &&
        [um [$box yMin]] < $ury - 1e-3 && $lly + 1e-3 < [um [$box yMax]]}
}

set placed_cells {}
if {$stage eq "placed"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend placed_cells $inst
    }
  }
}

foreach inst [concat [macros_of fakeram_256x64 *] [macros_of fakeram_256x128 *] [macros_of fakeram7_2048x39 *]] {
  set name [$inst getName]
  lassign [edges $inst] llx lly urx ury
  set keep_out [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]

  set clear 1
  foreach row $rows {
    if {[overlaps [$row getBBox] {*}$keep_out]} {
      set clear 0
    }
  }
  check {$clear} "no row within the halo of $name"

  if {[$inst getOrient] eq "MY"} {
    set pin_strip [list [expr {$urx + $halo}] $lly [expr {$urx + $halo + $channel}] $ury]
  } else {
    set pin_strip [list [expr {$llx - $halo - $channel}] $lly [expr {$llx - $halo}] $ury]
  }
  set covered 0
  foreach box $soft_blockages {
    if {[near [um [$box xMin]] [lindex $pin_strip 0] 0.01] && [near [um [$box xMax]] [lindex $pin_strip 2] 0.01] &&
        [um [$box yMin]] <= [lindex $pin_strip 1] + 0.01 && [um [$box yMax]] >= [lindex $pin_strip 3] - 0.01} {
      set covered 1
    }
  }
  check {$covered} "pin channel of $name is kept for hold buffers"

  if {$stage eq "placed"} {
    set intruders 0
    foreach cell $placed_cells {
      if {[overlaps [$cell getBBox] {*}$keep_out]} {
        incr intruders
      }
    }
    check {$intruders == 0} "no cell inside the halo of $name"
  }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$::die xMin]} { lappend sides west }
    if {[$box xMax] == [$::die xMax]} { lappend sides east }
    if {[$box yMin] == [$::die yMin]} { lappend sides south }
    if {[$box yMax] == [$::die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  switch -glob -- $name {
    s_axis_* {
      set ok [expr {$side eq "west" && [pin_y $bterm] < $bank_bottom}]
    }
    m_axis_* {
      set ok [expr {$side eq "east" && [pin_y $bterm] < $fused0_lly}]
    }
    clk_core -
    rst_core_n {
      set ok [expr {($side eq "west" && [pin_y $bterm] < $core_lly + 5.0) ||
                    ($side eq "south" && [pin_x $bterm] < $core_llx + 5.0)}]
    }
    ahb_* - scan_* - test_mode - clk_fab - rst_fab_n {
      set ok [expr {$side eq "south"}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
check {[llength $misplaced] == 0} "every port on its edge [lrange $misplaced 0 5]"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals and their pins on M1 to M7, supply straps on M1, M2, M8 and M9, and
# supply pins on M9. The landing pads of the via stacks are left out.
proc layer_number {layer} {
  if {[regexp {^M([0-9])$} [$layer getName] -> number]} {
    return $number
  }
  return 0
}

set high_signal {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [layer_number [$box getTechLayer]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$number != 9} { lappend high_signal "[$bterm getName] pin on M$number" }
      } elseif {$number > 7} {
        lappend high_signal "[$bterm getName] pin on M$number"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [layer_number [$shape getTechLayer]] > 7} {
      lappend high_signal "[$net getName] wire above M7"
      break
    }
  }
}
set mesh_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        lappend mesh_layers [layer_number [$box getTechLayer]]
      }
    }
  }
}
set mesh_layers [lsort -unique -integer $mesh_layers]
check {[llength $high_signal] == 0} "signals on M1 to M7 [lrange $high_signal 0 3]"
check {$mesh_layers eq {1 2 8 9}} "supply straps on M1, M2, M8 and M9 (found $mesh_layers)"

# The flow's own routing settings, as its stage scripts give them
set signal_ranges {}
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
  set channel [open $script]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+M([0-9])-M([0-9])} $line -> low high]} {
      lappend signal_ranges "[file tail $script] M$low-M$high"
      check {$high <= 7} "[file tail $script] routes signals on M$low to M$high, at most M7"
    }
  }
  close $channel
}
check {[llength $signal_ranges] > 0} "the flow sets its signal routing layers"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
if {$stage ne "placed"} {
  puts [expr {$failures ? "CHECK FLOORPLAN FAIL: $failures" : "CHECK FLOORPLAN PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Repair may put buffers and inverters between a flop and the next scan input
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Clock port of a flop, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName] -> kind]} {
      return ""
    }
    set net [[$inst findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Scan inputs and the output port reached from a net, through buffers and
# inverters
proc scan_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}

set chain_count [setting SCAN_CHAINS]
set fab_chain [setting SCAN_FAB_CHAIN]
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set domains {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        set end "loop at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $index
      lappend domains [clock_port [$inst findITerm CLK]]
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] >= 1} {
      set end [lindex $ports 0 1]
      if {[list port "scan_out\[$index\]"] in $ports} {
        set end "scan_out\[$index\]"
      }
      break
    } else {
      set end "a fork of [llength $flops] scan inputs"
      break
    }
  }
  lappend lengths $length
  set domains [lsort -unique $domains]
  set clock [expr {$index == $fab_chain ? "clk_fab" : "clk_core"}]
  check {$end eq "scan_out\[$index\]"} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($end)"
  check {$length > 0 && $domains eq $clock} "chain $index holds only $clock flops ($length, $domains)"
  check {$last ne "" && ![string match *first_stage* [$last getName]]} \
    "chain $index does not end on a synchronizer first stage"
}

set core_lengths [lrange $lengths 0 [expr {$fab_chain - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {$spread <= 1} "clk_core chains are balanced ($core_lengths)"

set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr missing
  }
}
check {$missing == 0} "every scan flop is on a chain ($missing left out)"

# A gated flop shifts only if its gate opens on scan_en
set gates 0
set untied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[buffered_port [$inst findITerm SE]] ne "scan_en"} {
    lappend untied [$inst getName]
  }
}
check {$gates > 0} "clock gates found ($gates)"
check {[llength $untied] == 0} "every clock gate takes scan_en on SE ([llength $untied] do not: [lrange $untied 0 3])"

puts [expr {$failures ? "CHECK FLOORPLAN FAIL: $failures" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]

# ==============================================================================
# scan_stitch.tcl : scan chains by location and scan_en tree
# ==============================================================================
# Chains 0 to 6 take the clk_core scan flops and chain 7 the clk_fab ones, so
# no chain crosses a clock domain. Each domain's functional flops are cut into
# vertical slabs, one a chain, which the chain climbs in strips. The
# spare flops follow as the chain's tail, from the top of the slab through
# its islands down to scan_out. SDFH has only QN, so every stage inverts.

source [file join [file dirname [info script]] common.tcl]

load_stage

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count [env_words SCAN_CHAINS]
set fab_chain   [env_words SCAN_FAB_CHAIN]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Traced back through buffers, inverters and clock gates to a clock port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master -> kind]} {
      set input [expr {$kind eq "ICG" ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------------------
# Functional order by location
# ------------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sort_by {insts axis {order -increasing}} {
  set keyed [lmap inst $insts { list $inst [lindex [center $inst] $axis] }]
  return [lmap entry [lsort -integer $order -index 1 $keyed] { lindex $entry 0 }]
}

# Strips up and down a slab, an odd count, so that the functional part ends
# at the top, where the spare tail starts
proc serpentine {insts} {
  set strips [env_words SCAN_STRIPS]
  if {$strips % 2 == 0} {
    error "SCAN_STRIPS must be odd"
  }
  set by_x [sort_by $insts 0]
  set total [llength $by_x]
  set result {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {($strip * $total) / $strips}]
    set last  [expr {(($strip + 1) * $total) / $strips - 1}]
    set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend result {*}[sort_by [lrange $by_x $first $last] 1 $order]
  }
  return $result
}

# West to east slabs of the given sizes
proc slabs {insts sizes} {
  set by_x [sort_by $insts 0]
  set result {}
  set first 0
  foreach size $sizes {
    lappend result [serpentine [lrange $by_x $first [expr {$first + $size - 1}]]]
    incr first $size
  }
  return $result
}

proc equal_sizes {total count} {
  return [lmap index [lsearch -all [lrepeat $count x] x] {
    expr {(($index + 1) * $total) / $count - ($index * $total) / $count}
  }]
}

# A chain must not end on a synchronizer's first stage, because its output
# would then reach a port unsynchronized
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "a scan chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set tail [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $tail
  }
  return $chain
}

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------
# An unused spare flop holds an unknown state from power-up on, so its output
# must reach no functional flop's scan input. Each chain carries its spares
# as one tail after its last functional flop, island by island.
set islands [dict create]
set island_clock [dict create]
foreach port [dict keys $domains] {
  set functional {}
  foreach inst [dict get $domains $port] {
    if {[regexp {^spare_([0-9]+)_dff_[0-9]+$} [$inst getName] -> island]} {
      dict lappend islands $island $inst
      dict set island_clock $island $port
    } else {
      lappend functional $inst
    }
  }
  dict set domains $port $functional
}

proc island_center {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Core islands go to the core chains in runs of equal size from west to
# east, so that each chain's islands lie in one region beside its slab
set core_islands {}
set fab_islands {}
foreach island [lsort [dict keys $islands]] {
  set entry [list $island {*}[island_center [dict get $islands $island]]]
  if {[dict get $island_clock $island] eq "clk_core"} {
    lappend core_islands $entry
  } else {
    lappend fab_islands $entry
  }
}
set core_islands [lsort -integer -index 1 [lsort -integer -index 2 $core_islands]]
set core_chain_count [expr {$chain_count - 1}]
set island_groups {}
set first 0
foreach size [equal_sizes [llength $core_islands] $core_chain_count] {
  lappend island_groups [lrange $core_islands $first [expr {$first + $size - 1}]]
  incr first $size
}
lappend island_groups $fab_islands

# Chain lengths stay equal: a chain with fewer spares takes more flops
proc spare_count {group} {
  set count 0
  foreach entry $group {
    incr count [llength [dict get $::islands [lindex $entry 0]]]
  }
  return $count
}
set core_functional [dict get $domains clk_core]
set core_total [llength $core_functional]
foreach group [lrange $island_groups 0 end-1] {
  incr core_total [spare_count $group]
}
set sizes {}
foreach group [lrange $island_groups 0 end-1] length [equal_sizes $core_total $core_chain_count] {
  lappend sizes [expr {$length - [spare_count $group]}]
}

set chains {}
foreach chain [slabs $core_functional $sizes] {
  lappend chains $chain
}
lappend chains [serpentine [dict get $domains clk_fab]]
if {$fab_chain != [llength $chains] - 1} {
  error "the clk_fab chain must be the last of $chain_count"
}

# Shortest path from the last functional flop through every island of the
# group to the chain's scan_out, over all island orders
proc tail_order {start group end} {
  set count [llength $group]
  if {$count == 0} {
    return {}
  }
  set points [lmap entry $group { lrange $entry 1 2 }]
  set best [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set best [list [expr {1 << $index}] $index] [list [distance $start [lindex $points $index]] {}]
  }
  set full [expr {(1 << $count) - 1}]
  for {set mask 1} {$mask <= $full} {incr mask} {
    for {set last 0} {$last < $count} {incr last} {
      if {![dict exists $best [list $mask $last]]} continue
      lassign [dict get $best [list $mask $last]] cost previous
      for {set next 0} {$next < $count} {incr next} {
        if {$mask & (1 << $next)} continue
        set key [list [expr {$mask | (1 << $next)}] $next]
        set total [expr {$cost + [distance [lindex $points $last] [lindex $points $next]]}]
        if {![dict exists $best $key] || $total < [lindex [dict get $best $key] 0]} {
          dict set best $key [list $total $last]
        }
      }
    }
  }
  set finish -1
  for {set last 0} {$last < $count} {incr last} {
    set total [expr {[lindex [dict get $best [list $full $last]] 0] + [distance [lindex $points $last] $end]}]
    if {$finish < 0 || $total < $finish_cost} {
      set finish $last
      set finish_cost $total
    }
  }
  set order {}
  set mask $full
  set last $finish
  while {$last ne ""} {
    set order [linsert $order 0 [lindex $group $last 0]]
    set previous [lindex [dict get $best [list $mask $last]] 1]
    set mask [expr {$mask & ~(1 << $last)}]
    set last $previous
  }
  return $order
}

# An island's flops run from the one nearest the previous stage
proc island_order {flops from} {
  set order {}
  while {[llength $flops] > 0} {
    set keyed [lmap inst $flops { list $inst [distance $from [center $inst]] }]
    set nearest [lindex [lsort -integer -index 1 $keyed] 0 0]
    lappend order $nearest
    set from [center $nearest]
    set flops [lsearch -all -inline -not -exact $flops $nearest]
  }
  return $order
}

set tails {}
foreach chain $chains group $island_groups index [lsearch -all [lrepeat [llength $chains] x] x] {
  set from [center [lindex $chain end]]
  set tail {}
  foreach island [tail_order $from $group [port_center "scan_out\[$index\]"]] {
    set flops [island_order [dict get $islands $island] $from]
    lappend tail {*}$flops
    set from [center [lindex $flops end]]
  }
  if {[llength $tail] == 0} {
    lset chains $index [fix_chain_end [lindex $chains $index]]
  }
  lappend tails $tail
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Tie cells left without a load once the scan outputs are rewired
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  # Spare and revision ties are under dont_touch and stay
  if {[$net isDoNotTouch]} return
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Tail links longer than SCAN_TAIL_LINK get buffers at even steps, since an
# x1 flop's output passes the slew limit near 39 um. Points that fall on a
# macro move to its nearest edge.
set tail_link [dbu [env_words SCAN_TAIL_LINK]]
set tail_master [$db findMaster [env_words SCAN_TAIL_BUFFER]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set tail_buffers 0
set tail_wire 0

proc off_macros {x y} {
  set clearance [dbu 1.0]
  foreach box $::macro_boxes {
    set x_min [expr {[$box xMin] - $clearance}]
    set x_max [expr {[$box xMax] + $clearance}]
    set y_min [expr {[$box yMin] - $clearance}]
    set y_max [expr {[$box yMax] + $clearance}]
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                    [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] _ x y
  }
  return [list $x $y]
}

# The net that reaches the far end, after any buffers
proc buffered {net from to} {
  set length [distance $from $to]
  incr ::tail_wire $length
  set steps [expr {($length + $::tail_link - 1) / $::tail_link}]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set step 1} {$step < $steps} {incr step} {
    set name "scan_tail_buffer_$::tail_buffers"
    incr ::tail_buffers
    set inst [odb::dbInst_create $::block $::tail_master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set x [expr {$x0 + (($x1 - $x0) * $step) / $steps}]
    set y [expr {$y0 + (($y1 - $y0) * $step) / $steps}]
    $inst setLocation {*}[off_macros $x $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set net $output
  }
  return $net
}

set index 0
foreach chain $chains tail $tails {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  set wire_before $tail_wire
  set buffers_before $tail_buffers
  set from [center [lindex $chain end]]
  foreach inst $tail {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [buffered $previous $from [center $inst]]
    set previous [output_net $inst]
    set from [center $inst]
  }
  if {[llength $tail] > 0} {
    set previous [buffered $previous $from [port_center "scan_out\[$index\]"]]
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL"} {
    remove_dead_ties $old
  }
  set chain [concat $chain $tail]
  lset chains $index $chain
  puts [format "scan chain %d: %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts [format "scan tail %d: %d spares in %d islands, %.1f um, %d buffers" $index [llength $tail] \
    [llength [lindex $island_groups $index]] [microns [expr {$tail_wire - $wire_before}]] \
    [expr {$tail_buffers - $buffers_before}]]
  incr index
}
puts [format "scan tails: %.1f um of links, %d buffers" [microns $tail_wire] $tail_buffers]

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------
# Gates that synthesis inferred come with SE tied low. Every ICG takes scan_en,
# so that the flops behind it are clocked while they shift.
set scan_enable [$block findNet scan_en]
set gates {}
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {$old ne "NULL"} {
    remove_dead_ties $old
  }
}
puts "clock gates: [llength $gates], SE of $retied moved to scan_en"

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Leaf buffers take runs of SE pins along the chains, a second level takes the
# leaves, and the port drives one root buffer
set fanout [env_words SCAN_EN_FANOUT]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_count 0

proc add_buffer {input_net loads x y} {
  set name "scan_en_buffer_$::buffer_count"
  incr ::buffer_count
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc build_level {input_net loads} {
  set buffers {}
  for {set first 0} {$first < [llength $loads]} {incr first $::fanout} {
    set group [lrange $loads $first [expr {$first + $::fanout - 1}]]
    lappend buffers [add_buffer $input_net $group {*}[centroid $group]]
  }
  return [lmap buffer $buffers { $buffer findITerm A }]
}

# Clock gates follow the flops, in slabs of their own, so that each leaf
# buffer drives gates that lie close together
set leaf_loads {}
foreach chain $chains {
  foreach inst $chain {
    lappend leaf_loads [$inst findITerm SE]
  }
}
foreach slab [slabs $gates [expr {$chain_count - 1}]] {
  foreach inst $slab {
    lappend leaf_loads [$inst findITerm SE]
  }
}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $leaf_loads} {
    lappend leaf_loads $iterm
  }
}
set level [build_level $scan_enable $leaf_loads]
while {[llength $level] > 1} {
  set level [build_level $scan_enable $level]
}
puts "scan_en tree: $buffer_count buffers, [llength $leaf_loads] loads"

foreach inst $gates {
  if {[buffered_port [$inst findITerm SE]] ne "scan_en"} {
    error "clock gate [$inst getName] does not take scan_en"
  }
}

# A spare clock gate's functional enable shares SE's scan_en net, so its
# flops stop in the functional mode and shift in scan. A tie cell would hold
# it low too, but the timer then stops the clock at the gate with SE high as
# well, and the flops' shift paths go untimed. The gates are held from here
# on; the clock tree stage lifts this while it rewires their clock pins.
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_icg_[0-9]+$} [$inst getName]]} {
    [$inst findITerm ENA] connect [[$inst findITerm SE] getNet]
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spare clock gates held: $held"

global_connect
detailed_placement
check_placement -verbose

save_stage {def verilog}

# ==============================================================================
# scan_stitch.tcl : scan chains by location and scan_en tree
# ==============================================================================
# Chains 0 to 6 take the clk_core scan flops and chain 7 the clk_fab ones, so
# no chain crosses a clock domain. Each domain's flops are cut into vertical
# slabs of equal count, one a chain, and a chain runs up the west half of its
# slab and down the east half, so that it starts and ends at the south edge
# with the scan ports. SDFH has only QN, so every stage inverts.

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
# Order by location
# ------------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half and down the east half of a slab
proc serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [center $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 0 }]
  set up   [lsort -integer -index 1 [lmap inst $west { list $inst [lindex [center $inst] 1] }]]
  set down [lsort -integer -decreasing -index 1 [lmap inst $east { list $inst [lindex [center $inst] 1] }]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Equal slabs from west to east
proc slabs {insts count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [center $inst] 0] }]] { lindex $entry 0 }]
  set total [llength $by_x]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $total) / $count}]
    set last  [expr {(($index + 1) * $total) / $count - 1}]
    lappend result [serpentine [lrange $by_x $first $last]]
  }
  return $result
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

set core_chains [slabs [dict get $domains clk_core] [expr {$chain_count - 1}]]
set chains {}
foreach chain $core_chains {
  lappend chains [fix_chain_end $chain]
}
lappend chains [fix_chain_end [serpentine [dict get $domains clk_fab]]]
if {$fab_chain != [llength $chains] - 1} {
  error "the clk_fab chain must be the last of $chain_count"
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

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL"} {
    remove_dead_ties $old
  }
  puts [format "scan chain %d: %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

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

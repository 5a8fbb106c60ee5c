# ==============================================================================
# cts.tcl : clock trees, timing repair after them
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 0
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock gates in LVT
# ------------------------------------------------------------------------------
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the net
# ------------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is built.
set sram_clock_pins {}
foreach macro [sram_instances] {
  set pin [$macro findITerm clk]
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The tool's own bounds on skew and leaf slew come from its make include.
# The tree's SLVT buffers are released from the flow's bar until the macros
# hang on the tree.
set clock_cells [lsort -unique [concat [env_words CTS_BUFFERS] [env_words CTS_ROOT_BUFFER] [env_words CTS_MACRO_BUFFER]]]
unset_dont_use $clock_cells

# The spare clock gates are held under dont_touch, which would keep the tree
# builder from rewiring their clock pins, so the hold is lifted for the tree
set spare_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_icg_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spare_gates $inst
  }
}

clock_tree_synthesis \
  -buf_list  [env_words CTS_BUFFERS] \
  -root_buf  [env_words CTS_ROOT_BUFFER] \
  -apply_ndr none \
  {*}[env_words CTS_TOOL_OPTIONS]

foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, fed from a net on
# the path from the root to the nearest ungated leaf buffer. A fixed choice of
# two levels above that leaf gave arrivals from 261 to 311 ps against a mean
# of 323 ps at the registers, because the levels of the tree differ in delay
# from branch to branch, and skew reached 85 ps. So the net is chosen by its
# estimated arrival: the driver's output arrival, the wire from the driver to
# the macro pin and one stage of the macro buffer come closest to the mean
# arrival at the registers. Without the wire the routed macro pins came 2 to
# 21 ps later than predicted, and the bank 0 pin set the insertion delay of
# the whole tree (351.6 ps). On the leaf net
# itself the bare pin took 25 fF and up to 30 um of wire, and its slew reached
# 97 ps, so the leaf net is never chosen.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_total 0.0
set register_count 0
foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set master [[[$block findInst [get_full_name [get_property $clock_pin instance]]] getMaster] getName]
  if {[string match ICG* $master]} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  # Spare flops stop in the functional mode and have no arrival
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  set register_total [expr {$register_total + $arrival}]
  incr register_count
}
set register_mean [expr {$register_total / $register_count}]
set macro_stage [env_words CTS_MACRO_STAGE]
set macro_wire [env_words CTS_MACRO_WIRE]
puts [format "sram clock: mean register arrival %.1f ps over %d pins" $register_mean $register_count]

proc driver_arrival {net} {
  set driver [net_driver $net]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set macro_buffer [env_words CTS_MACRO_BUFFER]
set choices {}
foreach entry $sram_clock_pins {
  lassign $entry pin port
  lassign [iterm_center $pin] pin_x pin_y
  set leaf NULL
  set best_distance 1e30
  foreach clock_net [clock_nets $port] {
    lassign $clock_net net depth gated
    if {$gated || $depth < 2 || ![is_leaf_net $net]} continue
    lassign [iterm_center [net_driver $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  if {$leaf eq "NULL"} {
    error "no leaf net of $port for [[$pin getInst] getName]"
  }

  # Nets above the leaf buffer, up to the port
  set best NULL
  set best_error 1e30
  set net [[[net_driver $leaf] getInst] findITerm A]
  set net [$net getNet]
  while {![catch {net_driver $net} driver] && [is_clock_repeater [[$driver getInst] getMaster]]} {
    lassign [iterm_center $driver] x y
    set wire [expr {$macro_wire * [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
    set predicted [expr {[driver_arrival $net] + $wire + $macro_stage}]
    set error [expr {abs($predicted - $register_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_predicted $predicted
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$best eq "NULL"} {
    error "no clock net above [$leaf getName] for [[$pin getInst] getName]"
  }
  lappend choices [list $pin $best $best_predicted [$leaf getName] $best_distance]
}

# Every choice is made before the first pin is hung, so that no macro net is
# taken for a register leaf
foreach choice $choices {
  lassign $choice pin parent predicted leaf distance
  set macro [$pin getInst]
  lassign [iterm_center $pin] pin_x pin_y
  $pin connect $parent

  set box [$macro getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set buffer_x [expr {[microns [$box xMax]] + 1.5}]
  } else {
    set buffer_x [expr {[microns [$box xMin]] - 1.5}]
  }
  set buffer_name [string map {. _} [$macro getName]]_clock
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$macro getName]/clk] \
    -location [list $buffer_x [microns $pin_y]] -buffer_name $buffer_name -net_name $buffer_name
  puts [format "sram clock: %s from %s, predicted %.1f ps, nearest leaf %s %.1f um away" [$macro getName] \
    [$parent getName] $predicted $leaf [microns $distance]]
}
set_dont_use [env_words PNR_DONT_USE]
detailed_placement

# ------------------------------------------------------------------------------
# Root nets on a wide rule
# ------------------------------------------------------------------------------
# Trunk nets of clk_core that feed only repeaters, down to CTS_ROOT_LEVELS
create_ndr -name clock_root -width {M6:M7 *2} -spacing {M6:M7 *2}
set root_levels [env_words CTS_ROOT_LEVELS]
foreach clock_net [clock_nets clk_core] {
  lassign $clock_net net depth gated
  if {$depth >= $root_levels || [is_leaf_net $net]} continue
  assign_ndr -ndr clock_root -net [$net getName]
  puts "root rule: [$net getName] (level $depth)"
}

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again
set ::clock_tree_built 1
read_sdc [env_words FUNC_SDC]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design_with_test_nets
repair_timing -setup -setup_margin [env_words SETUP_MARGIN]
repair_timing -hold -hold_margin [env_words HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 4_cts {
  report_cts
}

save_stage {def verilog}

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
# The tool's own bounds on skew and leaf slew come from its make include
clock_tree_synthesis \
  -buf_list  [env_words CTS_BUFFERS] \
  -root_buf  [env_words CTS_ROOT_BUFFER] \
  -apply_ndr none \
  {*}[env_words CTS_TOOL_OPTIONS]

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# two levels above the nearest ungated leaf buffer, so that the buffer and
# the wire to it take the place of one level of the tree. Most registers
# beside the banks are gated, and the nearest ungated leaf buffer was up to
# 83 um away, so a buffer fed one level above it arrived at 353 ps at the
# slow corner. On the leaf net itself the bare pin took 25 fF and up to
# 30 um of wire, and its slew reached 97 ps.
set macro_buffer [env_words CTS_MACRO_BUFFER]
set choices {}
foreach entry $sram_clock_pins {
  lassign $entry pin port
  lassign [iterm_center $pin] pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach clock_net [clock_nets $port] {
    lassign $clock_net net depth gated
    if {$gated || $depth < 2 || ![is_leaf_net $net]} continue
    lassign [iterm_center [net_driver $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf net of $port for [[$pin getInst] getName]"
  }
  lappend choices [list $pin [[net_driver $best] getInst] $best_distance]
}

# Every choice is made before the first pin is hung, so that no macro net is
# taken for a register leaf
foreach choice $choices {
  lassign $choice pin leaf_buffer distance
  set macro [$pin getInst]
  lassign [iterm_center $pin] pin_x pin_y
  set parent [[$leaf_buffer findITerm A] getNet]
  if {![catch {net_driver $parent} driver] && [is_clock_repeater [[$driver getInst] getMaster]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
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
  puts [format "sram clock: %s from %s, beside leaf buffer %s %.1f um away" [$macro getName] \
    [$parent getName] [$leaf_buffer getName] [microns $distance]]
}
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

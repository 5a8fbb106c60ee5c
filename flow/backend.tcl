# ==============================================================================
# backend.tcl : corners, clock network queries and stage reports
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
proc read_corner_liberty {} {
  define_corners slow fast
  foreach lib [env_words SLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [env_words FAST_LIBS] {
    read_liberty -corner fast $lib
  }
  set_dont_use [env_words PNR_DONT_USE]
}

# The constraints are read as sign-off reads them once the tree is built
proc load_backend_stage {{tree_built 1}} {
  read_corner_liberty
  read_db [env_words STAGE_IN]
  set ::clock_tree_built $tree_built
  read_sdc [env_words FUNC_SDC]
  set_wire_values
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [env_words SIGNAL_LAYERS] -clock [env_words CLOCK_TRUNK_LAYERS]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# scan_en and test_mode are constant under case analysis in both modes, so the
# timer reports no slew on their buffer trees and repair passes them by. Sign-off
# still holds those nets to the slew limit, so they are repaired without it.
proc repair_design_with_test_nets {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 $test_ports
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
proc is_clock_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Nets of a clock from its port down, each as {net depth gated}, where gated
# says that a clock gate stands between the port and the net
proc clock_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found {}
  set queue [list [list $start 0 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth gated
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_repeater $master]} {
        set next_gated $gated
      } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_gated 1
      } else {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {$depth + 1}] $next_gated]
    }
  }
  return $found
}

# A net that reaches a register or macro clock pin
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || (![is_clock_repeater $master] && ![is_clock_gate $master])} {
      return 1
    }
  }
  return 0
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc cell_counts {} {
  set counts [dict create R 0 L 0 SL 0 macro 0 physical 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Timing of the stage at both corners, written to the stage's report
proc write_stage_report {name {extra {}}} {
  set counts [cell_counts]
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  with_output_to_variable text {
    puts "$name at the slow and fast corners\n"
    puts [format "cells %d (RVT %d, LVT %d, SLVT %d, %.1f%% SLVT), macros %d" $cells \
      [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
      [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}] [dict get $counts macro]]
    report_design_area
    puts ""
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    foreach corner {slow fast} {
      puts "\n--- corner $corner"
      report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
      report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
      report_clock_latency -scenes $corner
      report_clock_skew -scenes $corner
      report_clock_skew -hold -scenes $corner
    }
    puts ""
    report_checks -path_delay max -group_path_count 3 -scenes slow -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -scenes fast -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    if {$extra ne ""} {
      uplevel 1 $extra
    }
  }
  set report [file join [env_words REPORTS] $name.rpt]
  set channel [open $report.tmp w]
  puts $channel $text
  close $channel
  file rename -force $report.tmp $report
  puts $text
}

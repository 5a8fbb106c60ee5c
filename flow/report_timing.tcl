# ==============================================================================
# report_timing.tcl : placed timing at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report [env_words STAGE_OUT]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell counts by threshold voltage
# ------------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0 macro 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

with_output_to_variable text {
  puts "Placed timing at the slow corner, with derates and estimated wires\n"
  puts [format "cells %d (RVT %d, LVT %d, SLVT %d, %.1f%% SLVT), macros %d" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}] [dict get $counts macro]]
  report_design_area
  puts ""
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts ""
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set channel [open $report.tmp w]
puts $channel $text
close $channel
file rename -force $report.tmp $report

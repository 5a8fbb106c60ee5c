# ==============================================================================
# eco.tcl : timing and limit repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

set start_ms [clock milliseconds]

load_backend_stage

set_global_routing_layer_adjustment [env_words SIGNAL_LAYERS] [env_words GRT_ADJUSTMENT]

set reports [env_words REPORTS]
set stage_name [file rootname [file tail [env_words STAGE_OUT]]]
set block [ord::get_db_block]
set setup_margin [env_words SETUP_MARGIN]
set hold_margin [env_words ECO_HOLD_MARGIN]
set corners {slow fast}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
# The extraction rules hold one process corner, so one extraction serves both
# timing corners
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc failing_ends {delay corner} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Sign-off holds the scan_en and test_mode trees to the limits, so they are
# counted without case analysis
proc limit_violations {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set counts [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $test_ports
  return $counts
}

proc timing_summary {} {
  set summary [limit_violations]
  foreach corner $::corners {
    foreach {check delay side} {setup max -max hold min -min} {
      dict set summary $corner $check wns [worst_slack $side -scene $corner]
      dict set summary $corner $check tns [total_negative_slack $side -scene $corner]
      dict set summary $corner $check ends [failing_ends $delay $corner]
    }
  }
  return $summary
}

proc report_final_timing {title} {
  puts "\n=== $title\n"
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc worst_of {summary check} {
  set worst 1e30
  foreach corner $::corners {
    set worst [expr {min($worst, [dict get $summary $corner $check wns])}]
  }
  return $worst
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Terminals of each signal net, and whether it has wire
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [list [lsort $terms] [expr {[$net getWire] ne "NULL"}]]
  }
  return $nets
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc microns_text {x y} {
  format "(%.3f, %.3f)" [microns $x] [microns $y]
}

# ------------------------------------------------------------------------------
# Timing of the routed database
# ------------------------------------------------------------------------------
read_extracted_parasitics $reports/${stage_name}_before.spef
set before [timing_summary]
report_final_timing "Routed database before the ECO"

set cells_before [cell_snapshot]
set nets_before [net_snapshot]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Limits and setup are repaired only where their check fails, by a broken
# limit or negative slack, and setup then aims at the flow's margin. Hold is
# repaired wherever an end misses ECO_HOLD_MARGIN, and the tool options pad
# those ends alone. Padding every end, as the tool does by default, cost 7 ps
# of slow-corner setup on the m_axis_tready path in the first routed run.
global_route -start_incremental

set repairs {}
set limits [limit_violations]
if {[dict get $limits slew] + [dict get $limits capacitance] > 0} {
  repair_design_with_test_nets
  lappend repairs "repair_design: [dict get $limits slew] slew and [dict get $limits capacitance] capacitance violations"
} else {
  lappend repairs "repair_design: not run, no slew or capacitance violation"
}

# Hold comes first and may take setup slack from the ends that it pads. The
# m_axis_tready path to fifo_count[2] met hold by 5.4 ps with 26 ps of setup,
# and the smallest hold buffer costs 27 ps of setup there, so the hold repair
# alone left it as it was. The setup repair below gets that slack back by
# sizing.
set worst_hold [worst_of [timing_summary] hold]
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations {*}[env_words ECO_HOLD_TOOL_OPTIONS]
  lappend repairs [format "repair_timing -hold: worst %.2f ps, repaired to a margin of %s ps" $worst_hold $hold_margin]
} else {
  lappend repairs [format "repair_timing -hold: not run, worst %.2f ps" $worst_hold]
}

# Spare flops stop in the functional mode, so the scan links out of them are
# timed in shift alone, where their clock gates pass the clock. Sign-off found
# 34 such links up to 19.8 ps short of hold at the fast corner. They are
# repaired here with scan_en left free, which opens those gates. The summary
# procedure holds scan_en again, so the worst slack is read directly.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set worst_spare_hold 1e30
foreach corner $corners {
  set worst_spare_hold [expr {min($worst_spare_hold, [worst_slack -min -scene $corner])}]
}
if {$worst_spare_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations {*}[env_words ECO_HOLD_TOOL_OPTIONS]
  lappend repairs [format "repair_timing -hold, scan_en free: worst %.2f ps, repaired to a margin of %s ps" \
    $worst_spare_hold $hold_margin]
} else {
  lappend repairs [format "repair_timing -hold, scan_en free: not run, worst %.2f ps" $worst_spare_hold]
}
set_case_analysis 0 $scan_enable

# Logic and the clock tree stay as routed, and so do the hold buffers: setup
# is repaired by sizing and buffering alone
set worst_setup [worst_of [timing_summary] setup]
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
    -skip_buffer_removal
  lappend repairs [format "repair_timing -setup: worst %.2f ps, repaired to a margin of %s ps" $worst_setup $setup_margin]
} else {
  lappend repairs [format "repair_timing -setup: not run, worst %.2f ps" $worst_setup]
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now eq [dict get $cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
set cells_after [cell_snapshot]
set added {}
set resized {}
set moved {}
set removed {}
set touched_cells [dict create]
dict for {name now} $cells_after {
  lassign $now master x y orient
  if {![dict exists $cells_before $name]} {
    lappend added [format "added    %-40s %-24s at %s" $name $master [microns_text $x $y]]
    dict set touched_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] old_master old_x old_y old_orient
  if {$master ne $old_master} {
    lappend resized [format "resized  %-40s %-24s from %s" $name $master $old_master]
    dict set touched_cells $name 1
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [format "moved    %-40s %-24s %s to %s" $name $master \
      [microns_text $old_x $old_y] [microns_text $x $y]]
    dict set touched_cells $name 1
  }
}
dict for {name old} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed [format "removed  %-40s %s" $name [lindex $old 0]]
  }
}

# A net is routed again when its terminals changed, when one of its cells was
# added, resized or moved, or when the repair took its wire away
set nets_after [net_snapshot]
set reroute {}
dict for {name now} $nets_after {
  lassign $now terms wired
  set stale [expr {![dict exists $nets_before $name]}]
  if {!$stale} {
    lassign [dict get $nets_before $name] old_terms old_wired
    set stale [expr {$terms ne $old_terms || ($old_wired && !$wired)}]
  }
  if {!$stale} {
    foreach term $terms {
      if {[dict exists $touched_cells [string range $term 0 [string last / $term]-1]]} {
        set stale 1
        break
      }
    }
  }
  if {$stale && [llength $terms] > 1} {
    lappend reroute $name
  }
}
set removed_nets [llength [lmap name [dict keys $nets_before] {
  if {[dict exists $nets_after $name]} continue
  set name
}]]

set changed_cells [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]

# ------------------------------------------------------------------------------
# Incremental routes
# ------------------------------------------------------------------------------
foreach name $reroute {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $reports/${stage_name}_congestion.rpt

# An ECO route can stop with DRT-1231 on a pin of a net that the repair did
# not touch. That net loses its wire as well, and the route is run again.
lassign [split [env_words SIGNAL_LAYERS] -] bottom_layer top_layer
set access_retries {}
if {[llength $reroute] > 0} {
  while {[catch {
    detailed_route \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer    $top_layer \
      -output_drc           $reports/${stage_name}_drc.rpt \
      -verbose 1
  } message]} {
    if {![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error $message
    }
    if {[llength $access_retries] >= 10} {
      error "detailed routing still stops with DRT-1231 after 10 nets were routed again: $access_retries"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is on no net: $message"
    }
    set net [$iterm getNet]
    puts "DRT-1231 at $pin: net [$net getName] is routed again"
    lappend access_retries [$net getName]
    lappend reroute [$net getName]
    global_route -start_incremental
    destroy_wire $net
    global_route -end_incremental
  }

  set antenna_violations [check_antennas -report_file $reports/${stage_name}_antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO route"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# An unchanged database is copied, since writing it anew changes its bytes,
# and dated now, since the copy keeps the input's date. A changed one is
# written ahead of the extraction below, which drops the router's patches in
# OpenROAD.
set out [env_words STAGE_OUT]
set changed [expr {$changed_cells > 0 || [llength $reroute] > 0}]
write_def [file rootname $out].def
if {$changed} {
  write_db $out.tmp
} else {
  file copy -force [env_words STAGE_IN] $out.tmp
  file mtime $out.tmp [clock seconds]
}

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------
if {$changed} {
  read_extracted_parasitics $reports/${stage_name}_after.spef
  set after [timing_summary]
  report_final_timing "Database after the ECO"
} else {
  set after $before
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
set lines {}
lappend lines "ECO of the routed database at the slow and fast corners, extracted parasitics"
lappend lines ""
lappend lines "input   [env_words STAGE_IN]"
lappend lines "output  $out"
lappend lines [format "time    %.0f s" $seconds]
lappend lines ""
lappend lines "Slack in ps before and after the ECO, and the count of endpoints with negative slack"
lappend lines ""
lappend lines [format "%-6s %-6s %10s %10s %10s %10s %11s %10s" corner check "WNS before" "WNS after" \
  "TNS before" "TNS after" "ends before" "ends after"]
foreach corner $corners {
  foreach check {setup hold} {
    lappend lines [format "%-6s %-6s %10.2f %10.2f %10.2f %10.2f %11d %10d" $corner $check \
      [dict get $before $corner $check wns] [dict get $after $corner $check wns] \
      [dict get $before $corner $check tns] [dict get $after $corner $check tns] \
      [dict get $before $corner $check ends] [dict get $after $corner $check ends]]
  }
}
lappend lines ""
lappend lines "Limit violations at either corner, scan_en and test_mode trees included"
lappend lines ""
lappend lines [format "%-16s %6s %6s" limit before after]
foreach limit {slew capacitance} {
  lappend lines [format "%-16s %6d %6d" "max $limit" [dict get $before $limit] [dict get $after $limit]]
}
lappend lines ""
lappend lines "Repairs"
lappend lines ""
foreach repair $repairs {
  lappend lines "  $repair"
}
lappend lines ""
lappend lines "Changes"
lappend lines ""
lappend lines [format "  cells added    %6d" [llength $added]]
lappend lines [format "  cells resized  %6d" [llength $resized]]
lappend lines [format "  cells moved    %6d" [llength $moved]]
lappend lines [format "  cells removed  %6d" [llength $removed]]
lappend lines [format "  nets removed   %6d" $removed_nets]
lappend lines [format "  nets rerouted  %6d" [llength $reroute]]
if {[llength $access_retries] > 0} {
  lappend lines "  routed again after DRT-1231: $access_retries"
}
lappend lines ""
set listing [concat $added $resized $moved $removed [lmap name $reroute {format "rerouted %s" $name}]]
set shown 60
if {!$changed} {
  lappend lines "No change: no check failed, and the database is written unchanged."
} else {
  lappend lines {*}[lrange $listing 0 [expr {$shown - 1}]]
  if {[llength $listing] > $shown} {
    lappend lines "and [expr {[llength $listing] - $shown}] more, listed in the log"
  }
}
set text [join $lines \n]

set report $reports/$stage_name.rpt
set channel [open $report.tmp w]
puts $channel $text
close $channel
file rename -force $report.tmp $report

puts "\n$text"
if {[llength $listing] > $shown} {
  puts "\nAll changes\n"
  puts [join $listing \n]
}

file rename -force $out.tmp $out

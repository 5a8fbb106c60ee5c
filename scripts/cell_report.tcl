# ==============================================================================
# cell_report.tcl : utilization and threshold-voltage shares
# ==============================================================================
# Run by the router on REPORT_DB. Utilization counts cells, taps and macros
# over the core, fill and decap excluded. The SLVT share counts logic cells
# only. Each miss prints a FAIL line, and the script exits 1 if there is one.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell_report: $name is not set"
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

set max_slvt_pct [setting MAX_SLVT_PCT]

read_db [setting REPORT_DB]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area {box} {
  expr {double([$box getDX]) * [$box getDY] / ($::units * $::units)}
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set fill_count 0
set unplaced   0
set unknown    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box_area [area [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $box_area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill_count
  } elseif {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $box_area}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
    set cell_area [expr {$cell_area + $box_area}]
  } else {
    lappend unknown $name
  }
}
set core_area [area [$block getCoreArea]]
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

puts "cells of [setting REPORT_DB]"
puts [format "%-16s %10d" "logic cells" $cells]
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts [format "%-16s %10d  %5.1f%%" $label [dict get $counts $vt] \
    [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0}]]
}
puts [format "%-16s %10d" "fill and decap" $fill_count]
puts [format "%-16s %10.1f um2" "cell area" $cell_area]
puts [format "%-16s %10.1f um2" "tap area" $tap_area]
puts [format "%-16s %10.1f um2" "macro area" $macro_area]
puts [format "%-16s %10.1f um2" "core area" $core_area]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
check {$cells > 0} "logic cells found"
check {[llength $unknown] == 0} "every cell is of a known kind ([lsort -unique $unknown])"
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
if {$cells > 0 && $core_area > 0} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%-16s %10.1f%%" utilization $utilization]
  check {$slvt_pct <= $max_slvt_pct} [format "SLVT share %.1f%%, at most %.1f%%" $slvt_pct $max_slvt_pct]
}

puts "cell_report: $failures failed"
exit [expr {$failures > 0}]

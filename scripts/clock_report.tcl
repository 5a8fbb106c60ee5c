# ==============================================================================
# clock_report.tcl : clk_core insertion delay and skew
# ==============================================================================
# Run by the router on REPORT_DB at the slow corner. Arrivals are the late
# arrivals of the rising edge at every clk_core register and macro clock pin,
# from SPEF files when REPORT_SPEF is given and from estimates otherwise. Each
# miss prints a FAIL line, and the script exits 1 if there is one.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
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

set max_insertion [setting CLOCK_MAX_INSERTION]
set max_skew      [setting CLOCK_MAX_SKEW]
set far_macro     [setting CLOCK_FAR_MACRO]
set top_bank      [setting CLOCK_TOP_BANK]

foreach lib [setting SLOW_LIBS] {
  read_liberty $lib
}
read_db [setting REPORT_DB]
set ::clock_tree_built 1
read_sdc [setting FUNC_SDC]
source [setting PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set source "extracted wires ($::env(REPORT_SPEF))"
} else {
  estimate_parasitics -placement
  set source "estimated wires"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set name [get_full_name [get_property $pin instance]]
  set master [[$block findInst $name] getMaster]
  if {[string match ICG* [$master getName]]} continue

  # Spare flops, whose clock gates stop them in the functional mode
  if {[regexp {^spare_[0-9]+_dff_[0-9]+$} $name]} {
    incr spare_flops
    continue
  }
  lappend sinks [get_full_name $pin]
}
puts "spare flops left out: $spare_flops"
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst getName]/clk
  }
}
foreach pin $macro_pins {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set total 0.0
set count 0
set latest ""
set earliest ""
set unclocked {}
foreach name $sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict set arrivals $name $arrival
  set total [expr {$total + $arrival}]
  incr count
  if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
    set latest $name
  }
  if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
    set earliest $name
  }
}

puts "clk_core at the slow corner, late arrivals with derates, $source"
puts [format "%-12s %6d" sinks $count]
check {$count > 0 && [llength $unclocked] == 0} "every clk_core sink has an arrival ([llength $unclocked] without)"
foreach name [lrange $unclocked 0 9] {
  puts "  no arrival: $name"
}
if {$count == 0} {
  puts "clock_report: $failures failed"
  exit 1
}

set mean  [expr {$total / $count}]
set high  [dict get $arrivals $latest]
set low   [dict get $arrivals $earliest]
set skew  [expr {$high - $low}]
puts [format "%-12s %8.1f ps  %s" latest $high $latest]
puts [format "%-12s %8.1f ps  %s" earliest $low $earliest]
puts [format "%-12s %8.1f ps" mean $mean]
puts [format "%-12s %8.1f ps" skew $skew]

foreach macro $macro_pins {
  if {[dict exists $arrivals $macro]} {
    puts [format "%-12s %8.1f ps  %s" macro [dict get $arrivals $macro] $macro]
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
foreach {label pattern} [list "far store" $far_macro "top bank" $top_bank] {
  set matches [lsearch -all -inline -glob $macro_pins $pattern]
  check {[llength $matches] == 1 && [dict exists $arrivals [lindex $matches 0]]} "$label clock pin found ($pattern)"
  if {[llength $matches] == 1 && [dict exists $arrivals [lindex $matches 0]]} {
    set arrival [dict get $arrivals [lindex $matches 0]]
    check {$arrival <= $max_insertion} [format "%s arrival %.1f ps, at most %.1f ps" $label $arrival $max_insertion]
  }
}
check {$high <= $max_insertion} [format "insertion delay %.1f ps, at most %.1f ps" $high $max_insertion]
check {$skew <= $max_skew} [format "skew %.1f ps, at most %.1f ps" $skew $max_skew]

puts "clock_report: $failures failed"
exit [expr {$failures > 0}]

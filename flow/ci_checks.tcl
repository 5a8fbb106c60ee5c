# ==============================================================================
# ci_checks.tcl : constraints, macros and supply of a placed stage
# ==============================================================================
# Fails on a constraint that matches nothing, an unconstrained endpoint, a
# macro that is unplaced, off grid, outside the core or overlapping, illegal
# cell placement, a clock gate whose SE is not driven by scan_en, or a supply
# net whose shapes are not all joined, for the mode whose constraints
# CHECK_SDC names.

source [file join [file dirname [info script]] common.tcl]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# ------------------------------------------------------------------------------
# Queries that match nothing
# ------------------------------------------------------------------------------
# Each SDC query is wrapped so that an empty answer is counted, because the
# timer only warns about it
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

read_slow_liberty
read_db [env_words STAGE_IN]
set_wire_values
set block [ord::get_db_block]

set sdc [env_words CHECK_SDC]
read_sdc $sdc
foreach query $::empty_queries {
  fail "$sdc: '$query' matches nothing"
}

# Unconstrained endpoints and other gaps. Inputs without a delay are left out,
# because an asynchronous input (rst_core_n) has a bound instead.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -no_output_delay -loops -generated_clocks
}
# Spare flops stop in the functional mode, so their pins and the scan input
# or scan_out port behind each of them go untimed there. They are timed in
# shift, where this check allows no gap, so only those pins are let through,
# and only in func.
proc spare_gap {pin} {
  if {[regexp {^spare_[0-9]+_dff_[0-9]+/} $pin]} {
    return 1
  }

  # A chain's scan_out follows its spare tail, through tail buffers
  if {[regexp {^scan_out\[[0-9]+\]$} $pin]} {
    set net [[$::block findBTerm $pin] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return 0
      }
      if {[regexp {^spare_[0-9]+_dff_[0-9]+$} [$driver getName]]} {
        return 1
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }
  if {![regexp {^(.*)/SI$} $pin -> name]} {
    return 0
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^spare_[0-9]+_dff_[0-9]+$} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set gaps {}
set spare_gaps 0
set functional [string match *func_* [file tail $sdc]]
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There are [0-9]+ (unclocked register/latch pins|unconstrained endpoints)\.$} $line]} continue
  if {$functional && [regexp {^  (\S+)$} $line -> pin] && [spare_gap $pin]} {
    incr spare_gaps
    continue
  }
  lappend gaps $line
}
if {[llength $gaps] > 0} {
  fail "$sdc: check_setup reports gaps"
  puts [join $gaps "\n"]
}
puts "$sdc: $spare_gaps pins of spare flops and their scan successors untimed in this mode"
set report_lines [list "$sdc: read, [llength $::empty_queries] empty queries"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------
# Every ICG must open on scan_en, or the flops behind it cannot shift
set gates 0
set untied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[buffered_port [$inst findITerm SE]] ne "scan_en"} {
    lappend untied [$inst getName]
  }
}
if {$gates == 0} {
  fail "no clock gate found, not even the engine gate"
}
foreach name [lrange $untied 0 9] {
  fail "clock gate $name: SE is not driven by scan_en"
}
if {[llength $untied] > 10} {
  fail "[expr {[llength $untied] - 10}] more clock gates without scan_en on SE"
}
lappend report_lines "$gates clock gates, [llength $untied] without scan_en on SE"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set channel [open [env_words STAGE_OUT].tmp w]
foreach line $report_lines {
  puts $channel $line
}
foreach line $failures {
  puts $channel "FAIL $line"
}
puts $channel [expr {[llength $failures] ? "CI CHECKS FAIL" : "CI CHECKS PASS"}]
close $channel

if {[llength $failures]} {
  puts "CI CHECKS FAIL: [llength $failures] failures"
  exit 1
}
file rename -force [env_words STAGE_OUT].tmp [env_words STAGE_OUT]
puts "CI CHECKS PASS"

# ==============================================================================
# spare_report.tcl : spare islands and revision ties of a layout
# ==============================================================================
# Run by the router on SPARE_DB and written to SPARE_TXT. Every miss prints a
# FAIL line, and the script exits 1 if there is one.

source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}
proc fail {text} {
  puts "FAIL $text"
  lappend ::failures "FAIL $text"
}

read_db [env_words SPARE_DB]
set block [ord::get_db_block]
set commit [env_words SPARE_COMMIT]

set expected [dict create]
foreach entry [env_words SPARE_CELLS] {
  lassign [split $entry :] kind master count
  dict set expected $kind [list $master $count]
}
set gate_kinds {}
foreach kind [dict keys $expected] {
  if {$kind ni {dff icg tielo tiehi}} {
    lappend gate_kinds $kind
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock gate's CLK, through the clock tree's repeaters
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return "none"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "none"
}

proc has_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Spares by island
# ------------------------------------------------------------------------------
set islands [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> island kind index]} {
    dict lappend islands $island [list $kind $inst]
  } elseif {![$master isBlock] && [$inst isPlaced] && [$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
if {[dict size $islands] == 0} {
  fail "no spare cell in the layout"
}

set lines {}
set totals [dict create]
set enable_kinds [dict create]
set island_rows {}
foreach island [lsort [dict keys $islands]] {
  set members [dict get $islands $island]
  set counts [dict create]
  set llx 1e30
  set lly 1e30
  set urx -1e30
  set ury -1e30
  set clock "none"
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $kind
    dict incr totals $kind
    set box [$inst getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set lly [expr {min($lly, [$box yMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set ury [expr {max($ury, [$box yMax])}]

    if {![dict exists $expected $kind]} {
      fail "$name is of no spare kind"
      continue
    }
    if {$master ne [lindex [dict get $expected $kind] 0]} {
      fail "$name is $master, not [lindex [dict get $expected $kind] 0]"
    }
    if {![$inst isFixed]} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$kind ne "dff" && ![$inst isDoNotTouch]} {
      fail "$name lacks dont_touch"
    }

    # Inputs on the island's own low ties, outputs open. The clock gate's
    # pins are judged below.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {($kind eq "icg" && $pin in {CLK SE ENA}) || ($kind eq "dff" && $pin in {CLK SE SI})} continue
        set driver [driver_of $net]
        lassign {low low_* tielo_*} level net_pattern tie_pattern
        if {$net eq "NULL" || ![string match spare_${island}_$net_pattern [$net getName]] || $driver eq "NULL" ||
            ![string match spare_${island}_$tie_pattern [[$driver getInst] getName]]} {
          fail "$name/$pin is not tied $level by its island"
        } elseif {![$net isDoNotTouch]} {
          fail "tie net [$net getName] lacks dont_touch"
        }
      } elseif {[$iterm isOutputSignal] && $kind in $gate_kinds && $net ne "NULL"} {
        fail "$name/$pin drives net [$net getName]"
      }
    }

    switch $kind {
      dff {
        if {[driver_of [[$inst findITerm SI] getNet]] eq "NULL" &&
            [buffered_port [$inst findITerm SI]] eq ""} {
          fail "$name is on no scan chain (SI undriven)"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [$clock_net getName] ne "spare_${island}_gclk"} {
          fail "$name is not clocked by spare_${island}_gclk"
        }
      }
      icg {
        # Enable and test enable both on scan_en, through buffers alone, so
        # that the island's flops stop in the functional mode and shift in
        # scan. Repair may split scan_en's fan-out between the two pins, so
        # one net for both is not asked; each pin is traced to the port.
        set on_port 1
        foreach pin {SE ENA} {
          if {[buffered_port [$inst findITerm $pin]] ne "scan_en"} {
            fail "$name/$pin is not on scan_en"
            set on_port 0
          }
        }
        if {!$on_port} {
          dict incr enable_kinds "not both on scan_en (FAIL above)"
        } elseif {[[$inst findITerm ENA] getNet] eq [[$inst findITerm SE] getNet]} {
          dict incr enable_kinds "ENA and SE on one net, buffered from scan_en"
        } else {
          dict incr enable_kinds "ENA and SE on two nets, each buffered from scan_en"
        }
        set clock [clock_of [$inst findITerm CLK]]
        if {$clock eq "none"} {
          fail "$name/CLK reaches no clock port"
        }
      }
    }
  }
  dict for {kind entry} $expected {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      fail "island $island holds $have $kind, not [lindex $entry 1]"
    }
  }
  lappend island_rows [format "%6s %8.1f %8.1f %-9s %5d" $island \
    [microns [expr {($llx + $urx) / 2}]] [microns [expr {($lly + $ury) / 2}]] $clock [llength $members]]
}

# ------------------------------------------------------------------------------
# Reach of each kind
# ------------------------------------------------------------------------------
# Spares hashed in buckets of one island pitch; each cell searches outward
# ring by ring until no closer spare can lie further out
set bucket [dbu [env_words SPARE_PITCH]]
set spares_of [dict create]
dict for {island members} $islands {
  foreach member $members {
    lassign $member kind inst
    lassign [center $inst] x y
    dict lappend spares_of $kind [list $x $y]
  }
}

set reach_rows {}
foreach kind [dict keys $expected] {
  if {![dict exists $spares_of $kind]} {
    lappend reach_rows [format "  %-6s %8s" $kind "none"]
    continue
  }
  array unset grid
  foreach spare [dict get $spares_of $kind] {
    lassign $spare x y
    lappend grid([expr {$x / $bucket}],[expr {$y / $bucket}]) $spare
  }
  set worst 0.0
  set worst_cell ""
  foreach inst $cells {
    lassign [center $inst] x y
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    set best 1e30
    for {set ring 0} {$ring < 64} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists grid($i,$j)]} continue
          foreach spare $grid($i,$j) {
            set best [expr {min($best, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
          }
        }
      }
      if {$best <= $ring * $bucket} break
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [$inst getName]
    }
  }
  lappend reach_rows [format "  %-6s %8.1f  %s" $kind [microns $worst] $worst_cell]
}

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ahb_slave\.u_revision\.gen_bit\\?\[([0-9]+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
set pair_rows {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    fail "revision bit $bit lacks a tie"
    continue
  }
  set high [dict get $pairs $bit high]
  set low  [dict get $pairs $bit low]
  set high_box [$high getBBox]
  set low_box  [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] ||
      ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    fail "revision bit $bit: the ties do not abut"
  }
  foreach inst [list $high $low] {
    if {![$inst isFixed] || ![$inst isDoNotTouch]} {
      fail "[$inst getName] is not fixed under dont_touch"
    }
  }
  set used [expr {[has_load [$high findITerm H]] ? "high" : "low"}]
  lappend pair_rows [format "%4d %8.2f %8.2f  %s" $bit [microns [$high_box xMin]] [microns [$high_box yMin]] $used]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set count 0
dict for {kind number} $totals {
  incr count $number
}
lappend lines "Generated by scripts/spare_report.tcl from the layout of commit $commit. Do not edit."
lappend lines "Layout [env_words SPARE_DB]: [dict size $islands] spare islands, $count spare cells."
lappend lines ""
lappend lines "Islands (centre of the island's cells in um, and the clock of its clock gate)"
lappend lines ""
lappend lines [format "%6s %8s %8s %-9s %5s" Island X Y Clock Cells]
lappend lines [string repeat - 40]
lappend lines {*}$island_rows
lappend lines ""
lappend lines "Spare cells by kind, and the largest distance from a placed cell to the nearest of its kind"
lappend lines ""
lappend lines [format "  %-6s %-22s %6s" Kind Cell Total]
foreach kind [dict keys $expected] {
  set total [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
  lappend lines [format "  %-6s %-22s %6d" $kind [lindex [dict get $expected $kind] 0] $total]
}
lappend lines ""
lappend lines [format "  %-6s %8s  %s" Kind "um" "Farthest cell ([llength $cells] placed cells)"]
lappend lines {*}$reach_rows
lappend lines ""
lappend lines "Spare clock gates by the nets of their enable (ENA) and test enable (SE)"
lappend lines ""
set gates 0
dict for {kind number} $enable_kinds {
  lappend lines [format "  %5d  %s" $number $kind]
  incr gates $number
}
lappend lines [format "  %5d  %s" $gates "in all"]
lappend lines ""
lappend lines "Revision tie pairs (west edge and row of the pair in um, and the tie that is connected)"
lappend lines ""
lappend lines [format "%4s %8s %8s  %s" Bit X Y Connected]
lappend lines {*}$pair_rows
lappend lines ""
lappend lines {*}$failures
lappend lines [expr {[llength $failures] ? "SPARE REPORT FAIL: [llength $failures]" : "SPARE REPORT PASS"}]

set text [join $lines "\n"]
puts $text
set channel [open [env_words SPARE_TXT].tmp w]
puts $channel $text
close $channel
file rename -force [env_words SPARE_TXT].tmp [env_words SPARE_TXT]
exit [expr {[llength $failures] ? 1 : 0}]

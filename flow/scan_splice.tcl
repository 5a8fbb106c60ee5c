# ==============================================================================
# scan_splice.tcl : used spare flops in and out of scan tails
# ==============================================================================
# Each chain carries its unused spare flops as a tail after its last
# functional flop. A spare that an ECO makes functional leaves the tail and
# joins the functional part at a nearby link; a spare that a later ECO frees
# goes back to the tail. Every change is made in the database and written as
# edit-list lines (net_create, disconnect, connect).

# ------------------------------------------------------------------------------
# Scan structure
# ------------------------------------------------------------------------------
proc splice_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc splice_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_port {object} {
  return [string match *BTerm [$object getTypeName]]
}

proc is_scan_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_spare_flop {inst} {
  return [regexp {^spare_[0-9]+_dff_[0-9]+$} [$inst getName]]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_[0-9]+_(low|high)(_[0-9]+)?$} [$net getName]]}]
}

proc unused_spare {inst} {
  return [expr {[is_spare_flop $inst] && [is_tie_net [[$inst findITerm D] getNet]]}]
}

# The next scan stage behind a net, through buffers and inverters: a list of
# the stage (an SI pin or a scan_out port) and the first load on the net that
# leads to it. Fails unless exactly one stage is found.
proc next_scan_stage {net} {
  set found {}
  set queue [list [list $net ""]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current first
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set load [expr {$first eq "" ? $iterm : $first}]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $load]
      } elseif {[is_scan_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue [list $output $load]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan stages"
  }
  return [lindex $found 0]
}

# Stages of a chain from scan_in to scan_out, flops only
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set stage [lindex [next_scan_stage $net] 0]
    if {[is_port $stage]} {
      if {[$stage getName] ne "scan_out\[$index\]"} {
        error "chain $index ends on [$stage getName]"
      }
      return $flops
    }
    set inst [$stage getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc chain_of {inst} {
  set stage $inst
  for {set count 0} {$count < 100000} {incr count} {
    set next [lindex [next_scan_stage [[$stage findITerm QN] getNet]] 0]
    if {[is_port $next]} {
      regexp {\[([0-9]+)\]} [$next getName] -> index
      return $index
    }
    set stage [$next getInst]
  }
  error "[$inst getName] reaches no scan_out"
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Lines of the edit list, and the edits made in the database
set ::splice_lines {}

proc object_name {object} {
  return [expr {[is_port $object] ? [$object getName] : "[[$object getInst] getName]\t[[$object getMTerm] getName]"}]
}

# Moves a pin to a net, or off its net when net is NULL, with the dont_touch
# marks of the spares lifted for the change. Logged changes become edits.
proc rewire {iterm net {log 1}} {
  if {[is_port $iterm]} {
    error "a metal edit cannot move the port [$iterm getName]"
  }
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    if {$log} {
      lappend ::splice_lines "disconnect\t[object_name $iterm]"
    }
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    if {$log} {
      lappend ::splice_lines "connect\t[object_name $iterm]\t[$net getName]"
    }
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc splice_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  for {set index 1} {$net ne "NULL"} {incr index} {
    set net [$block findNet "${name}_$index"]
    set unique "${name}_$index"
  }
  if {![info exists unique]} {
    set unique $name
  }
  lappend ::splice_lines "net_create\t$unique"
  return [odb::dbNet_create $block $unique]
}

# A spare buffer of the island whose input is on a tie and output free
proc free_spare_buffer {island} {
  set block [ord::get_db_block]
  for {set index 0} {$index < 16} {incr index} {
    set inst [$block findInst [format "spare_%02d_buf_%d" $island $index]]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {[is_tie_net [[$inst findITerm A] getNet]] && ($output eq "NULL" || [llength [$output getITerms]] == 1)} {
      return $inst
    }
  }
  return NULL
}

proc island_of {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> island
  return [scan $island %d]
}

# ------------------------------------------------------------------------------
# Timing of candidate links
# ------------------------------------------------------------------------------
# Hold in shift is judged with scan_en free at every loaded corner, on
# placement estimates, since the changed nets have no route yet
proc hold_slacks {pins} {
  estimate_parasitics -placement
  set slacks {}
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      error "no hold slack at $pin"
    }
    lappend slacks $slack
  }
  return $slacks
}

proc worst {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Splice a used spare into the functional part of its chain
# ------------------------------------------------------------------------------
# The spare leaves its tail first: the load that its output fed in the tail
# moves to the net that fed its SI, through a free spare buffer of its island
# when the rejoined link passes max_link. Then the nearest functional links
# are timed with the spare between their ends, directly and through a spare
# buffer, and the nearest one that holds the margin is taken.
proc splice_in {spare margin max_link candidates {report_lines report}} {
  upvar 1 $report_lines report
  set block [ord::get_db_block]
  set index [chain_of $spare]
  set flops [chain_flops $index]
  set position [lsearch -exact $flops $spare]
  set tail_start [llength $flops]
  while {$tail_start > 0} {
    set flop [lindex $flops [expr {$tail_start - 1}]]
    if {$flop ne $spare && ![unused_spare $flop]} break
    incr tail_start -1
  }
  if {$position < $tail_start} {
    lappend report "[$spare getName]: in the functional part of chain $index already"
    return ""
  }
  set si [$spare findITerm SI]
  set qn_net [[$spare findITerm QN] getNet]
  set in_net [$si getNet]
  lassign [next_scan_stage $qn_net] next_stage next_load
  set island [island_of $spare]
  lappend report "[$spare getName]: chain $index, tail position [expr {$position - $tail_start}] of [expr {[llength $flops] - $tail_start}]"

  # Out of the tail
  set previous [lindex $flops [expr {$position - 1}]]
  set link [splice_distance [splice_center $previous] \
    [expr {[is_port $next_stage] ? [splice_center $spare] : [splice_center [$next_stage getInst]]}]]
  rewire $si NULL
  if {$link > $max_link} {
    set buffer [free_spare_buffer $island]
    if {$buffer eq "NULL"} {
      error "the rejoined link of [$spare getName] is [format %.1f [microns $link]] um and island $island has no free buffer"
    }
    set net [splice_net "[$spare getName]_tail"]
    rewire [$buffer findITerm A] $in_net
    rewire [$buffer findITerm Y] $net
    rewire $next_load $net
    lappend report [format "  tail rejoined through %s (%.1f um)" [$buffer getName] [microns $link]]
  } else {
    rewire $next_load $in_net
    lappend report [format "  tail rejoined: %s to %s (%.1f um)" [$previous getName] [object_name $next_stage] [microns $link]]
  }
  set rejoined [expr {[is_port $next_stage] ? {} : [list [pin_name $next_stage]]}]

  # Candidate links, nearest first
  set keyed {}
  foreach flop [lrange $flops 1 [expr {$tail_start - 1}]] {
    lappend keyed [list $flop [splice_distance [splice_center $spare] [splice_center $flop]]]
  }
  set keyed [lrange [lsort -integer -index 1 $keyed] 0 [expr {$candidates - 1}]]
  set chosen {}
  lappend report [format "  %-64s %6s %8s %8s %8s %8s" "link into" "um" "spare" "flop" "rejoined" "buffered"]
  foreach entry $keyed {
    lassign $entry flop distance
    set flop_si [$flop findITerm SI]
    set link_net [$flop_si getNet]
    set pins [concat [list [pin_name $si] [pin_name $flop_si]] $rejoined]
    rewire $si $link_net 0
    rewire $flop_si $qn_net 0
    set slacks [hold_slacks $pins]
    set direct [worst $slacks]
    set buffered ""
    set buffer [free_spare_buffer $island]
    if {$direct < $margin && $buffer ne "NULL"} {
      set a_net [[$buffer findITerm A] getNet]
      set y_net [[$buffer findITerm Y] getNet]
      set probe [odb::dbNet_create $block "splice_probe"]
      rewire [$buffer findITerm A] $qn_net 0
      rewire [$buffer findITerm Y] $probe 0
      rewire $flop_si $probe 0
      set buffered [worst [hold_slacks $pins]]
      rewire $flop_si $qn_net 0
      rewire [$buffer findITerm Y] $y_net 0
      rewire [$buffer findITerm A] $a_net 0
      odb::dbNet_destroy $probe
    }
    rewire $flop_si $link_net 0
    rewire $si NULL 0
    lappend report [format "  %-64s %6.1f %8.1f %8.1f %8s %8s" "[$flop getName]/SI" [microns $distance] \
      [lindex $slacks 0] [lindex $slacks 1] [expr {[llength $slacks] > 2 ? [format %.1f [lindex $slacks 2]] : "-"}] \
      [expr {$buffered eq "" ? "-" : [format %.1f $buffered]}]]
    if {$chosen eq ""} {
      if {$direct >= $margin} {
        set chosen [list $flop direct]
      } elseif {$buffered ne "" && $buffered >= $margin} {
        set chosen [list $flop $buffer]
      }
    }
  }
  if {$chosen eq ""} {
    error "no link within the $candidates nearest holds [$spare getName] to a hold margin of $margin ps"
  }

  # Into the functional part
  lassign $chosen flop how
  set flop_si [$flop findITerm SI]
  rewire $si [$flop_si getNet]
  if {$how eq "direct"} {
    rewire $flop_si $qn_net
    lappend report "  spliced ahead of [$flop getName]"
  } else {
    set net [splice_net "[$spare getName]_scan"]
    rewire [$how findITerm A] $qn_net
    rewire [$how findITerm Y] $net
    rewire $flop_si $net
    lappend report "  spliced ahead of [$flop getName] through [$how getName]"
  }
  return $flop
}

# ------------------------------------------------------------------------------
# Return a freed spare to its chain's tail
# ------------------------------------------------------------------------------
# The functional link closes over it, its D goes to the island's low tie, and
# it joins the tail after the last spare of its island (or at the tail's
# start), so that it feeds only spares. The island's clock gate takes scan_en
# again once no flop of the island is in use.
proc return_to_tail {spare report_lines} {
  upvar 1 $report_lines report
  set block [ord::get_db_block]
  set island [island_of $spare]
  set index [chain_of $spare]
  set si [$spare findITerm SI]
  set qn_net [[$spare findITerm QN] getNet]
  lassign [next_scan_stage $qn_net] next_stage next_load

  # Out of the functional part
  set in_net [$si getNet]
  rewire $next_load $in_net
  rewire $si NULL
  lappend report "[$spare getName]: out of the functional part of chain $index, ahead of [object_name $next_stage]"

  # Tied
  set d [$spare findITerm D]
  rewire $d [$block findNet [format "spare_%02d_low_0" $island]]

  # Into the tail, after the island's last spare there
  set flops [chain_flops $index]
  set tail_start [llength $flops]
  while {$tail_start > 0 && [unused_spare [lindex $flops [expr {$tail_start - 1}]]]} {
    incr tail_start -1
  }
  set after [lindex $flops [expr {$tail_start - 1}]]
  foreach flop [lrange $flops $tail_start end] {
    if {[island_of $flop] == $island} {
      set after $flop
    }
  }
  lassign [next_scan_stage [[$after findITerm QN] getNet]] after_stage after_load
  rewire $si [[$after findITerm QN] getNet]
  rewire $after_load $qn_net
  lappend report "  into the tail after [$after getName]"

  # Clock gate
  set in_use 0
  for {set flop_index 0} {$flop_index < 16} {incr flop_index} {
    set flop [$block findInst [format "spare_%02d_dff_%d" $island $flop_index]]
    if {$flop ne "NULL" && ![unused_spare $flop]} {
      incr in_use
    }
  }
  set gate [$block findInst [format "spare_%02d_icg_0" $island]]
  set enable [$gate findITerm ENA]
  set scan_enable [[$gate findITerm SE] getNet]
  if {$in_use == 0 && [$enable getNet] ne $scan_enable} {
    rewire $enable $scan_enable
    lappend report "  [$gate getName] enable back on [$scan_enable getName]"
  }
}

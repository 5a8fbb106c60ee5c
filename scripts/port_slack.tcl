# ==============================================================================
# port_slack.tcl : worst slack of each port group, one corner
# ==============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# Inputs are timed from the port, outputs to it. Clocks and the two test
# controls, which the functional constraints hold at 0, are the only ports
# left out, and every other port must fall in exactly one group.
set groups {
  {s_axis_*   in  {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}}
  {s_axis_*   out {s_axis_tready}}
  {m_axis_*   in  {m_axis_tready}}
  {m_axis_*   out {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}}
  {ahb_*      in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}}
  {ahb_*      out {ahb_hreadyout ahb_hrdata[*] ahb_hresp}}
  {scan_in    in  {scan_in[*]}}
  {scan_out   out {scan_out[*]}}
  {rst_fab_n  in  {rst_fab_n}}
  {rst_core_n in  {rst_core_n}}
}
set left_out {clk_core clk_fab test_mode scan_en}

# The assertion of rst_core_n reaches the two gated outputs through the
# synchronizer's clear, and is reported as a group of its own
set gate_group {rst_core_n gate {s_axis_tready m_axis_tvalid}}

# rst_core_n has no hold check in the constraints, since its release passes
# the reset synchronizer. Each chain ends on a spare flop, whose clock gate
# stops in this mode, so scan_out has no path here and is timed in shift.
# Any other group without a path is an error.
set no_path {
  {rst_core_n hold}  "no hold check in the constraints"
  {scan_out setup}   "follows a stopped spare flop, timed in shift"
  {scan_out hold}    "follows a stopped spare flop, timed in shift"
}

proc check_groups {} {
  set owner [dict create]
  foreach group $::groups {
    lassign $group name direction patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "group $name $direction matches no port"
    }
    foreach port $ports {
      set port_name [get_name $port]
      set port_direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
      if {$port_direction ne $direction} {
        error "port $port_name is an $port_direction port in the group $name $direction"
      }
      if {[dict exists $owner $port_name]} {
        error "port $port_name is in two groups"
      }
      dict set owner $port_name $name
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_name $port]
    if {![dict exists $owner $port_name] && $port_name ni $::left_out} {
      error "port $port_name is in no group"
    }
  }
}

# ------------------------------------------------------------------------------
# Worst path of a group
# ------------------------------------------------------------------------------
proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  set cell [get_property $pin instance]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return "$name (SRAM)"
  }
  return $name
}

proc clock_label {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "none"
  }
  return [get_name $clock]
}

proc worst_path {direction patterns delay} {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  } elseif {$direction eq "gate"} {
    set ends [find_timing_paths -from [get_ports rst_core_n] -to $ports -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst ""
  set worst_slack ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $end
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack [llength $ends]]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
set lines {}

if {[catch {
  set corner [setting SLACK_CORNER]
  set check  [setting SLACK_CHECK]
  set delay  [dict get {setup max hold min} $check]
  set output [setting SLACK_OUT]
  set spef   [require_file [setting SLACK_SPEF]]
  foreach lib [setting SLACK_LIBS] {
    read_liberty [require_file $lib]
  }
  read_db [require_file [setting SLACK_DB]]
  set ::clock_tree_built 1
  read_sdc [require_file [setting FUNC_SDC]]
  source [setting PLATFORM_DIR]/setRC.tcl
  read_spef $spef

  # The gate group's bound is a setup check, so it is reported at each corner
  set runs {}
  foreach group $groups {
    lappend runs [concat $group $check]
  }
  if {$check ne "setup"} {
    lappend runs [concat $gate_group setup]
  }
  lappend runs [concat $gate_group $check]

  check_groups
  foreach run $runs {
    lassign $run name direction patterns check
    set delay [dict get {setup max hold min} $check]
    lassign [worst_path $direction $patterns $delay] end slack count
    if {$end eq ""} {
      if {![dict exists $no_path [list $name $check]]} {
        error "group $name $direction has no $check path"
      }
      lappend lines [format "%-10s %-4s %-6s %-6s %9s  %-8s %-8s %s" $name $direction $corner $check none \
        - - [dict get $no_path [list $name $check]]]
      continue
    }
    lappend lines [format "%-10s %-4s %-6s %-6s %9.1f  %-8s %-8s %s -> %s" $name $direction $corner $check $slack \
      [clock_label [get_property $end startpoint_clock]] [clock_label [get_property $end endpoint_clock]] \
      [pin_label [get_property $end startpoint]] [pin_label [get_property $end endpoint]]]
  }
} message]} {
  puts "port_slack: $message"
  exit 1
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit 0

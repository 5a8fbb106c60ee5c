# ==============================================================================
# clock_branches.tcl : insertion delay at the far clock branches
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
# Sinks
# ------------------------------------------------------------------------------
proc is_register_master {name} {
  return [regexp {^(DFF|SDF)} $name]
}

# Register clock pins and macro clock pins of one clock, with their arrivals
proc clock_sinks {clock} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name [get_property $pin instance]]
    set master [[$block findInst $name] getMaster]
    if {![is_register_master [$master getName]] && ![$master isBlock]} continue
    dict set sinks [get_full_name $pin] $name
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $clock eq "clk_core"} {
      dict set sinks [$inst getName]/clk [$inst getName]
    }
  }
  if {[dict size $sinks] == 0} {
    error "no sinks of $clock"
  }
  set arrivals [dict create]
  dict for {pin inst} $sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      error "no clock arrival at $pin"
    }
    dict set arrivals $pin [list $arrival $inst]
  }
  return $arrivals
}

proc inst_location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Sinks whose instance names match one of the patterns
proc select_sinks {arrivals patterns} {
  set selected [dict create]
  dict for {pin entry} $arrivals {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $entry 1]]} {
        dict set selected $pin $entry
        break
      }
    }
  }
  return $selected
}

# Registers of a clock on the paths of some ports
proc port_sinks {arrivals ports} {
  set names {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      lappend names [get_full_name $cell]
    }
  }
  set names [lsort -unique $names]
  set selected [dict create]
  dict for {pin entry} $arrivals {
    if {[lsearch -exact -sorted $names [lindex $entry 1]] >= 0} {
      dict set selected $pin $entry
    }
  }
  return $selected
}

proc branch_line {label selected} {
  if {[dict size $selected] == 0} {
    error "branch '$label' has no sinks"
  }
  set earliest ""
  set latest ""
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  dict for {pin entry} $selected {
    set arrival [lindex $entry 0]
    set total [expr {$total + $arrival}]
    lassign [inst_location [lindex $entry 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  set count [dict size $selected]
  lappend ::lines [format "%-7s %-30s %6d %7.1f %7.1f %7.1f %7.1f %6.1f,%-6.1f %s | %s" $::corner $label $count \
    [lindex $earliest 0] [expr {$total / $count}] [lindex $latest 0] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [lindex $earliest 1] [lindex $latest 1]]
}


# ------------------------------------------------------------------------------
# Stages of one sink's clock path
# ------------------------------------------------------------------------------
# Walks from a clock pin back to the clock port through the driving cells and
# lists the late arrival at each cell output. The trunk is the first
# ROOT_LEVELS stages, which carry the wide rule, the leaf the last two
# (leaf buffer, and the clock gate where there is one), the branch the rest.
proc stage_lines {label pin_name} {
  set block [ord::get_db_block]
  set stages {}
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      break
    }
    set driver [lindex $drivers 0]
    set cell [get_property $driver instance]
    set name [get_full_name $cell]
    set arrival [get_property $driver arrival_max_rise]
    lassign [inst_location $name] x y
    set stages [linsert $stages 0 [list $name [[[$block findInst $name] getMaster] getName] $x $y $arrival]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      foreach input $inputs {
        set port_name [get_full_name $input]
        if {[regexp {/(A|CLK)$} $port_name]} {
          set next $input
          break
        }
      }
    }
    if {$next eq ""} {
      error "stages of $pin_name: no clock input on $name"
    }
    set net [get_nets -of_objects $next]
  }
  set count [llength $stages]
  set roots [setting ROOT_LEVELS]
  if {$count < $roots + 2} {
    error "stages of $pin_name: only $count stages"
  }
  set sink [get_property $pin arrival_max_rise]
  set trunk [lindex $stages [expr {$roots - 1}] 4]
  set branch_end [lindex $stages [expr {$count - 3}] 4]
  lappend ::lines [format "%-7s %-30s trunk %6.1f  branch %6.1f  leaf %6.1f  total %6.1f ps, %d stages to %s" \
    $::corner $label $trunk [expr {$branch_end - $trunk}] [expr {$sink - $branch_end}] $sink $count $pin_name]
  set index 0
  foreach stage $stages {
    incr index
    lassign $stage name master x y arrival
    lappend ::lines [format "%-7s   stage %2d %7.1f ps  %6.1f,%-6.1f %-22s %s" $::corner $index $arrival $x $y $master $name]
  }
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
set ::lines {}

if {[catch {
  set ::corner [setting BRANCH_CORNER]
  set output [setting BRANCH_OUT]
  set spef [require_file [setting BRANCH_SPEF]]
  foreach lib [setting BRANCH_LIBS] {
    read_liberty [require_file $lib]
  }
  read_db [require_file [setting BRANCH_DB]]
  set ::clock_tree_built 1
  read_sdc [require_file [setting FUNC_SDC]]
  source [setting PLATFORM_DIR]/setRC.tcl
  read_spef $spef
  set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # clk_core branches
  set core [clock_sinks clk_core]
  branch_line "clk_core all sinks" $core
  branch_line "level-0 ring" [select_sinks $core {u_core.u_reconstruct.u_level0_ring.*}]
  branch_line "level-1 rows macro" [select_sinks $core {u_core.u_coarse_store.u_level1_rows.*}]
  branch_line "level-1 reader" [select_sinks $core {u_core.u_coarse_store.u_level1_reader.*}]
  branch_line "level-2/3 rows macro" [select_sinks $core {u_core.u_coarse_store.u_level23_rows.*}]
  branch_line "level-2/3 readers" [select_sinks $core {u_core.u_coarse_store.u_level2_reader.*
    u_core.u_coarse_store.u_level3_reader.* u_core.u_coarse_store.u_residual_reader.*
    u_core.u_coarse_store.u_collapsed_reader.*}]
  branch_line "fused level-1 store" [select_sinks $core {u_core.u_reconstruct.u_level1_store.*}]
  set window [select_sinks $core {u_core.u_window.*}]
  branch_line "window network" $window

  # The centre: window registers within the radius of their centroid
  set radius [setting BRANCH_CENTRE_RADIUS]
  set sum_x 0.0
  set sum_y 0.0
  dict for {pin entry} $window {
    lassign [inst_location [lindex $entry 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [dict size $window]}]
  set centre_y [expr {$sum_y / [dict size $window]}]
  set centre [dict create]
  dict for {pin entry} $window {
    lassign [inst_location [lindex $entry 1]] x y
    if {hypot($x - $centre_x, $y - $centre_y) <= $radius} {
      dict set centre $pin $entry
    }
  }
  branch_line "window centre (${radius} um)" $centre

  set pixel_in  [port_sinks $core {s_axis_*}]
  set pixel_out [port_sinks $core {m_axis_*}]
  branch_line "s_axis_* registers" $pixel_in
  branch_line "m_axis_* registers" $pixel_out
  branch_line "clk_core port registers" [dict merge $pixel_in $pixel_out]

  # The latest sink's path, stage by stage
  set latest ""
  dict for {pin entry} $core {
    if {$latest eq "" || [lindex $entry 0] > [lindex $latest 1]} {
      set latest [list $pin [lindex $entry 0]]
    }
  }
  stage_lines "clk_core latest sink" [lindex $latest 0]
  set latest ""
  dict for {pin entry} $core {
    if {[string match */clk $pin]} continue
    if {$latest eq "" || [lindex $entry 0] > [lindex $latest 1]} {
      set latest [list $pin [lindex $entry 0]]
    }
  }
  stage_lines "clk_core latest register" [lindex $latest 0]

  # clk_fab
  set fabric [clock_sinks clk_fab]
  branch_line "clk_fab all sinks" $fabric
  branch_line "ahb_* registers" [port_sinks $fabric {ahb_*}]
} message]} {
  puts "clock_branches: $message"
  exit 1
}

set channel [open $::env(BRANCH_OUT) w]
puts $channel [join $::lines "\n"]
close $channel
puts [join $::lines "\n"]
exit 0

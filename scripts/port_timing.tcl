# ==============================================================================
# port_timing.tcl : flat port timing of the final layout, one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner [env_words VIEW_CORNER]
foreach lib [env_words [string toupper $corner]_LIBS] {
  read_liberty $lib
}
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
read_sdc [env_words VIEW_SDC]
set_wire_values
read_spef [env_words PORT_SPEF]

set clocks [all_clocks]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc add_line {args} {
  lappend ::lines [join $args \t]
}

set lines {}
add_line corner $corner
foreach port [all_inputs] {
  add_line port [get_name $port] input [expr {[llength [get_property $port clocks]] ? "clock" : "data"}]
}
foreach port $outputs {
  add_line port [get_name $port] output [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}

# ------------------------------------------------------------------------------
# Reference of the timing model
# ------------------------------------------------------------------------------
# The model's arcs count from the clock edge at the block's own clock port and
# hold no clock uncertainty, which the top adds. Every data input is therefore
# launched at that edge with no delay, and the uncertainty is taken out.
set_clock_uncertainty -setup 0 $clocks
set_clock_uncertainty -hold 0 $clocks
foreach clock $clocks {
  if {[lindex [$clock waveform] 0] != 0} {
    error "clock [get_name $clock] does not rise at time 0"
  }
}

# A Liberty check arc cannot hold a bound that ignores clock latency, so the
# model times rst_core_n by its recovery check alone. Setup-side exceptions
# from the inputs are taken back here to time them the same way; their
# hold-side false paths stay, and leave those inputs without a hold arc.
unset_path_exceptions -setup -from $data_inputs

proc clear_input_delays {} {
  foreach clock $::clocks {
    catch {unset_input_delay -clock $clock $::data_inputs}
  }
}

# ------------------------------------------------------------------------------
# Setup and hold of the inputs
# ------------------------------------------------------------------------------
# Setup is the period less the worst setup slack, and hold the negated worst
# hold slack, of the paths from the input's edge to registers of one clock.
# A path straight to an output is no check of the input, and would set the
# setup of rst_core_n at the fast corner, so those paths are left out here.
set_false_path -from $data_inputs -to $outputs
foreach clock $clocks {
  clear_input_delays
  set_input_delay 0 -clock $clock $data_inputs
  set period [get_property $clock period]

  foreach port $data_inputs {
    foreach {kind delay} {setup max hold min} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1] {
          if {[get_name [get_property $end endpoint_clock]] ne [get_name $clock]} continue
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} continue
        set margin [expr {$kind eq "setup" ? $period - $worst : -$worst}]
        add_line $kind [get_name $port] [get_name $clock] $edge [format %.3f $margin]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Paths from an input straight to an output
# ------------------------------------------------------------------------------
# Latest and earliest arrival at each output edge from each input launched
# with no delay, which the model holds as combinational arcs of pure delay.
# All exceptions from the inputs are taken back, the false paths above and the
# hold-side ones among them, since the false hold path of rst_core_n would hide
# its earliest arrival. Each clock launches the inputs in turn, because the
# false hold paths between the clocks hide the paths to an output of the other
# clock. As at the outputs below, many paths are compared.
set path_count 200
set through_count [expr {[llength $outputs] * $path_count}]
unset_path_exceptions -from $data_inputs
set through [dict create]
foreach clock $clocks {
  clear_input_delays
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach {kind delay} {late max early min} {
      foreach edge {rise fall} {
        set times [dict create]
        foreach end [find_timing_paths -from $port -${edge}_to $outputs -path_delay $delay \
            -group_path_count $through_count -endpoint_path_count $path_count -unique_paths_to_endpoint] {
          dict lappend times [get_full_name [get_property $end endpoint]] [get_property $end arrival]
        }
        dict for {output arrivals} $times {
          if {[llength $arrivals] >= $path_count} {
            error "$path_count paths or more from [get_name $port] to $output ($kind $edge)"
          }
          set time [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
          set key [list $kind [get_name $port] $output $edge]
          if {[dict exists $through $key]} {
            set other [dict get $through $key]
            set time [expr {$kind eq "late" ? max($time, $other) : min($time, $other)}]
          }
          dict set through $key $time
        }
      }
    }
  }
}
dict for {key time} $through {
  add_line through {*}$key [format %.3f $time]
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------
# Latest and earliest arrival at each output from the rising edge of a clock,
# with the inputs unclocked as in the model. The path of worst slack need not
# have the latest arrival, because its clock shares more of the tree with the
# output's reference register and earns more pessimism removal, so the
# arrivals of many paths are compared. The early arc is the earliest arrival
# for the same reason, since the top checks hold against it. A search that
# fills its path count may have left out the extreme path, and stops the run.
clear_input_delays
foreach port $outputs {
  foreach clock $clocks {
    foreach {kind delay} {late max early min} {
      foreach edge {rise fall} {
        set times {}
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count $path_count \
            -endpoint_path_count $path_count -unique_paths_to_endpoint] {
          lappend times [get_property $end arrival]
        }
        if {[llength $times] >= $path_count} {
          error "$path_count paths or more from [get_name $clock] to [get_name $port] ($kind $edge)"
        }
        if {[llength $times] == 0} continue
        set time [expr {$kind eq "late" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
        add_line $kind [get_name $port] [get_name $clock] $edge [format %.3f $time]
      }
    }
  }
}

add_line end [llength $lines]
set out [env_words PORT_TIMING]
set channel [open $out.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.tmp $out

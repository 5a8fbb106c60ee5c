# ==============================================================================
# views.tcl : hand-off views of the final layout
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

set corner [env_words VIEW_CORNER]
set views  [env_words VIEWS]
set design [env_words DESIGN]

# One corner a session, so that no view takes another corner's delays
foreach lib [env_words [string toupper $corner]_LIBS] {
  read_liberty $lib
}
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
read_sdc [env_words VIEW_SDC]
set_wire_values

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {[env_words VIEW_KIND] eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# Written as read on the layout, so that the port budgets name their
# reference registers and the file needs no helper of the sign-off command
if {[env_words VIEW_KIND] eq "constraints"} {
  set out $views/${design}_[env_words VIEW_MODE].sdc
  write_sdc -map_hpins $out.tmp
  file rename -force $out.tmp $out
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model reads the parasitics that the final report of this corner
# extracted, so that the hand-off SPEF is the one behind the model
read_spef [file join [env_words REPORTS] 6_final_$corner.spef]

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model.tmp

# ------------------------------------------------------------------------------
# Checks through arcs between two outputs of a cell
# ------------------------------------------------------------------------------
# The model writer follows no path through a library arc from one output of a
# cell to another (CON to SN of the full and half adders), while flat timing
# and sign-off do. Such a path set the hold of s_axis_tvalid, which the model
# left 3.6 ps short at both corners. Each check is therefore timed here through
# those arcs, as the model counts it: from the clock edge at the port, with no
# uncertainty and the setup exceptions of the inputs lifted. A table is raised
# as a whole where that path binds harder, which is exact while both paths
# share the port's input stage and the register, as on s_axis_tvalid.
set clocks [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_clock_uncertainty -setup 0 $clocks
set_clock_uncertainty -hold 0 $clocks
unset_path_exceptions -setup -from $data_inputs

set joints {}
foreach cell [get_lib_cells *] {
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_name $pin]
    }
  }
  set starts {}
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if {$from ne "NULL" && [$from name] in $outputs && [[$arcs to] name] in $outputs} {
      lappend starts [$from name]
    }
  }
  set instances [get_cells -quiet -filter "ref_name == [get_name $cell]" *]
  foreach start [lsort -unique $starts] {
    lappend joints {*}[get_pins -quiet -of_objects $instances -filter "name == $start"]
  }
}
puts "views: [llength $joints] cell outputs that drive another output of their cell"

set margins {}
foreach clock $clocks {
  if {[llength $joints] == 0} break
  foreach other $clocks {
    catch {unset_input_delay -clock $other $data_inputs}
  }
  set_input_delay 0 -clock $clock $data_inputs
  set period [get_property $clock period]

  foreach port $data_inputs {
    foreach {kind delay} {setup max hold min} {
      foreach edge {rise fall} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from $port -through $joints -to $clock -path_delay $delay \
            -group_path_count 1] {
          if {[get_name [get_property $path endpoint_clock]] ne [get_name $clock]} continue
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} continue
        set margin [expr {$kind eq "setup" ? $period - $worst : -$worst}]
        lappend margins [list [get_name $port] [get_name $clock] ${kind}_rising $edge $margin]
      }
    }
  }
}

# Numbers of one line of a Liberty table, and the line with each shifted
proc table_values {line} {
  set values {}
  foreach {outside inside} [split $line \"] {
    foreach word [split $inside ,] {
      if {[string trim $word] ne ""} {
        lappend values [string trim $word]
      }
    }
  }
  return $values
}

proc shift_values {line by} {
  set parts [split $line \"]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set shifted {}
    foreach word [split [lindex $parts $index] ,] {
      lappend shifted [format %.2f [expr {[string trim $word] + $by}]]
    }
    lset parts $index [join $shifted ,]
  }
  return [join $parts \"]
}

# ------------------------------------------------------------------------------
# Raised tables
# ------------------------------------------------------------------------------
# Each constraint table of the model by {pin clock type edge}, with the lines
# of its values and its template, whose first index must be zero transition
set channel [open $model.tmp]
set lines [split [read $channel] \n]
close $channel
set tables [dict create]
set first_index [dict create]
set current_template ""
set pin ""
set related ""
set type ""
set table ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    set current_template $template
  } elseif {[regexp {^\s*cell\(} $line]} {
    set current_template ""
  } elseif {[regexp {^\s*index_(\d)\("([^",]*)} $line -> axis first] && $current_template ne ""} {
    dict set first_index $current_template $axis [string trim $first]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    set table [list $pin $related $type $edge]
    dict set tables $table template $template
  }
  if {$table ne "" && [string match *values(* $line]} {
    dict set tables $table start $number
  }
  if {$table ne "" && [dict exists $tables $table start]} {
    dict set tables $table end $number
    if {[string match *)* $line]} {
      set table ""
    }
  }
}

foreach entry $margins {
  lassign $entry port clock type edge margin
  set key [list $port $clock $type $edge]
  if {![dict exists $tables $key]} {
    error "views: the model has no $type $edge table of $port against $clock"
  }
  set template [dict get $tables $key template]
  if {$template ne "scalar"} {
    foreach axis {1 2} {
      if {[dict exists $first_index $template $axis] && [dict get $first_index $template $axis] != 0} {
        error "views: table $template of $port does not start at zero transition"
      }
    }
  }
  set start [dict get $tables $key start]
  set model_value [lindex [table_values [lindex $lines $start]] 0]
  set by [expr {$margin - $model_value}]
  if {$by <= 0.005} continue
  puts [format "views: %s %s %s %s raised by %.2f ps to %.2f ps" $port $clock $type $edge $by $margin]
  for {set number $start} {$number <= [dict get $tables $key end]} {incr number} {
    lset lines $number [shift_values [lindex $lines $number] $by]
  }
}

set channel [open $model.tmp w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $model.tmp $model

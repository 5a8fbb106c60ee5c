# ==============================================================================
# weak_hold.tcl : routed copy with hold buffers taken off
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow backend.tcl]

load_backend_stage

set_global_routing_layer_adjustment [env_words SIGNAL_LAYERS] [env_words GRT_ADJUSTMENT]

set block [ord::get_db_block]
set spef [env_words REPORTS]/weak_hold.spef
extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Paths to damage
# ------------------------------------------------------------------------------
# Worst fast-corner hold paths whose hold buffers, taken off, leave a miss of
# over 5 ps by the buffers' own delay
proc inst_of {pin_name} {
  string range $pin_name 0 [string last / $pin_name]-1
}

set wanted [env_words ECO_DAMAGED]
set chosen {}
set taken [dict create]
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set buffers {}
  set buffer_delay 0.0
  set input_arrival ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set inst [$block findInst [inst_of $name]]
    if {$inst eq "NULL" || ![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} continue
    # A load that may not be touched, such as a port buffer, keeps its driver
    set loads_touchable 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load getInst] ne $inst && [[$load getInst] isDoNotTouch]} {
        set loads_touchable 0
      }
    }
    if {!$loads_touchable} continue
    if {[string match */A $name]} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - $input_arrival}]
      lappend buffers [$inst getName]
      set input_arrival ""
    }
  }
  set slack [get_property $end slack]
  if {[llength $buffers] == 0 || $slack - $buffer_delay > -5.0} continue
  if {[llength [lmap name $buffers {if {![dict exists $taken $name]} continue; set name}]] > 0} continue
  foreach name $buffers {
    dict set taken $name 1
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  lappend chosen [list $endpoint $slack $buffer_delay $buffers]
  if {[llength $chosen] >= $wanted} break
}
if {[llength $chosen] < $wanted} {
  error "found [llength $chosen] hold paths to damage, wanted $wanted"
}

# ------------------------------------------------------------------------------
# Hold buffers off
# ------------------------------------------------------------------------------
global_route -start_incremental

set channel [open [env_words ECO_TEST_ENDS] w]
foreach entry $chosen {
  lassign $entry endpoint slack buffer_delay buffers
  foreach name $buffers {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach net [list $input_net $output_net] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts $channel $endpoint
  puts [format "damaged %-70s slack %6.2f ps, buffers %5.2f ps: %s" $endpoint $slack $buffer_delay $buffers]
}
close $channel

global_route -end_incremental

lassign [split [env_words SIGNAL_LAYERS] -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose 1

save_stage {def}

# ==============================================================================
# place.tcl : port buffers, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# test_mode is under case analysis, which buffer_ports passes over, and it
# switches in the test modes
set test_mode_net [get_nets -quiet test_mode]
if {[llength $test_mode_net] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $test_mode_net \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
}

# Timing repair would otherwise remove port buffers that it finds in the way
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
detailed_placement

estimate_parasitics -placement

# Setup endpoints that fail before timing repair, for grouping by unit
set failing [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]
set channel [open [env_words REPORTS]/3_place_failing.txt w]
puts $channel "# setup at the slow corner before timing repair, ideal clocks, estimated wires"
foreach path_end $failing {
  puts $channel [format "setup %8.1f %s <- %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $channel

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage {def verilog}

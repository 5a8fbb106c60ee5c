# ==============================================================================
# eco_hold_check.tcl : fast-corner hold of the damaged endpoints
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow backend.tcl]

foreach lib [env_words FAST_LIBS] {
  read_liberty $lib
}
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
read_sdc [env_words FUNC_SDC]
set_wire_values

set block [ord::get_db_block]

# Every signal net with more than one terminal must have wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
set spef [file rootname [env_words STAGE_IN]]_check.spef
write_spef $spef
read_spef $spef

set failures 0
set channel [open [env_words ECO_TEST_ENDS]]
set endpoints [split [string trim [read $channel]] \n]
close $channel
if {[llength $endpoints] == 0} {
  puts "FAIL no damaged endpoint is listed"
  incr failures
}
foreach endpoint $endpoints {
  set paths [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no hold path ends at $endpoint"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "hold %8.2f ps  %s" $slack $endpoint]
  if {$slack < 0} {
    incr failures
  }
}

set worst [worst_slack -min]
puts [format "hold %8.2f ps  worst of the design" $worst]
if {$worst < 0} {
  incr failures
}
if {[llength $unrouted] > 0} {
  puts "FAIL [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
  incr failures
}

if {$failures > 0} {
  puts "FAIL $failures hold misses or faults at the fast corner"
  exit 1
}
puts "pass every damaged endpoint meets hold at the fast corner, and every signal net has wire"

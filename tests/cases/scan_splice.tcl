# ==============================================================================
# scan_splice.tcl : splice a spare flop in and return it
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow backend.tcl]
source [file join [file dirname [info script]] .. .. flow scan_splice.tcl]

load_backend_stage
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set out [env_words SPLICE_TEST_DIR]
file mkdir $out
set report {}

# A spare of chain 0's tail between two flops of its own island
set flops [chain_flops 0]
set spare ""
for {set index 1} {$index < [llength $flops] - 1} {incr index} {
  set inst [lindex $flops $index]
  if {![unused_spare $inst]} continue
  set island [island_of $inst]
  set before [lindex $flops [expr {$index - 1}]]
  set after [lindex $flops [expr {$index + 1}]]
  if {[is_spare_flop $before] && [is_spare_flop $after] && [island_of $before] == $island && [island_of $after] == $island} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "chain 0 has no spare between two spares of its island"
}

# In use: D takes the data of the nearest functional flop
set nearest ""
foreach flop $flops {
  if {[is_spare_flop $flop]} continue
  set distance [splice_distance [splice_center $flop] [splice_center $spare]]
  if {$nearest eq "" || $distance < $best} {
    set nearest $flop
    set best $distance
  }
}
rewire [$spare findITerm D] [[$nearest findITerm D] getNet]
lappend report "[$spare getName] takes the D net of [$nearest getName]"

splice_in $spare [env_words ECO_HOLD_MARGIN] [dbu [env_words SCAN_TAIL_LINK]] [env_words SPLICE_CANDIDATES] report
write_verilog $out/spliced.v

# Freed but left in place: the case that the return must mend
set used_net [[$spare findITerm D] getNet]
rewire [$spare findITerm D] [$block findNet [format "spare_%02d_low_0" [island_of $spare]]] 0
write_verilog $out/freed.v
rewire [$spare findITerm D] $used_net 0

return_to_tail $spare report
write_verilog $out/returned.v

set channel [open $out/edits.tsv w]
puts $channel [join $::splice_lines \n]
close $channel
set channel [open $out/splice.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "spare [$spare getName]: [llength $::splice_lines] edits"

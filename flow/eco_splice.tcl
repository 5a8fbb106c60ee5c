# ==============================================================================
# eco_splice.tcl : scan edits for the spares that an ECO uses
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
source [file join [file dirname [info script]] scan_splice.tcl]

load_backend_stage

# Shift paths are timed with scan_en free, at both corners
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set margin [env_words ECO_HOLD_MARGIN]
set max_link [dbu [env_words SCAN_TAIL_LINK]]
set candidates [env_words SPLICE_CANDIDATES]

# ------------------------------------------------------------------------------
# Functional edits
# ------------------------------------------------------------------------------
set edits_file [env_words ECO_EDITS]
set applied [apply_edit_list $edits_file]

# ------------------------------------------------------------------------------
# Spares in and out of the tails
# ------------------------------------------------------------------------------
# Only spare flops that the edits rewired can have changed state
set report {}
set spliced 0
set returned 0
foreach name [lsort [dict keys [dict get $applied rewired]]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_spare_flop $inst]} continue
  if {[unused_spare $inst]} {
    set index [chain_of $inst]
    set flops [chain_flops $index]
    set tail_start [llength $flops]
    while {$tail_start > 0 && [unused_spare [lindex $flops [expr {$tail_start - 1}]]]} {
      incr tail_start -1
    }
    if {[lsearch -exact $flops $inst] < $tail_start} {
      return_to_tail $inst report
      incr returned
    }
  } elseif {[splice_in $inst $margin $max_link $candidates report] ne ""} {
    incr spliced
  }
}

# ------------------------------------------------------------------------------
# Edit list and report
# ------------------------------------------------------------------------------
set channel [open $edits_file r]
set lines [split [read -nonewline $channel] \n]
close $channel
set out [env_words ECO_SPLICED_EDITS]
set channel [open $out.tmp w]
puts $channel [join [concat $lines $::splice_lines] \n]
close $channel
file rename -force $out.tmp $out

set summary [format "scan splice: %d spares spliced in, %d returned to a tail, %d edits added (hold margin %s ps)" \
  $spliced $returned [llength $::splice_lines] $margin]
set channel [open [env_words SPLICE_REPORT] w]
puts $channel "Scan edits of the spare flops, on the base's placement with scan_en free"
puts $channel "(hold slack in ps, worst of the changed scan inputs over both corners)\n"
puts $channel [join $report \n]
puts $channel "\n$summary"
puts $channel "\nEdits added"
foreach line $::splice_lines {
  puts $channel "  [string map {\t { }} $line]"
}
close $channel
puts [join $report \n]
puts $summary

# ==============================================================================
# final_report.tcl : extracted timing of the final layout, one corner
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

set corner [env_words REPORT_CORNER]
foreach lib [env_words [string toupper $corner]_LIBS] {
  read_liberty $lib
}
set_dont_use [env_words PNR_DONT_USE]
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
set mode [env_words REPORT_MODE]
read_sdc [env_words [string toupper $mode]_SDC]
set_wire_values

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The functional report extracts them, and the shift report reads its file
set spef [file rootname [env_words STAGE_OUT]].spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef
} else {
  set spef [env_words REPORT_SPEF]
}
read_spef $spef

# ------------------------------------------------------------------------------
# Read-cycle window paths
# ------------------------------------------------------------------------------
# Bank read data passes the row rotation into the level-0 window and its hold
# registers in the cycle of the read
set bank_data [get_pins u_core.u_row_banks.u_bank*.u_macro/rd_out*]
set window_registers [get_cells -quiet {u_core.u_window.window0* u_core.u_window.hold0*}]

set report [env_words STAGE_OUT]
with_output_to_variable text {
  puts "Final layout at the $corner corner in $mode mode, extracted parasitics\n"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
  puts ""
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  puts "\n=== Limits on the scan_en and test_mode trees, without case analysis\n"
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 $test_ports

  puts "\n=== Worst endpoints: ten of setup and ten of hold, one path each\n"
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    foreach path_end [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 9] {
      lassign $path_end slack end
      puts [format "%-6s %8.1f  %s <- %s" $check $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
    }
  }

  # The window and SRAM paths are functional, scan_en cuts them in shift
  if {$mode eq "func"} {
    puts "\n=== Read-cycle window paths: bank rd_out to window0 and hold0 ([llength $window_registers] registers)\n"
    report_checks -path_delay max -from $bank_data -to $window_registers -group_path_count 5 \
      -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -from $bank_data -to $window_registers -group_path_count 2 -digits 1
    report_checks -path_delay max -from $bank_data -to $window_registers -group_path_count 40 \
      -endpoint_path_count 1 -format end

    puts "\n=== SRAM pin paths: worst path of each class at each macro\n"
    puts "Clock is the latest rising arrival at the macro's clk pin.\n"
    puts [format "%-8s %-52s %8s %8s %8s  %s" class macro clock setup hold "worst setup path"]
    set macros [lsort [lmap cell [get_cells * -filter "ref_name =~ fakeram*"] {get_full_name $cell}]]
    foreach macro $macros {
      set clock_arrival [get_property [get_pins $macro/clk] arrival_max_rise]
      foreach {class pins} {read rd_out* address addr_in* data wd_in* enable {we_in ce_in}} {
        set macro_pins [get_pins [lmap pin $pins {string cat $macro/ $pin}]]
        if {$class eq "read"} {
          set setup [find_timing_paths -from $macro_pins -path_delay max -group_path_count 1]
          set hold [find_timing_paths -from $macro_pins -path_delay min -group_path_count 1]
        } else {
          set setup [find_timing_paths -to $macro_pins -path_delay max -group_path_count 1]
          set hold [find_timing_paths -to $macro_pins -path_delay min -group_path_count 1]
        }
        if {[llength $setup] == 0 || [llength $hold] == 0} {
          error "no $class path at $macro"
        }
        set worst [lindex $setup 0]
        puts [format "%-8s %-52s %8.1f %8.1f %8.1f  %s -> %s" $class $macro $clock_arrival \
          [get_property $worst slack] [get_property [lindex $hold 0] slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
}
set channel [open $report.tmp w]
puts $channel $text
close $channel
file rename -force $report.tmp $report
puts $text

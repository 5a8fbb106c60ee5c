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
read_sdc [env_words FUNC_SDC]
set_wire_values

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef [file rootname [env_words STAGE_OUT]].spef
extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
write_spef $spef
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
  puts "Final layout at the $corner corner, extracted parasitics\n"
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

  puts "\n=== Read-cycle window paths: bank rd_out to window0 and hold0 ([llength $window_registers] registers)\n"
  report_checks -path_delay max -from $bank_data -to $window_registers -group_path_count 5 \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -from $bank_data -to $window_registers -group_path_count 2 -digits 1
  report_checks -path_delay max -from $bank_data -to $window_registers -group_path_count 40 \
    -endpoint_path_count 1 -format end
}
set channel [open $report.tmp w]
puts $channel $text
close $channel
file rename -force $report.tmp $report
puts $text

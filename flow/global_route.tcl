# ==============================================================================
# global_route.tcl : global routes, repair on routed estimates
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_backend_stage

set_global_routing_layer_adjustment [env_words SIGNAL_LAYERS] [env_words GRT_ADJUSTMENT]

set reports [env_words REPORTS]
set stage_name [file rootname [file tail [env_words STAGE_OUT]]]

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# The router writes no congestion report when nothing overflows, so an older
# one is removed first, and the start is stamped for the excerpt's date check
file delete -force $reports/${stage_name}_congestion.rpt
close [open $reports/${stage_name}.start w]

global_route -congestion_report_file $reports/${stage_name}_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design_with_test_nets
repair_timing -setup -setup_margin [env_words SETUP_MARGIN]
repair_timing -hold -hold_margin [env_words HOLD_MARGIN]
detailed_placement
check_placement -verbose

# Cells moved or added by the repair get their routes again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/${stage_name}_congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing and no diode cell is needed
set antenna_violations [check_antennas -report_file $reports/${stage_name}_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on global routes, and the kit has no diode cell"
}

estimate_parasitics -global_routing
write_stage_report $stage_name

save_stage {def}

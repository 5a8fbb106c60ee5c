# ==============================================================================
# route.tcl : detailed routes of signals and clocks
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_backend_stage

set_global_routing_layer_adjustment [env_words SIGNAL_LAYERS] [env_words GRT_ADJUSTMENT]

set reports [env_words REPORTS]
set stage_name [file rootname [file tail [env_words STAGE_OUT]]]

# The saved stage keeps no guides, so the routes of the last stage are made
# again from the same placement
global_route

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
lassign [split [env_words SIGNAL_LAYERS] -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/${stage_name}_drc.rpt \
  -verbose 1

set antenna_violations [check_antennas -report_file $reports/${stage_name}_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

save_stage {def}

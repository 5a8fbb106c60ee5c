# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage

# Signals stay on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement \
  -density [env_words PLACE_DENSITY] \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

save_stage

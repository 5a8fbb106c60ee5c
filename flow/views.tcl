# ==============================================================================
# views.tcl : hand-off views of the final layout
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

set corner [env_words VIEW_CORNER]
set views  [env_words VIEWS]
set design [env_words DESIGN]

# One corner a session, so that no view takes another corner's delays
foreach lib [env_words [string toupper $corner]_LIBS] {
  read_liberty $lib
}
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
read_sdc [env_words VIEW_SDC]
set_wire_values

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------
if {[env_words VIEW_KIND] eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_sdc -map_hpins $views/$design.sdc
  exit
}

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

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
# Abstract
# ------------------------------------------------------------------------------
if {[env_words VIEW_KIND] eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# Written as read on the layout, so that the port budgets name their
# reference registers and the file needs no helper of the sign-off command
if {[env_words VIEW_KIND] eq "constraints"} {
  set out $views/${design}_[env_words VIEW_MODE].sdc
  write_sdc -map_hpins $out.tmp
  file rename -force $out.tmp $out
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model reads the parasitics that the final report of this corner
# extracted, so that the hand-off SPEF is the one behind the model
read_spef [file join [env_words REPORTS] 6_final_$corner.spef]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

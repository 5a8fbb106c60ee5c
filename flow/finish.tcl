# ==============================================================================
# finish.tcl : fill, supply connections and final database
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_backend_stage

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement [env_words FILL_CELLS]
global_connect
check_placement -verbose

save_stage {def verilog}

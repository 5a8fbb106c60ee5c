# ==============================================================================
# synth.tcl : gatesyn synthesis of ndola_dnr
# ==============================================================================
# Settings come from tools.mk through the environment.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells at the slow corner first, so that they set the units, then the
# SRAM views
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
read_lef [setting SYNTH_LEFS]

# Every flop must have an SDFH twin for the scan swap. DFFASRHQN stays, because
# the reset synchronizer needs its asynchronous clear.
set_dont_use [setting SYNTH_DONT_USE]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their names and their polarity so that the netlist pairs
# register by register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register enables become ICGx1 gates where enough bits share one. The
# inferred gates come with their test enable tied low, and the scan stitch
# ties it to scan_en, so that every gated flop shifts.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
read_rtl -top [setting SYNTH_TOP] {*}[setting SYNTH_RTL]
read_sdc -read_dir [setting SDC_SOURCE_DIR] [setting SYNTH_SDC]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
set stages [setting SYNTH_STAGES]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT] -stages $stages

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------
set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results                   > $reports/results.rpt
report_cell_usage -flat          > $reports/cells.rpt
report_design_area               > $reports/area.rpt
report_checks -path_count 20     > $reports/checks.rpt
report_checks -unconstrained -path_count 5 > $reports/unconstrained.rpt
write_netlist -flat [setting SYNTH_NETLIST]

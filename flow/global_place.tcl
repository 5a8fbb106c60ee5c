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

# ------------------------------------------------------------------------------
# Reset synchronizer
# ------------------------------------------------------------------------------
# rst_core_n enters at the south-west corner, and through the synchronizer's
# clear it must reach the gate of m_axis_tvalid on the east edge within the
# output budget. The two flops stand on a shortest path between those pins, at
# the point nearest the core's centre, from where they also drive the core's
# reset tree. Detailed placement later legalizes them.
set block [ord::get_db_block]
proc pin_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clamp {value low high} {
  if {$low > $high} {
    lassign [list $low $high] high low
  }
  return [expr {min(max($value, $low), $high)}]
}
lassign [pin_centre $block rst_core_n] reset_x reset_y
lassign [pin_centre $block m_axis_tvalid] gate_x gate_y
set core [$block getCoreArea]
set synchronizer_x [clamp [expr {([$core xMin] + [$core xMax]) / 2}] $reset_x $gate_x]
set synchronizer_y [clamp [expr {([$core yMin] + [$core yMax]) / 2}] $reset_y $gate_y]

set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_control.reset_first*} [$inst getName]] ||
      [string match {u_clock_control.reset_second*} [$inst getName]]} {
    if {[[$inst getMaster] isSequential]} {
      lappend synchronizer_flops $inst
    }
  }
}
if {[llength $synchronizer_flops] != 2} {
  error "expected the two reset synchronizer flops, found [llength $synchronizer_flops]"
}
foreach inst $synchronizer_flops {
  $inst setLocation $synchronizer_x $synchronizer_y
  $inst setPlacementStatus PLACED
}
puts [format "reset synchronizer at (%.3f, %.3f) um" [microns $synchronizer_x] [microns $synchronizer_y]]

save_stage

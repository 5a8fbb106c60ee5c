# ==============================================================================
# eco_trial.tcl : metal-only ECO from an edit list
# ==============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

set start_ms [clock milliseconds]

# The slow corner alone is loaded, as in the final report, since the same
# session times the changed nets
read_slow_liberty
read_db [env_words STAGE_IN]
set ::clock_tree_built 1
read_sdc [env_words FUNC_SDC]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal [env_words SIGNAL_LAYERS] -clock [env_words CLOCK_TRUNK_LAYERS]
set_global_routing_layer_adjustment [env_words SIGNAL_LAYERS] [env_words GRT_ADJUSTMENT]

set reports [env_words REPORTS]
set stage_name eco_trial
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $reports

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc rect_overlaps {rect box} {
  lassign $box x0 y0 x1 y1
  return [expr {[$rect xMin] <= $x1 && [$rect xMax] >= $x0 && [$rect yMin] <= $y1 && [$rect yMax] >= $y0}]
}

proc microns_text {x y} {
  format "(%.3f, %.3f)" [microns $x] [microns $y]
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
global_route -start_incremental

set edits_file [env_words ECO_EDITS]
set applied [apply_edit_list $edits_file]
dict with applied {}

# ------------------------------------------------------------------------------
# Wires that block the joined pins
# ------------------------------------------------------------------------------
# A routed neighbour over a pin on M1 or M2 can leave the pin without a way in,
# and the router then stops with DRT-1231. Every other net with a wire or via
# within a spacing of the pin's shapes on those layers is routed again too.
set access_layers {M1 M2}
set pin_boxes {}
foreach iterm $joined_pins {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ni $access_layers} continue
    foreach name $access_layers {
      set spacing [[$tech findLayer $name] getSpacing]
      lappend pin_boxes [list $name [[$iterm getNet] getName] \
        [list [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
              [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]]
    }
  }
}

set blocking [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[is_supply $net] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  set near {}
  foreach pin_box $pin_boxes {
    if {[rect_overlaps $bounds [lindex $pin_box 2]]} {
      lappend near $pin_box
    }
  }
  if {[llength $near] == 0} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set box [$shape getBox]
    foreach pin_box $near {
      if {[lindex $pin_box 0] in $layers && [rect_overlaps $box [lindex $pin_box 2]]} {
        dict set blocking [$net getName] 1
      }
    }
    if {[dict exists $blocking [$net getName]]} break
  }
}
puts "[dict size $blocking] nets block the [llength $joined_pins] joined pins: [dict keys $blocking]"

# ------------------------------------------------------------------------------
# Incremental routes
# ------------------------------------------------------------------------------
set reroute [concat [dict keys $touched] [dict keys $blocking]]
foreach name $reroute {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $reports/${stage_name}_congestion.rpt

# An ECO route can stop with DRT-1231 on a pin of a net that the edits did not
# touch. That net loses its wire as well, and the route is run again.
set_thread_count [env_words THREADS]
lassign [split [env_words SIGNAL_LAYERS] -] bottom_layer top_layer
set drc_report $reports/${stage_name}_drc.rpt
set access_retries {}
set route_start_ms [clock milliseconds]
while {[catch {
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1
} message]} {
  if {![regexp {DRT-1231} $message] || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  if {[llength $access_retries] >= 10} {
    error "detailed routing still stops with DRT-1231 after 10 nets were routed again: $access_retries"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRT-1231 names $pin, which is on no net: $message"
  }
  set net [$iterm getNet]
  puts "DRT-1231 at $pin: net [$net getName] is routed again"
  lappend access_retries [$net getName]
  lappend reroute [$net getName]
  global_route -start_incremental
  destroy_wire $net
  global_route -end_incremental
}
set route_seconds [expr {([clock milliseconds] - $route_start_ms) / 1000.0}]

set antenna_violations [check_antennas -report_file $reports/${stage_name}_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO route"
}

global_connect

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------
# The base's supply mesh carries the router's minimum-step markers on M8, so
# markers on supply nets alone are counted apart. Any marker on a signal net
# fails the stage.
set violations {}
set channel [open $drc_report r]
foreach line [split [read $channel] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    lappend violations [list $type {} {}]
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    lset violations end 1 $sources
  } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> where layer]} {
    lset violations end 2 "$where on $layer"
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $drc_report: $line"
  }
}
close $channel

set supply_markers 0
set signal_markers {}
foreach violation $violations {
  lassign $violation type sources where
  set on_signal 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![is_supply $net]} {
        set on_signal 1
      }
    } else {
      set on_signal 1
    }
  }
  if {$on_signal} {
    lappend signal_markers "$type: $sources at $where"
  } else {
    incr supply_markers
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# Written ahead of the extraction below, which drops the router's patches
set out [env_words STAGE_OUT]
write_def [file rootname $out].def
write_verilog [file rootname $out].v
write_db $out.tmp

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file [env_words PLATFORM_DIR]/rcx_patterns.rules
write_spef $reports/${stage_name}_slow.spef
read_spef $reports/${stage_name}_slow.spef

# Nets without a driver and a load carry no path, and constant nets from
# tie cells are not timed
proc net_slack {name delay} {
  set timed_net [get_nets -quiet $name]
  if {[llength $timed_net] != 1} {
    error "the timer finds [llength $timed_net] nets by the name $name"
  }
  set paths [find_timing_paths -through $timed_net -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_text {slack} {
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}

set long_net_um 35.0
set net_lines {}
set long_nets 0
set worst_setup ""
set worst_hold ""
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set setup [net_slack $name max]
  set hold [net_slack $name min]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  set flag ""
  if {$length > $long_net_um} {
    set flag "over $long_net_um um"
    incr long_nets
  }
  lappend net_lines [format "%-40s %5d %10.2f %10s %10s  %s" $name $pins $length [slack_text $setup] \
    [slack_text $hold] $flag]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Spares are named by island, kind and index (spare_07_nand2_3), with the
# kinds of SPARE_CELLS
set spare_kinds [lmap entry [env_words SPARE_CELLS] {lindex [split $entry :] 0}]
set spare_lines {}
set other_lines {}
foreach name [lsort [dict keys $rewired]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set place [microns_text {*}[$inst getLocation]]
  if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
    if {$kind ni $spare_kinds} {
      error "spare $name is of a kind that SPARE_CELLS does not list"
    }
    lappend spare_lines [format "%-40s %-8s %-24s at %s" $name $kind $master $place]
  } else {
    lappend other_lines [format "%-24s at %-20s %s" $master $place $name]
  }
}

set seconds [expr {([clock milliseconds] - $start_ms) / 1000.0}]
set lines {}
lappend lines "Metal-only ECO of the final layout, slow corner, extracted parasitics"
lappend lines ""
lappend lines "input   [env_words STAGE_IN]"
lappend lines "edits   $edits_file"
lappend lines "output  $out"
lappend lines [format "time    %.0f s, of which %.0f s in detailed routing" $seconds $route_seconds]
lappend lines ""
lappend lines "Edits"
lappend lines ""
dict for {kind count} $edit_counts {
  lappend lines [format "  %-12s %4d" $kind $count]
}
lappend lines ""
lappend lines "Spares used ([llength $spare_lines])"
lappend lines ""
lappend lines [format "  %-40s %-8s %-24s" instance kind cell]
lappend lines {*}[lmap line $spare_lines {string cat "  " $line}]
lappend lines ""
lappend lines "Other cells rewired ([llength $other_lines])"
lappend lines ""
lappend lines {*}[lmap line $other_lines {string cat "  " $line}]
lappend lines ""
lappend lines "Changed nets: routed length, and worst slack in ps of the paths through each"
lappend lines ""
lappend lines [format "  %-40s %5s %10s %10s %10s" net pins "length um" setup hold]
lappend lines {*}[lmap line $net_lines {string cat "  " $line}]
lappend lines ""
lappend lines [format "  %d of %d changed nets are over %.0f um" $long_nets [dict size $touched] $long_net_um]
lappend lines [format "  worst setup %s ps, worst hold %s ps (a dash: no timed path)" \
  [slack_text $worst_setup] [slack_text $worst_hold]]
lappend lines ""
lappend lines "Nets routed again"
lappend lines ""
lappend lines [format "  %-34s %4d" "changed by the edits" [dict size $touched]]
lappend lines [format "  %-34s %4d" "blocking a joined pin on M1 or M2" [dict size $blocking]]
lappend lines [format "  %-34s %4d" "after DRT-1231" [llength $access_retries]]
lappend lines [format "  %-34s %4d" "total" [llength $reroute]]
lappend lines ""
foreach name [dict keys $blocking] {
  lappend lines "  blocking  $name"
}
foreach name $access_retries {
  lappend lines "  DRT-1231  $name"
}
lappend lines ""
lappend lines "Router violations"
lappend lines ""
lappend lines [format "  %-34s %4d" "on signal nets" [llength $signal_markers]]
lappend lines [format "  %-34s %4d" "on supply nets alone" $supply_markers]
lappend lines {*}[lmap marker $signal_markers {string cat "  " $marker}]
set text [join $lines \n]

set report $reports/$stage_name.rpt
set channel [open $report.tmp w]
puts $channel $text
close $channel
file rename -force $report.tmp $report
puts "\n$text"

if {[llength $signal_markers] > 0} {
  error "[llength $signal_markers] router violations on signal nets after the ECO route"
}

file rename -force $out.tmp $out

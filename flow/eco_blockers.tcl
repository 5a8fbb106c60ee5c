# ==============================================================================
# eco_blockers.tcl : routed nets over the spare cells' pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [env_words STAGE_IN]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Pin boxes of the spares
# ------------------------------------------------------------------------------
# The rule is the ECO stage's: a net blocks a pin where a wire or via of it on
# M1 or M2 lies within that layer's spacing of the pin's shapes on those layers
set access_layers {M1 M2}
set spacings [dict create]
foreach name $access_layers {
  dict set spacings $name [[$tech findLayer $name] getSpacing]
}

set pin_boxes [dict create]
set island_boxes [dict create]
set spare_nets [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} $inst_name -> island]} continue
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend spare_nets $inst_name [$net getName]
    }
    set pin [list $inst_name [[$iterm getMTerm] getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ni $access_layers} continue
      foreach name $access_layers {
        set spacing [dict get $spacings $name]
        set box [list [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
                      [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]
        dict lappend pin_boxes $island [list $name $pin $box]
        if {[dict exists $island_boxes $island]} {
          lassign [dict get $island_boxes $island] x0 y0 x1 y1
          lassign $box bx0 by0 bx1 by1
          dict set island_boxes $island [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                                              [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
        } else {
          dict set island_boxes $island $box
        }
      }
    }
  }
}
if {$spare_count == 0} {
  error "no spare cell (spare_<island>_<kind>_<index>) in [env_words STAGE_IN]"
}

proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0}]
}

# ------------------------------------------------------------------------------
# Wires over the pins
# ------------------------------------------------------------------------------
set blockers [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  set near {}
  dict for {island box} $island_boxes {
    if {[overlaps [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] $box]} {
      lappend near {*}[dict get $pin_boxes $island]
    }
  }
  if {[llength $near] == 0} continue
  set net_name [$net getName]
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
      lassign $pin_box layer pin area
      if {$layer in $layers && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area]} {
        lassign $pin inst_name pin_name
        if {[dict exists $spare_nets $inst_name] && $net_name in [dict get $spare_nets $inst_name]} continue
        dict set blockers "$inst_name\t$pin_name\t$net_name" 1
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set out [env_words BLOCKERS_OUT]
set channel [open $out.tmp w]
puts $channel "# spare\tpin\tnet: routed nets of [env_words STAGE_IN] over the spares' pins on M1 or M2"
foreach line [lsort [dict keys $blockers]] {
  puts $channel $line
}
close $channel
file rename -force $out.tmp $out
puts "[dict size $blockers] blocked pins and nets over the pins of $spare_count spares, written to $out"

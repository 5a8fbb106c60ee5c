# ==============================================================================
# spare_image.tcl : picture of a DEF with the spare cells lit
# ==============================================================================
# Run by OpenROAD without a window, with QT_QPA_PLATFORM=offscreen. IMAGE_DEF
# is drawn into IMAGE_PNG, IMAGE_WIDTH pixels wide, and the boxes of the
# spare islands and revision ties are written to IMAGE_MARKS.

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "spare_image: $name is not set"
}

foreach lef [setting LEFS] {
  read_lef $lef
}
read_def [setting IMAGE_DEF]

# ------------------------------------------------------------------------------
# Marks
# ------------------------------------------------------------------------------
# The GUI's highlights are not drawn without a window, so each island and the
# revision ties are written as boxes in ImageMagick's drawing language, in the
# picture's pixels, and drawn over the picture afterwards
set block [ord::get_db_block]
set die [$block getDieArea]
set width [setting IMAGE_WIDTH 800]
set scale [expr {double($width) / [$die dx]}]

proc grow {boxes key box} {
  upvar 1 $boxes found
  if {![dict exists $found $key]} {
    dict set found $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    return
  }
  lassign [dict get $found $key] llx lly urx ury
  dict set found $key [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
    [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
}

set islands [dict create]
set revision [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
    grow islands $island [$inst getBBox]
  } elseif {[string match *u_revision.gen_bit*u_tie_* [$inst getName]]} {
    grow revision ties [$inst getBBox]
  }
}

proc pixels {box} {
  lassign $box llx lly urx ury
  set x0 [expr {int(($llx - [$::die xMin]) * $::scale) - 2}]
  set x1 [expr {int(($urx - [$::die xMin]) * $::scale) + 2}]
  set y0 [expr {int(([$::die yMax] - $ury) * $::scale) - 2}]
  set y1 [expr {int(([$::die yMax] - $lly) * $::scale) + 2}]
  return [list $x0 $y0 $x1 $y1]
}

set marks [open [setting IMAGE_MARKS] w]
puts $marks "fill none\nstroke-width 2\nstroke red"
dict for {island box} $islands {
  puts $marks [format "rectangle %d,%d %d,%d" {*}[pixels $box]]
}
puts $marks "stroke cyan"
dict for {key box} $revision {
  puts $marks [format "rectangle %d,%d %d,%d" {*}[pixels $box]]
}
puts $marks "stroke none\nfill yellow\nfont-size 9"
dict for {island box} $islands {
  lassign [pixels $box] x0 y0 x1 y1
  puts $marks [format "text %d,%d '%d'" [expr {$x1 + 1}] [expr {$y1}] [scan $island %d]]
}
close $marks
puts "spare_image: [dict size $islands] islands marked"

# Without a window the display controls are given to save_image itself
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Nets/Signal false Instances/Physical/Fill\ cell false} {
  lappend options -display_option [list $control $value]
}

save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
  -width $width {*}$options [setting IMAGE_PNG]

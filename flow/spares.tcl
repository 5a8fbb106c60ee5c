# ==============================================================================
# spares.tcl : spare-cell islands and revision tie pairs
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch      [dbu [env_words SPARE_PITCH]]
set reach      [dbu [env_words SPARE_REACH]]
set clearance  [dbu [env_words SPARE_CLEARANCE]]
set window     [dbu [env_words SPARE_WINDOW]]
set neighbours [env_words SPARE_NEIGHBOURS]
set halo       [dbu [env_words MACRO_HALO]]
set channel    [dbu [env_words MACRO_PIN_CHANNEL]]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# ------------------------------------------------------------------------------
# Keep-out boxes
# ------------------------------------------------------------------------------
# A macro with its halo and pin channel, widened by the clearance, so that an
# island centred outside it keeps its cells clear of both
set keep_outs {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set west [expr {$halo + $clearance}]
  set east [expr {$halo + $clearance}]
  if {[$inst getOrient] eq "MY"} {
    incr east $channel
  } else {
    incr west $channel
  }
  lappend keep_outs [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo - $clearance}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo + $clearance}]]
}

set free_llx [expr {[$core xMin] + $clearance}]
set free_lly [expr {[$core yMin] + $clearance}]
set free_urx [expr {[$core xMax] - $clearance}]
set free_ury [expr {[$core yMax] - $clearance}]

proc is_free {x y} {
  if {$x < $::free_llx || $x > $::free_urx || $y < $::free_lly || $y > $::free_ury} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      return 0
    }
  }
  return 1
}

# Nearest free point, searched on rings of one micron
proc nearest_free {x y} {
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set step [dbu 1.0]
  for {set ring 1} {$ring < 200} {incr ring} {
    set best {}
    set best_distance 1e30
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance && [is_free $px $py]} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no free place near [microns $x] [microns $y]"
}

# ------------------------------------------------------------------------------
# Island grid
# ------------------------------------------------------------------------------
# The standard-cell region is sampled every two microns, and a sample counts
# as covered once an island stands within the reach of it
set samples {}
set sample_step [dbu 2.0]
for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
  for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
    set inside 0
    foreach inst $macros {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples [list $x $y]
    }
  }
}

set island_sites {}
set uncovered $samples
proc add_island {site} {
  lappend ::island_sites $site
  lassign $site x y
  set ::uncovered [lmap sample $::uncovered {
    if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $::reach} continue
    set sample
  }]
}

proc covers_new {site} {
  lassign $site x y
  foreach sample $::uncovered {
    if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $::reach} {
      return 1
    }
  }
  return 0
}

proc nearest_island {x y} {
  set best 1e30
  foreach site $::island_sites {
    lassign $site sx sy
    set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
  }
  return $best
}

proc coverage {site} {
  lassign $site x y
  set count 0
  foreach sample $::uncovered {
    if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $::reach} {
      incr count
    }
  }
  return $count
}

# Grid points in a keep-out are not used directly
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set candidates {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    if {[is_free $x $y]} {
      add_island [list $x $y]
    } else {
      lappend candidates [nearest_free $x $y]
    }
  }
}
set grid_count [llength $island_sites]

# Beside each macro's pin edge, at mid-height
foreach inst $macros {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo + $channel + 2 * $clearance}]
  } else {
    set x [expr {[$box xMin] - $halo - $channel - 2 * $clearance}]
  }
  set site [nearest_free $x $y]
  if {[nearest_island {*}$site] > $pitch / 2} {
    add_island $site
  }
}

# Near the pins of each port group
foreach pattern {s_axis_* m_axis_* ahb_*} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no port matches $pattern"
  }
  set site [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[nearest_island {*}$site] > $pitch / 2} {
    add_island $site
  }
}

# What is still out of reach is covered greedily, from the moved grid points
# and free places near the uncovered samples, the best coverage first
set added 0
set stride 0
while {[llength $uncovered] > 0} {
  set pool $candidates
  foreach sample $uncovered {
    if {[incr stride] % 4 == 0} {
      lappend pool [nearest_free {*}$sample]
    }
  }
  lappend pool [nearest_free {*}[lindex $uncovered 0]]
  set best {}
  set best_count 0
  foreach site $pool {
    set count [coverage $site]
    if {$count > $best_count} {
      set best $site
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "no island place covers the sample at [lindex $uncovered 0]"
  }
  add_island $best
  incr added
}

# South to north, then west to east
set island_sites [lsort -integer -index 0 $island_sites]
set island_sites [lsort -integer -index 1 $island_sites]
puts "spares: [llength $island_sites] islands, $grid_count of them on the $columns x $grid_rows grid, $added added for reach"

# ------------------------------------------------------------------------------
# Island clocks
# ------------------------------------------------------------------------------
# Each island serves the clock of most of its nearest registers
set registers {}
foreach clock {clk_core clk_fab} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  }
}

proc island_clock {x y} {
  set near [lmap entry $::registers {
    lassign $entry rx ry clock
    list [expr {hypot($rx - $x, $ry - $y)}] $clock
  }]
  set votes [dict create clk_core 0 clk_fab 0]
  foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$::neighbours - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  return [expr {[dict get $votes clk_fab] > [dict get $votes clk_core] ? "clk_fab" : "clk_core"}]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Rows by height, and the spans taken in each by taps, macros and blockages.
# Cells of the netlist are still unlegalized and are left to detailed
# placement.
set site_width 0
set rows_at [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  dict lappend rows_at [lindex $origin 1] [list [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
}
set row_height [lindex [lindex [dict get $rows_at [lindex [dict keys $rows_at] 0]] 0] 3]
set row_ys [lsort -integer [dict keys $rows_at]]

set taken [dict create]
proc take {llx lly urx ury} {
  foreach y $::row_ys {
    if {$y + $::row_height <= $lly || $y >= $ury} continue
    dict lappend ::taken $y [list $llx $urx]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# First site at or right of x in the row at y, where width fits before limit
proc fit_in_row {y x width limit} {
  if {![dict exists $::rows_at $y]} {
    return {}
  }
  set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  foreach segment [dict get $::rows_at $y] {
    lassign $segment row_llx row_urx orient
    set start [expr {max($x, $row_llx)}]
    set start [expr {$row_llx + (($start - $row_llx + $::site_width - 1) / $::site_width) * $::site_width}]
    while {$start + $width <= min($limit, $row_urx)} {
      set blocked 0
      foreach span $spans {
        lassign $span llx urx
        if {$start < $urx && $llx < $start + $width} {
          set blocked 1
          set start [expr {$row_llx + (($urx - $row_llx + $::site_width - 1) / $::site_width) * $::site_width}]
          break
        }
      }
      if {!$blocked} {
        return [list $start $orient]
      }
    }
  }
  return {}
}

# Rows nearest the centre first, filled west to east within the window, and
# the window widened until everything fits
proc place_block {center_x center_y widths} {
  set total 0
  foreach width $widths {
    incr total $width
  }
  set ordered [lsort -integer -index 1 [lmap y $::row_ys {
    list $y [expr {abs($y + $::row_height / 2 - $center_y)}]
  }]]
  for {set span $::window} {$span < 40 * $::window} {set span [expr {$span * 2}]} {
    set left [expr {$center_x - $span / 2}]
    set right [expr {$center_x + $span / 2}]
    foreach entry [lrange $ordered 0 11] {
      set y [lindex $entry 0]
      set found [fit_in_row $y $left $total $right]
      if {$found ne ""} {
        lassign $found x orient
        dict lappend ::taken $y [list $x [expr {$x + $total}]]
        return [list $x $y $orient]
      }
    }
  }
  error "no free sites near [microns $center_x] [microns $center_y]"
}

proc fix_cell {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
set kinds {}
foreach entry [env_words SPARE_CELLS] {
  lassign [split $entry :] kind master count
  lappend kinds [list $kind [find_master $master] $count]
}

proc make_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

set island 0
set report {}
foreach site $island_sites {
  lassign $site x y
  set prefix [format "spare_%02d" $island]
  set clock [island_clock $x $y]
  set clock_net [[$block findBTerm $clock] getNet]

  set cells {}
  foreach entry $kinds {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_${kind}_$index
      if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
      }
      lappend cells [list $kind [odb::dbInst_create $block $master $name]]
    }
  }

  # Ties
  set low_nets {}
  foreach index {0 1} {
    set net [make_net ${prefix}_low_$index]
    [[$block findInst ${prefix}_tielo_$index] findITerm L] connect $net
    lappend low_nets $net
  }
  set high_net [make_net ${prefix}_high]
  [[$block findInst ${prefix}_tiehi_0] findITerm H] connect $high_net

  # Inputs split over the two low ties; the clock gate's and flops' scan
  # pins are left for the scan stitch. The scan stitch puts the clock gate's
  # enable on scan_en, which holds it low in the functional mode.
  set gated_net [make_net ${prefix}_gclk]
  set load 0
  foreach entry $cells {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "icg"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
        }
      } elseif {$kind eq "dff"} {
        switch $pin {
          CLK { $iterm connect $gated_net }
          D   { $iterm connect [lindex $low_nets [expr {$load % 2}]]; incr load }
        }
      } else {
        $iterm connect [lindex $low_nets [expr {$load % 2}]]
        incr load
      }
    }
    if {$kind eq "icg"} {
      [$inst findITerm GCLK] connect $gated_net
    }
  }

  # Widest first keeps the rows even
  set widths [lmap entry $cells { [[lindex $entry 1] getMaster] getWidth }]
  set order [lsort -integer -decreasing -indices $widths]
  foreach position $order {
    set inst [lindex $cells $position 1]
    lassign [place_block $x $y [list [[$inst getMaster] getWidth]]] cell_x cell_y orient
    fix_cell $inst $cell_x $cell_y $orient
  }

  # Flops and the clock gate stay rewirable for the scan stitch and the tree
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind ni {dff icg}} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }

  lappend report [format "spares: island %02d at (%.1f, %.1f) um on %s, %d cells" $island \
    [microns $x] [microns $y] $clock [llength $cells]]
  incr island
}
puts [join $report "\n"]

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------
# The two ties of a bit abut, high to the west, near the load of whichever
# one is connected, so that a change of the upper metals alone can swap them
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ahb_slave\.u_revision\.gen_bit\\?\[([0-9]+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 16} {
  error "expected 16 revision tie pairs, found [dict size $pairs]"
}

foreach bit [lsort -integer [dict keys $pairs]] {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    error "revision bit $bit lacks a tie"
  }
  set high [dict get $pairs $bit high]
  set low  [dict get $pairs $bit low]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set box [[$other getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      $net setDoNotTouch 1
    }
  }
  if {$count == 0} {
    error "revision bit $bit drives no load"
  }
  set high_width [[$high getMaster] getWidth]
  set low_width  [[$low getMaster] getWidth]
  lassign [place_block [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $high_width $low_width]] x y orient
  fix_cell $high $x $y $orient
  fix_cell $low [expr {$x + $high_width}] $y $orient
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "spares: revision bit %d at (%.2f, %.2f) um" $bit [microns $x] [microns $y]]
}

global_connect

save_stage

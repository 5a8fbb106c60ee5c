# ==============================================================================
# congestion_grid.tcl : gcell capacity and usage of the global routes
# ==============================================================================
# Run by the router on GRID_DB, writes GRID_TSV. Usage is the router's own
# count and includes the tracks that blockages and layer adjustments take, so
# an empty gcell reads about a quarter full.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "congestion_grid: $name is not set"
  }
  return $::env($name)
}

set database [setting GRID_DB]
if {![file exists $database]} {
  error "congestion_grid: $database does not exist"
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_grid: $database holds no global routing grid"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Grid lines, closed by the die edge
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
if {[llength $xs] < 3 || [llength $ys] < 3} {
  error "congestion_grid: the grid of $database is empty"
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set out [open [setting GRID_TSV].tmp w]
set header {x0_um y0_um x1_um y1_um}
foreach layer $layers {
  set name [$layer getName]
  lappend header ${name}_[string tolower [string index [$layer getDirection] 0]]_capacity ${name}_usage
}
puts $out [join $header "\t"]

set total_usage 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list \
      [format %.3f [expr {double([lindex $xs $i]) / $units}]] \
      [format %.3f [expr {double([lindex $ys $j]) / $units}]] \
      [format %.3f [expr {double([lindex $xs $i+1]) / $units}]] \
      [format %.3f [expr {double([lindex $ys $j+1]) / $units}]]]
    foreach layer $layers {
      set usage [$grid getUsage $layer $i $j]
      set total_usage [expr {$total_usage + $usage}]
      lappend row [expr {int([$grid getCapacity $layer $i $j])}] [expr {int($usage)}]
    }
    puts $out [join $row "\t"]
  }
}
close $out

# A grid that global routing never filled reads zero everywhere
if {$total_usage == 0.0} {
  file delete [setting GRID_TSV].tmp
  error "congestion_grid: the grid of $database has no usage"
}
file rename -force [setting GRID_TSV].tmp [setting GRID_TSV]
puts "congestion_grid: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells on [llength $layers] layers"

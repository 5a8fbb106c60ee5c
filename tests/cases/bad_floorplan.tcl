# ==============================================================================
# bad_floorplan.tcl : a placed database that breaks the floorplan targets
# ==============================================================================
# Deliberate test input for check_floorplan.tcl: bank 0 faces the die edge,
# the fused level-0 store leaves the east edge, the pin channel of the fused
# level-1 store is lost, m_axis_tvalid moves to the west edge, scan_out[7]
# is rewired to a clk_core flop and the engine clock gate's SE is tied low.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *bank0* $name] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - 10 * $units}] [lindex $location 1]
  }
}

foreach inst [$block getInsts] {
  if {[string match *fused1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] >= [$macro_box xMax] && [$box yMin] == [$macro_box yMin]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm m_axis_tvalid]]
odb::dbBox_create $bpin $layer [$die xMin] [$box yMin] [expr {[$die xMin] + [$box dx]}] [$box yMax]
$bpin setPlacementStatus PLACED

# The first flop of chain 0 is a clk_core flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "no scan flop behind scan_in\[0\]"
  }
  set net $next
}
set scan_out [$block findBTerm "scan_out\[7\]"]
$scan_out disconnect
$scan_out connect [[$first findITerm QN] getNet]

# The engine clock gate loses scan_en
set gate [$block findInst u_clock_control.u_engine_gate.u_gate]
if {$gate eq "NULL"} {
  error "no engine clock gate"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_test_enable_tie]
set tie_net [odb::dbNet_create $block bad_test_enable]
[$tie findITerm L] connect $tie_net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $tie_net

write_db $::env(STAGE_OUT)

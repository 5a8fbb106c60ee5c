# ==============================================================================
# bad_cells.tcl : cells that break the SLVT and placement targets
# ==============================================================================
# Deliberate test input for cell_report.tcl: every RVT logic cell becomes its
# SLVT twin (from the kit's SLVT LEF, which the flow does not read), and one
# cell is left unplaced.

read_db $::env(STAGE_IN)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

set unplaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
    $inst swapMaster $twin
  }
  if {!$unplaced} {
    $inst setPlacementStatus NONE
    set unplaced 1
  }
}

write_db $::env(STAGE_OUT)

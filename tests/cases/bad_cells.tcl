# ==============================================================================
# bad_cells.tcl : cells that break the SLVT and placement targets
# ==============================================================================
# Deliberate test input for cell_report.tcl: every RVT logic cell becomes its
# SLVT twin, and one cell is left unplaced. The kit's SLVT LEF is read only
# where the database lacks it.

read_db $::env(STAGE_IN)
set db [ord::get_db]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]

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

# ==============================================================================
# bad_spares.tcl : a layout with broken spare cells
# ==============================================================================
# Deliberate test input for spare_report.tcl. dont_touch is lifted where the
# database refuses the change, and set again after it.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc loosen {inst pin script} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Island 03 loses its XOR
set xor [inst spare_03_xor2_0]
$xor setDoNotTouch 0
foreach iterm [$xor getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
}
odb::dbInst_destroy $xor

[inst spare_10_nand2_1] setPlacementStatus PLACED
[inst spare_12_inv_0] setDoNotTouch 0

set inverter [inst spare_12_inv_1]
loosen $inverter A { [$inverter findITerm A] disconnect }
$inverter setDoNotTouch 1

set buffer [inst spare_20_buf_0]
$buffer setDoNotTouch 0
[$buffer findITerm Y] connect [odb::dbNet_create $block spare_20_stray]
$buffer setDoNotTouch 1

[[inst spare_07_dff_2] findITerm SI] disconnect

set gate [inst spare_30_icg_0]
loosen $gate SE { [$gate findITerm SE] connect [odb::dbNet_create $block spare_30_stray] }
$gate setDoNotTouch 1

# Island 31's clock gate takes its enable from the island's low tie, and
# island 32's from a functional gate's output
set gate [inst spare_31_icg_0]
set tie_net ""
foreach net [$block getNets] {
  if {[string match spare_31_low_* [$net getName]]} {
    set tie_net $net
    break
  }
}
if {$tie_net eq ""} {
  error "no low tie net on island 31"
}
loosen $gate ENA {
  $tie_net setDoNotTouch 0
  [$gate findITerm ENA] connect $tie_net
  $tie_net setDoNotTouch 1
}
$gate setDoNotTouch 1

set functional ""
foreach cand [$block getInsts] {
  if {[string match spare_* [$cand getName]] || ![string match NAND2* [[$cand getMaster] getName]]} continue
  set net [[$cand findITerm Y] getNet]
  if {$net ne "NULL"} {
    set functional $net
    break
  }
}
if {$functional eq ""} {
  error "no functional NAND2 output found"
}
set gate [inst spare_32_icg_0]
loosen $gate ENA { [$gate findITerm ENA] connect $functional }
$gate setDoNotTouch 1

# Bit 5's low tie moves one site east
foreach inst [$block getInsts] {
  if {[regexp {gen_bit\\?\[5\\?\]\.u_tie_low$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(0.054 * [$block getDbUnitsPerMicron])}] $y
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(STAGE_OUT)

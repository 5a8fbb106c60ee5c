# ==============================================================================
# scan_swap.tcl : replace each flop by its scan twin
# ==============================================================================
# Every DFFHQNxN becomes the SDFHxN of the same threshold voltage, under the
# same name and place. SE goes to scan_en. SI takes the flop's own D until the
# chains are stitched, so the netlist keeps its function in either mode.

source [file join [file dirname [info script]] common.tcl]

load_stage

set db [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $old_master -> drive vt]} {
    if {[string match DFF* $old_master] || [string match ASYNC_DFF* $old_master]} {
      lappend kept "[$inst getName] ($old_master)"
    }
    continue
  }
  set new_master [find_master SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan swap: $swapped flops now scan flops"
foreach entry $kept {
  puts "scan swap: no scan twin, kept $entry"
}

save_stage

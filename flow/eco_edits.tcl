# ==============================================================================
# eco_edits.tcl : edit lists of metal-only ECOs
# ==============================================================================

# Names in the edit list may carry the netlist's escapes or not
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

proc edit_iterm {line_number inst_name pin_name} {
  set inst [find_by_name Inst $inst_name]
  if {$inst eq "NULL"} {
    error "edit list line $line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "edit list line $line_number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "edit list line $line_number: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

# Spares and revision ties are dont_touch, which blocks their connections
# in the database. The mark is lifted for the one edit and set again.
proc edit_untouched {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  catch {uplevel 1 $script} message options
  foreach object $marked {
    $object setDoNotTouch 1
  }
  return -options $options $message
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Applies the edits of a file to the block and returns what they touched:
# nets (touched), joined pins, rewired instances and counts of each kind
proc apply_edit_list {edits_file} {
  set block [ord::get_db_block]
  set channel [open $edits_file r]
  set edit_lines [split [read -nonewline $channel] \n]
  close $channel

  set touched [dict create]
  set joined_pins {}
  set rewired [dict create]
  set edit_counts [dict create net_create 0 disconnect 0 connect 0]
  set line_number 0
  foreach line $edit_lines {
    incr line_number
    set line [string trimright $line \r]
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    set kind [lindex $fields 0]
    switch -- $kind {
      net_create {
        if {[llength $fields] != 2} {
          error "edit list line $line_number: net_create takes one net: $line"
        }
        set name [lindex $fields 1]
        if {[find_by_name Net $name] ne "NULL"} {
          error "edit list line $line_number: net $name exists already"
        }
        odb::dbNet_create $block $name
        dict set touched $name 1
      }
      disconnect {
        if {[llength $fields] != 3} {
          error "edit list line $line_number: disconnect takes an instance and a pin: $line"
        }
        lassign $fields - inst_name pin_name
        set iterm [edit_iterm $line_number $inst_name $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "edit list line $line_number: $inst_name/$pin_name is on no net"
        }
        dict set touched [$net getName] 1
        edit_untouched [list [$iterm getInst] $net] {
          $iterm disconnect
        }
        dict set rewired [[$iterm getInst] getName] 1
      }
      connect {
        if {[llength $fields] != 4} {
          error "edit list line $line_number: connect takes an instance, a pin and a net: $line"
        }
        lassign $fields - inst_name pin_name net_name
        set iterm [edit_iterm $line_number $inst_name $pin_name]
        set net [find_by_name Net $net_name]
        if {$net eq "NULL"} {
          error "edit list line $line_number: no net $net_name"
        }
        if {[is_supply $net]} {
          error "edit list line $line_number: $net_name is a supply net"
        }
        if {[$iterm getNet] ne "NULL"} {
          error "edit list line $line_number: $inst_name/$pin_name is still on net [[$iterm getNet] getName]"
        }
        edit_untouched [list [$iterm getInst] $net] {
          $iterm connect $net
        }
        dict set touched [$net getName] 1
        dict set rewired [[$iterm getInst] getName] 1
        lappend joined_pins $iterm
      }
      default {
        error "edit list line $line_number: unknown edit '$kind'"
      }
    }
    dict incr edit_counts $kind
  }
  if {[dict size $touched] == 0} {
    error "edit list $edits_file holds no edit"
  }
  puts "edits: [dict get $edit_counts net_create] nets created, [dict get $edit_counts disconnect] pins disconnected,\
    [dict get $edit_counts connect] pins connected"
  return [dict create touched $touched joined_pins $joined_pins rewired $rewired edit_counts $edit_counts]
}

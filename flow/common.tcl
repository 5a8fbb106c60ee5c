# ==============================================================================
# common.tcl : loading and saving of flow stages
# ==============================================================================

proc env_words {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_slow_liberty {} {
  foreach lib [env_words SLOW_LIBS] {
    read_liberty $lib
  }
  set_dont_use [env_words PNR_DONT_USE]
}

# Wire values of the kit, and the mesh layers that it leaves without resistance
proc set_wire_values {} {
  source [env_words PLATFORM_DIR]/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {} {
  read_slow_liberty
  read_db [env_words STAGE_IN]
  read_sdc [env_words FUNC_SDC]
  set_wire_values
}

# The database for the next stage, and a DEF and netlist for other tools
proc save_stage {{views {}}} {
  set out [env_words STAGE_OUT]
  set base [file rootname $out]
  if {"def" in $views} {
    write_def $base.def
  }
  if {"verilog" in $views} {
    write_verilog $base.v
  }
  write_db $out.tmp
  file rename -force $out.tmp $out
}

# Input port that reaches a pin through buffers alone, else empty
proc buffered_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Macros of one master whose instance name fits a pattern
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_one_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds up to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

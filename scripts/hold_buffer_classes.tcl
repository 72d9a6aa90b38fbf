# Hold buffers by the kind of path they delay, with their area

source [file join [file dirname [info script]] ownchecks_common.tcl]
if { [info exists ::env(ODB)] && $::env(ODB) ne "" } {
  if { ![file exists $::env(ODB)] } {
    error "no database at $::env(ODB)"
  }
  read_db $::env(ODB)
  note "layout $::env(ODB)"
} else {
  read_layout $::env(DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_pattern {^hold[0-9]+$}

# Buffers, delay cells and inverters pass a path on; repair after placement
# leaves some scan inputs behind an inverter pair. Anything else ends a trace.
proc is_repeater { inst } {
  regexp {^(BUF|HB|INV|CKINVDC)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc cell_area { inst } {
  set master [$inst getMaster]
  expr { double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu) }
}

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

# Driver of a repeater's input, through any number of repeaters
proc real_driver { inst } {
  for { set depth 0 } { $depth < 1000 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return {}
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return {}
    }
    lassign $driver kind object
    if { $kind eq "port" || ![is_repeater [$object getInst]] } {
      return $driver
    }
    set inst [$object getInst]
  }
  return {}
}

# Loads past a repeater's output, through any number of repeaters
proc real_sinks { inst } {
  set sinks {}
  set pending [list $inst]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set net [[$current findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_repeater [$iterm getInst]] } {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc is_scan_sink { sink } {
  lassign $sink kind object
  if { $kind eq "port" } {
    return [string match scan_out* [$object getName]]
  }
  expr { [[$object getMTerm] getName] eq "SI" }
}

# Short names for the driver and sink, to group the functional paths
proc driver_kind { driver } {
  lassign $driver kind object
  if { $kind eq "port" } {
    regexp {^([a-z_]+?)[0-9]*(_|\[|$)} [$object getName] -> prefix
    return "port $prefix"
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return "SRAM pin"
  }
  if { [$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL" } {
    return "scan flop"
  }
  if { [$inst findITerm CLK] ne "NULL" } {
    return "other register"
  }
  return "logic"
}

proc sink_kind { sink } {
  lassign $sink kind object
  if { $kind eq "port" } {
    return "output port"
  }
  set inst [$object getInst]
  if { [[$inst getMaster] isBlock] } {
    regsub {\[[0-9]+\]$} [[$object getMTerm] getName] {} pin_name
    return "SRAM $pin_name"
  }
  if { [$inst findITerm CLK] ne "NULL" } {
    return "register [[$object getMTerm] getName]"
  }
  return "logic"
}

# Classify every hold buffer
set classes {scan_shift link_input sram_read other_functional}
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set endpoints $class {}
}
set total 0
set total_area 0.0
set unclassified {}
set mixed 0
set groups {}
set standard_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    set standard_area [expr { $standard_area + [cell_area $inst] }]
  }
  if { ![regexp $hold_pattern [$inst getName]] } {
    continue
  }
  incr total
  set area [cell_area $inst]
  set total_area [expr { $total_area + $area }]
  if { ![is_repeater $inst] } {
    lappend unclassified "[$inst getName] is a [[$inst getMaster] getName]"
    continue
  }
  set driver [real_driver $inst]
  set sinks [real_sinks $inst]
  if { $driver eq "" || [llength $sinks] == 0 } {
    lappend unclassified "[$inst getName] has [expr { $driver eq "" ? "no driver" : "no load" }]"
    continue
  }

  set scan_sinks 0
  foreach sink $sinks {
    incr scan_sinks [is_scan_sink $sink]
  }
  lassign $driver driver_type driver_object
  if { $scan_sinks == [llength $sinks] } {
    set class scan_shift
  } elseif { $driver_type eq "port" && [string match link* [$driver_object getName]] } {
    set class link_input
  } elseif { $driver_type eq "pin" && [[[$driver_object getInst] getMaster] isBlock] } {
    set class sram_read
  } else {
    set class other_functional
  }
  if { $scan_sinks > 0 && $scan_sinks < [llength $sinks] } {
    incr mixed
  }
  dict incr counts $class
  foreach sink $sinks {
    lassign $sink kind object
    set endpoint [expr { $kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]" }]
    dict set endpoints $class $endpoint 1
  }
  dict set areas $class [expr { [dict get $areas $class] + $area }]
  if { $class eq "other_functional" } {
    set key "[driver_kind $driver] to [sink_kind [lindex $sinks 0]]"
    dict incr groups $key
  }
}

# Table
note [format "%-18s %8s %10s %8s %10s" class buffers "area um2" share endpoints]
foreach class $classes {
  note [format "%-18s %8d %10.1f %7.1f%% %10d" $class [dict get $counts $class] [dict get $areas $class] \
    [expr { $total ? 100.0 * [dict get $counts $class] / $total : 0.0 }] [dict size [dict get $endpoints $class]]]
}
note [format "%-18s %8d %10.1f %7.2f%% of %.1f um2 of standard cells" total $total $total_area \
  [expr { $standard_area > 0 ? 100.0 * $total_area / $standard_area : 0.0 }] $standard_area]
note "$mixed buffers feed scan inputs and functional pins together, classed by their driver"
note "other_functional by driver and first load:"
foreach { key count } [lsort -integer -decreasing -stride 2 -index 1 $groups] {
  note [format "  %6d  %s" $count $key]
}
foreach miss [lrange $unclassified 0 9] {
  note "unclassified: $miss"
}

verdict hold_buffer_classes [expr { $total > 0 && [llength $unclassified] == 0 }] \
  "$total hold buffers, [llength $unclassified] that trace to no driver or no load"
finish

# Clock arrivals of pins, register sinks and SRAM clock pins

# Rising arrival at a pin as {early late}, in ps, or empty if no clock reaches it
proc ::clock_arrival_of { pin scene { clock core_clk } } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [list $early $late]
}

# Clock pins of the edge-triggered registers of a clock; macros and clock gates are no sinks
proc ::register_clock_pins { clock } {
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        dict set macros [$master getName] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [dict exists $macros [get_property $cell ref_name]] } {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    if { !$gate } {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the macros
proc ::macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Mean, least and greatest of the early-late midpoints, and the greatest late arrival
proc ::arrival_figures { pins scene clock } {
  set sum 0.0
  set count 0
  set least 1e9
  set greatest -1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [clock_arrival_of $pin $scene $clock]
    if { $arrival eq "" } {
      continue
    }
    lassign $arrival early late
    set middle [expr { ($early + $late) / 2 }]
    set sum [expr { $sum + $middle }]
    incr count
    set least [expr { min($least, $middle) }]
    set greatest [expr { max($greatest, $middle) }]
    set latest [expr { max($latest, $late) }]
  }
  if { $count == 0 } {
    return [dict create count 0]
  }
  return [dict create count $count mean [expr { $sum / $count }] least $least greatest $greatest latest $latest]
}

# Insertion, skew and the SRAM pins' offset from the register mean, at each corner
proc ::report_clock_figures { file_name } {
  set out [open $file_name w]
  set registers(core_clk) [register_clock_pins core_clk]
  set registers(fabric_clk) [register_clock_pins fabric_clk]
  set srams [macro_clock_pins]
  puts $out [format "%-6s %-10s %-10s %6s %8s %8s %8s %8s %8s" \
    corner clock sinks count mean least greatest latest skew]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach clock {core_clk fabric_clk} {
      set groups [list registers $registers($clock)]
      if { $clock eq "core_clk" } {
        lappend groups srams $srams
      }
      set figures {}
      foreach { group pins } $groups {
        set figure [arrival_figures $pins $scene $clock]
        dict set figures $group $figure
        if { [dict get $figure count] == 0 } {
          puts $out [format "%-6s %-10s %-10s %6d" $scene $clock $group 0]
          continue
        }
        puts $out [format "%-6s %-10s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $scene $clock $group \
          [dict get $figure count] [dict get $figure mean] [dict get $figure least] \
          [dict get $figure greatest] [dict get $figure latest] \
          [expr { [dict get $figure greatest] - [dict get $figure least] }]]
      }
      if { [dict exists $figures srams mean] && [dict exists $figures registers mean] } {
        set register [dict get $figures registers]
        set sram [dict get $figures srams]
        set least [expr { min([dict get $register least], [dict get $sram least]) }]
        set greatest [expr { max([dict get $register greatest], [dict get $sram greatest]) }]
        puts $out [format "%-6s %-10s %-10s %6s %8s %8.1f %8.1f %8s %8.1f" $scene $clock all "" "" \
          $least $greatest "" [expr { $greatest - $least }]]
        puts $out [format "%-6s %-10s SRAM offset from the register mean %.1f ps" $scene $clock \
          [expr { [dict get $sram mean] - [dict get $register mean] }]]
      }
    }
  }
  close $out
}

# The hand-off views read back as the chip reads them

set views $::env(HANDOFF_VIEWS)
set misses 0
proc verdict { key met text } {
  if { $met } {
    puts "PASS $key $text"
  } else {
    puts "MISS $key $text"
    incr ::misses
  }
}

# Abstract
read_lef $::env(TECH_LEF)
read_lef -library $views/gtu.lef
set master [[ord::get_db] findMaster gtu]
if { $master == "NULL" } {
  error "no macro gtu in $views/gtu.lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
verdict abstract_class [expr { [$master getType] eq "BLOCK" }] "class [$master getType], BLOCK wanted"

set lef_pins {}
set sides [dict create north 0 south 0 east 0 west 0]
set bad_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      set box_last $box
    }
  }
  set layers [lsort -unique $layers]
  if { [$mterm getSigType] in {POWER GROUND} } {
    verdict supply_pin_$name [expr { $layers eq "M9" }] "$name on $layers, M9 wanted"
    continue
  }
  lappend lef_pins $name
  if { [llength $layers] != 1 || [lindex $layers 0] ni {M4 M5} } {
    lappend bad_layers "$name ($layers)"
  }
  set x [expr { ([$box_last xMin] + [$box_last xMax]) / 2 }]
  set y [expr { ([$box_last yMin] + [$box_last yMax]) / 2 }]
  if { $y >= $height - $dbu } {
    dict incr sides north
  } elseif { $y <= $dbu } {
    dict incr sides south
  } elseif { $x >= $width - $dbu } {
    dict incr sides east
  } else {
    dict incr sides west
  }
}
set lef_pins [lsort $lef_pins]
verdict signal_pin_layers [expr { [llength $bad_layers] == 0 }] \
  "[llength $bad_layers] of [llength $lef_pins] signal pins off M4 and M5 [lrange $bad_layers 0 4]"
puts "signal pins by side: $sides"

set covered {}
set top_metal {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height } {
    lappend covered $layer
  }
  if { $layer in {M7 M9} } {
    lappend top_metal $layer
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  if { $layer ni $covered } {
    lappend open_layers $layer
  }
}
verdict abstract_lower_layers [expr { [llength $open_layers] == 0 }] \
  "layers not obstructed over the whole block: [llength $open_layers] ($open_layers)"
verdict abstract_m9_free [expr { "M9" ni $top_metal }] \
  "[llength [lsearch -all $top_metal M9]] M9 obstructions, none wanted over the supply pins"
verdict abstract_m7_open [expr { "M7" in $top_metal && "M7" ni $covered }] \
  "[llength [lsearch -all $top_metal M7]] M7 obstructions, none over the whole block"

# Timing models, one library for each mode and corner
foreach file $::env(HANDOFF_MODELS) {
  set name [file rootname $file]
  set model $views/$file
  if { ![file exists $model] } {
    verdict model_pins_$name 0 "no $model"
    continue
  }
  read_liberty $model
  set cell [[sta::find_liberty $name] find_liberty_cell gtu]
  set lib_pins {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend lib_pins [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend lib_pins [$port bus_name]
    }
  }
  $iterator finish
  set lib_pins [lsort $lib_pins]
  verdict model_pins_$name [expr { $lib_pins eq $lef_pins }] \
    "[llength $lib_pins] pins in $model against [llength $lef_pins] in the abstract"
}

# Netlist, parasitics and constraints together, at the slow corner
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $views/gtu.v
link_design gtu
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
verdict netlist_ports [expr { $ports eq $lef_pins }] "[llength $ports] ports in the netlist against [llength $lef_pins] in the abstract"

set ::clock_tree_built 1
read_sdc $views/gtu_func.sdc
# Drivers with no load (spare full-adder carries, unused tie cells, unread input ports) have no wire
# and so no parasitics. Only drivers of a loaded net count as unannotated.
foreach corner {SS FF} {
  read_spef $views/gtu_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set dangling 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set loads 1
    if { [llength $pin] == 1 } {
      set net [get_nets -of_objects $pin]
      set loads [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net]] }]
    } elseif { [llength $port] == 1 && [get_property $port direction] eq "input" } {
      # an input port that drives nothing (an unread AHB input) has no wire either
      set net [get_nets -quiet $name]
      set loads [expr { [llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0 }]
    }
    if { $loads } {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  verdict spef_$corner [expr { [llength $loaded] == 0 }] \
    "[llength $loaded] loaded nets without parasitics [lrange $loaded 0 4], $dangling drivers without load left out"
}
report_worst_slack -max
report_worst_slack -min

exit [expr { $misses ? 1 : 0 }]

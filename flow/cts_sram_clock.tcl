# SRAM clock gates onto the register tree, at the planned early offset
# The 32 gates get one branch of their own, hung on a net of the register
# tree by a single tap buffer, so that the tree sees one more load: the tap
# drives a buffer for each column of banks, and each column buffer a delay
# cell in front of each gate. The tree net sets the offset in steps of a tree
# level, and each delay cell's size sets its own pin finely.

source [file join [file dirname [info script]] clock_arrival.tcl]

set ::sram_clock_ladder {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc ::centre_of { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Nearest point of a net to a place, and its distance
proc ::nearest_point { points x y } {
  set best 1e18
  set nearest {}
  foreach point $points {
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $point
    }
  }
  return [concat $nearest $best]
}

proc ::sram_clock_gates { } {
  set gates {}
  set gate_file [open $::env(RESULTS_DIR)/sram_clock_gates.txt]
  while { [gets $gate_file line] >= 0 } {
    lappend gates $line
  }
  close $gate_file
  return $gates
}

# SRAM pin arrival (early-late midpoint) at the slow corner
proc ::sram_arrival { sram_pin } {
  set arrival [clock_arrival_of [sta::find_pin $sram_pin] slow]
  if { $arrival eq "" } {
    utl::error FLW 974 "no clock reaches $sram_pin"
  }
  expr { [tcl::mathop::+ {*}$arrival] / 2 }
}

proc ::register_mean { } {
  dict get [arrival_figures [register_clock_pins core_clk] slow core_clk] mean
}

proc ::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A net of the register tree proper: buffers and inverters all the way up to
# the clock port, no clock gate on the way
proc ::ungated_tree_net { net } {
  for { set level 0 } { $level < 32 } { incr level } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
         || [string match sram_clock_* [$inst getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

# Nets of the core_clk register tree with the arrival at their driver. The
# clock port's own net counts too, timed at the root buffer's input: where
# the tree builder puts that buffer far from the port, every net within reach
# of the banks can arrive too late for the planned offset.
proc ::timed_tree_nets { } {
  set timed {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if { $driver eq "" && [llength [$net getBTerms]] > 0 && [$net getSigType] eq "CLOCK" } {
      set driver [lindex [$net getITerms] 0]
    }
    if { $driver eq "" || ![sta::is_clock [sta::find_pin [$driver getName]]] || ![ungated_tree_net $net] } {
      continue
    }
    set arrival [clock_arrival_of [sta::find_pin [$driver getName]] slow]
    if { $arrival eq "" } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre_of $iterm]
    }
    lappend timed [list $net [expr { [tcl::mathop::+ {*}$arrival] / 2 }] $points]
  }
  return $timed
}

# Hang the tap on the tree net within reach of the banks' centre whose
# arrival is closest to the target, at that net's nearest pin
proc ::hang_tap { tap centre timed target radius } {
  lassign $centre x y
  set best ""
  foreach candidate $timed {
    lassign $candidate net arrival points
    lassign [nearest_point $points $x $y] px py distance
    if { $distance > $radius } {
      continue
    }
    if { $best eq "" || abs($arrival - $target) < abs($best_arrival - $target) } {
      set best $net
      set best_arrival $arrival
      set best_point [list $px $py]
    }
  }
  if { $best eq "" } {
    utl::error FLW 973 "no clock tree net within reach of the SRAM banks"
  }
  set iterm [$tap findITerm A]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $best
  $tap setLocation {*}$best_point
  return [list $best $best_arrival]
}

# SRAM pin arrivals for every size of the delay cells; returns
# {gate {master arrival ...}}
proc ::ladder_arrivals { gates cells } {
  set table {}
  foreach master_name $::sram_clock_ladder {
    set master [[ord::get_db] findMaster $master_name]
    foreach entry $gates {
      [dict get $cells [lindex $entry 0]] swapMaster $master
    }
    estimate_parasitics -placement
    foreach entry $gates {
      dict lappend table [lindex $entry 0] $master_name [sram_arrival [lindex $entry 3]]
    }
  }
  return $table
}

# Each delay cell takes the size that puts its SRAM pin closest to the
# wanted arrival; returns {gate {error ladder}}
proc ::size_delay_cells { gates cells wanted } {
  set table [ladder_arrivals $gates $cells]
  set errors {}
  foreach entry $gates {
    set gate_name [lindex $entry 0]
    set best ""
    set best_error 0
    foreach { master_name arrival } [dict get $table $gate_name] {
      set error [expr { $arrival - $wanted }]
      if { $best eq "" || abs($error) < abs($best_error) } {
        set best $master_name
        set best_error $error
      }
    }
    [dict get $cells $gate_name] swapMaster [[ord::get_db] findMaster $best]
    dict set errors $gate_name [list $best_error [dict get $table $gate_name]]
  }
  estimate_parasitics -placement
  return $errors
}

proc ::report_sram_clocks { gates cells } {
  set mean [register_mean]
  foreach entry $gates {
    lassign $entry gate_name pin_name net_name sram_pin
    set cell [dict get $cells $gate_name]
    utl::info FLW 975 [format "%s: %s, %.1f ps from the register mean" $sram_pin \
      [[$cell getMaster] getName] [expr { [sram_arrival $sram_pin] - $mean }]]
  }
}

# A cell and the net it drives; the net takes the name, the cell the name
# with _buffer, since a netlist can't give both one name
proc ::new_clock_cell { master_name name location driven_pins } {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  foreach iterm $driven_pins {
    $iterm connect $net
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc ::mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]
}

# The branch: delay cells beside the gates, a buffer for each column of
# banks (eight gates, west to east), and the tap
proc ::add_sram_branch { gates } {
  set block [ord::get_db_block]
  set placed {}
  foreach entry $gates {
    lassign $entry gate_name pin_name
    set gate [$block findInst $gate_name]
    lappend placed [list $entry [centre_of [$gate findITerm $pin_name]]]
  }
  set placed [lsort -integer -index {1 0} $placed]

  set cells {}
  set column_pins {}
  set column_points {}
  set index 0
  foreach item $placed {
    lassign $item entry point
    lassign $entry gate_name pin_name
    set gate [$block findInst $gate_name]
    set cell [new_clock_cell [lindex $::sram_clock_ladder 0] sram_clock_delay_$index \
      [$gate getLocation] [list [$gate findITerm $pin_name]]]
    dict set cells $gate_name $cell
    set column [expr { $index * 4 / [llength $placed] }]
    dict lappend column_pins $column [$cell findITerm A]
    dict lappend column_points $column $point
    incr index
  }

  set tap_pins {}
  set all_points {}
  dict for { column pins } $column_pins {
    set point [mean_point [dict get $column_points $column]]
    set buffer [new_clock_cell $::env(SRAM_CLOCK_COLUMN) sram_clock_column_$column $point $pins]
    lappend tap_pins [$buffer findITerm A]
    lappend all_points $point
  }
  set centre [mean_point $all_points]
  set tap [new_clock_cell $::env(SRAM_CLOCK_TAP) sram_clock_tap $centre $tap_pins]
  global_connect
  return [list $cells $tap $centre]
}

proc ::hang_sram_clocks { offset radius_um } {
  set radius [expr { $radius_um * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set block [ord::get_db_block]
  set gates [sram_clock_gates]
  lassign [add_sram_branch $gates] cells tap centre
  estimate_parasitics -placement
  set timed [timed_tree_nets]
  set wanted [expr { [register_mean] - $offset }]
  utl::info FLW 972 [format "register mean %.1f ps at the slow corner; %d tree nets to choose from" \
    [expr { $wanted + $offset }] [llength $timed]]

  # First guess: about 180 ps through the branch, then rounds that move the
  # tap by the median error that the middle of the ladder leaves
  lassign [hang_tap $tap $centre $timed [expr { $wanted - 180.0 }] $radius] net net_arrival
  set best ""
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    set wanted [expr { [register_mean] - $offset }]
    set errors [size_delay_cells $gates $cells $wanted]
    set misses {}
    set worst 0
    foreach entry $gates {
      lassign [dict get $errors [lindex $entry 0]] error ladder
      set arrivals [lmap { name arrival } $ladder { set arrival }]
      lappend misses [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 - $wanted }]
      set worst [expr { max($worst, abs($error)) }]
    }
    if { $best eq "" || $worst < [lindex $best 0] } {
      set best [list $worst $net $net_arrival]
    }
    set median [lindex [lsort -real $misses] [expr { [llength $misses] / 2 }]]
    utl::info FLW 976 [format "round %d: tap on %s, worst SRAM pin %.1f ps off, ladder middle %.1f ps off" \
      $round [$net getName] $worst $median]
    if { $worst <= 5.0 } {
      break
    }
    lassign [hang_tap $tap $centre $timed [expr { $net_arrival - $median }] $radius] next next_arrival
    if { $next eq $net } {
      break
    }
    set net $next
    set net_arrival $next_arrival
  }
  lassign $best worst net net_arrival
  if { $net ne [[$tap findITerm A] getNet] } {
    hang_tap $tap $centre $timed $net_arrival $radius
  }
  estimate_parasitics -placement
  size_delay_cells $gates $cells [expr { [register_mean] - $offset }]
  foreach cell [concat [dict values $cells] [list $tap]] {
    $cell setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if { [string match sram_clock_column_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  report_sram_clocks $gates $cells
  return $cells
}

# After repair the register mean may have moved: size the cells again
proc ::retune_sram_clocks { cells offset } {
  set gates [sram_clock_gates]
  foreach cell [dict values $cells] {
    $cell setDoNotTouch 0
  }
  size_delay_cells $gates $cells [expr { [register_mean] - $offset }]
  foreach cell [dict values $cells] {
    $cell setDoNotTouch 1
  }
  report_sram_clocks $gates $cells
}

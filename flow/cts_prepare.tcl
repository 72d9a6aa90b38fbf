# Clock tree preparation: wire model, SRAM clock gates off the tree

# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's,
# which the tree's upper levels use, so the tree would be built too deep.
set_wire_rc -clock -layer M5

# SRAM clock gates
# The tree builder gathers macros and the gates in front of them on a tree of
# their own, balanced apart from the registers. Their clock pins come off the
# tree here, and cts_sram_clock.tcl hangs them on the register tree afterwards
# at the planned early offset.
#
# The wrapper's ICGx1 drives the 25 fF SRAM clock pin with over 300 ps of
# slew, so each gate is made larger and moved next to its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set gap [expr { round(0.5 * $dbu) }]
set gate_file [open $::env(RESULTS_DIR)/sram_clock_gates.txt w]
set gates 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin direction] ne "input" || ![sta::is_clock $pin] } {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set gate [$driver instance]
    set clock_pin ""
    foreach gate_pin [get_pins -of_objects $gate -filter "direction == input"] {
      if { [sta::is_clock $gate_pin] } {
        set clock_pin $gate_pin
      }
    }
    if { $clock_pin eq "" } {
      utl::error FLW 970 "[get_full_name $pin] is not driven through a clock gate"
    }
    set gate_inst [$block findInst [get_full_name $gate]]
    set iterm [$gate_inst findITerm [get_property $clock_pin lib_pin_name]]
    puts $gate_file [list [$gate_inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
      [get_full_name $pin]]
    $iterm disconnect

    $gate_inst swapMaster $gate_master
    set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set macro_box [$inst getBBox]
    set halo [expr { [$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMax] }]
    if { [$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
      set x [expr { [$macro_box xMin] - $halo - $gap - [$gate_master getWidth] }]
    } else {
      set x [expr { [$macro_box xMax] + $halo + $gap }]
    }
    $gate_inst setLocation $x [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    incr gates
  }
}
close $gate_file
utl::info FLW 971 "$gates SRAM clock gates taken off the clock net for the tree"

# Pin sides: links north and south, trigger and AHB east, clocks and test west; places locked

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] dx]) / $dbu }]
set die_height [expr { double([[$block getDieArea] dy]) / $dbu }]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if { $names eq "" } {
    utl::error FLW 940 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Links 0-7 over the western two thirds of the north edge, one slot each,
# link 0 westmost; links 8-15 in the same slots on the south edge
set slot [expr { 2.0 / 3.0 * $die_width / 8 }]
for { set link 0 } { $link < 8 } { incr link } {
  set low [format %.3f [expr { $link * $slot + 1.0 }]]
  set high [format %.3f [expr { ($link + 1) * $slot - 1.0 }]]
  foreach { side number } [list top $link bottom [expr { $link + 8 }]] {
    set names [concat [port_names link${number}_valid] [port_names link${number}_ready] \
      [port_names link${number}_data*]]
    set_io_pin_constraint -pin_names $names -region $side:$low-$high -group -order
  }
}

# Trigger word on the northern half of the east edge, AHB on the southern
set half [format %.3f [expr { $die_height / 2 }]]
set_io_pin_constraint -pin_names [port_names trig_*] -region right:$half-[format %.3f [expr { $die_height - 2.0 }]]
set_io_pin_constraint -pin_names [port_names ahb_*] -region right:2.0-$half

# Clocks in the middle of the west edge, resets and scan around them
set clock_low [format %.3f [expr { $die_height / 2 - 3.0 }]]
set clock_high [format %.3f [expr { $die_height / 2 + 3.0 }]]
set_io_pin_constraint -pin_names [concat [port_names core_clk] [port_names fabric_clk]] \
  -region left:$clock_low-$clock_high
set_io_pin_constraint -pin_names [concat [port_names *_rst_n] [port_names scan_*] [port_names test_mode]] \
  -region left:2.0-[format %.3f [expr { $die_height - 2.0 }]]

# Every pin stays where releases 1.0 and 1.1 put it, since the chip's
# abstract holds these places; the placer then has no pin left to move.
source [file join [file dirname [info script]] pins_locked.tcl]

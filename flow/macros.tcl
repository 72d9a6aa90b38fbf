# Reorder-buffer SRAMs: two rows of eight in the east centre, as facing pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bank number from the first index in the instance name
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank] } {
    utl::error FLW 920 "no bank number in [$inst getName]"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if { [llength $banks] != 16 } {
  utl::error FLW 921 "expected 16 SRAMs, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Each pair is MY (pins east) | channel | R0 (pins west); pairs abut back to
# back. The channel holds both banks' write registers, valid bits and read
# select in rows of 16 um between the two row halos.
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]
set channel [expr { round(16.0 * $dbu) + 2 * $halo }]
set pair_width [expr { 2 * $macro_width + $channel }]
set field_width [expr { 4 * $pair_width }]

# The east strip holds release, sequencer, trigger and AHB logic, about a
# fifth of the cells; 12% of the core width gives it that share.
set east_strip [expr { round(0.12 * [$core dx]) }]

# Origins on the grid of sites and M5 tracks in x and of M4 tracks in y, so
# that the pins of R0 and MY copies alike land on track
set x_grid [expr { round(0.432 * $dbu) }]
set y_grid [expr { round(0.048 * $dbu) }]
set field_x [expr { ([$core xMax] - $east_strip - $field_width) / $x_grid * $x_grid }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 / $y_grid * $y_grid }]

# Banks 0-7 in the north row and 8-15 in the south row, west to east
foreach entry $banks {
  lassign $entry bank inst
  set row [expr { $bank / 8 }]
  set pair [expr { ($bank % 8) / 2 }]
  set side [expr { $bank % 2 }]
  set x [expr { $field_x + $pair * $pair_width + $side * ($macro_width + $channel) }]
  set y [expr { $row == 0 ? $centre_y : $centre_y - $macro_height }]
  $inst setOrient [expr { $side == 0 ? "MY" : "R0" }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  utl::info FLW 922 [format "bank %2d %s at %.3f %.3f %s" $bank [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [$inst getOrient]]
}

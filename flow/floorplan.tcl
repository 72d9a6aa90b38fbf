# Scan flops, the locked outline, M7 reservation

source [file join [file dirname [info script]] scan_replace.tcl]

# Areas of the netlist after scan replacement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# A 2:1 die, north and south the long edges, with the locked outline's height
# (DIE_HEIGHT). The margin m sets the core inside it.
set margin $::env(CORE_MARGIN)
set die_height $::env(DIE_HEIGHT)
set die_width [expr { 2 * $die_height }]
set core_width [expr { $die_width - 2 * $margin }]
set core_height [expr { $die_height - 2 * $margin }]

utl::info FLW 910 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# M7 reservation for the chip's trigger broadcast
# Bands of 67 tracks in every 200 (4.288 um in 12.8 um) across the whole die,
# as routing blockages. The power grid keeps its M7 straps between them.
set m7 [[[ord::get_db] getTech] findLayer M7]
set track_grid [$block findTrackGrid $m7]
set track_origin [lindex [$track_grid getGridX] 0]
set track_pitch [expr { [lindex [$track_grid getGridX] 1] - $track_origin }]
set period_tracks 200
set reserved_tracks 67
set die_width_dbu [[$block getDieArea] xMax]
set die_height_dbu [[$block getDieArea] yMax]
set reserved 0
for { set first 0 } { 1 } { incr first $period_tracks } {
  set x_low [expr { $track_origin + $first * $track_pitch - $track_pitch / 2 }]
  set x_high [expr { $x_low + $reserved_tracks * $track_pitch }]
  if { $x_low >= $die_width_dbu } {
    break
  }
  odb::dbObstruction_create $block $m7 [expr { max($x_low, 0) }] 0 \
    [expr { min($x_high, $die_width_dbu) }] $die_height_dbu
  incr reserved
}
utl::info FLW 911 "M7: $reserved bands of $reserved_tracks tracks reserved, one every $period_tracks tracks"

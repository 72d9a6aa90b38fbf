# Placement regions: the sorter west of the SRAM field, each pair's bank logic beside its SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs by pair and row, as macros.tcl placed them
set pairs {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank] } {
    utl::error FLW 990 "no bank number in [$inst getName]"
  }
  dict lappend pairs [list [expr { $bank / 8 }] [expr { ($bank % 8) / 2 }]] [list $bank $inst]
}
if { [dict size $pairs] != 8 } {
  utl::error FLW 991 "expected 8 SRAM pairs, found [dict size $pairs]"
}

# Bank cells by bank, the SRAM itself left out
set bank_cells {}
set bank_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![regexp {^g_bank\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> bank] } {
    continue
  }
  dict lappend bank_cells $bank $inst
  dict incr bank_area $bank [expr { [$master getWidth] * [$master getHeight] }]
}

# Each region is the middle of the channel beside the pair's SRAMs and a strip
# of the band outside that row, across the pair. The lanes along both pin
# edges stay outside the regions, because hold and repair buffers join no
# group and must still reach the SRAM pins. The strip is as deep as the
# fullest pair needs to sit at the placement density.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane [expr { round(2.0 * $dbu) }]
set density $::env(PLACE_DENSITY)

set largest 0
dict for { key members } $pairs {
  set area 0
  foreach member $members {
    set area [expr { $area + [dict get $bank_area [lindex $member 0]] }]
  }
  set largest [expr { max($largest, $area) }]
}

set depth 0
set plans {}
dict for { key members } $pairs {
  lassign $key row pair
  set west [lindex [lsort -integer -index 0 $members] 0 1]
  set east [lindex [lsort -integer -index 0 $members] 1 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set halo [[$west getHalo] xMax]

  set channel_low [expr { [$west_box xMax] + $halo + $lane }]
  set channel_high [expr { [$east_box xMin] - $halo - $lane }]
  set channel_area [expr { double($channel_high - $channel_low) * ([$west_box dy] + $halo) }]
  set pair_width [expr { [$east_box xMax] - [$west_box xMin] }]
  set needed [expr { ($largest / $density - $channel_area) / $pair_width }]
  set depth [expr { max($depth, int(ceil($needed / $row_height)) * $row_height) }]
  lappend plans [list $row $pair $members $west_box $east_box $halo $channel_low $channel_high]
}

foreach plan [lsort -index 0 -integer [lsort -index 1 -integer $plans]] {
  lassign $plan row pair members west_box east_box halo channel_low channel_high
  set name bank_row${row}_pair$pair
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  if { $row == 0 } {
    set edge [expr { [$west_box yMax] + $halo }]
    odb::dbBox_create $region $channel_low [$west_box yMin] $channel_high $edge
    odb::dbBox_create $region [$west_box xMin] $edge [$east_box xMax] [expr { $edge + $depth }]
  } else {
    set edge [expr { [$west_box yMin] - $halo }]
    odb::dbBox_create $region $channel_low $edge $channel_high [$west_box yMax]
    odb::dbBox_create $region [$west_box xMin] [expr { $edge - $depth }] [$east_box xMax] $edge
  }

  set group [odb::dbGroup_create $region $name]
  set count 0
  set banks {}
  foreach member $members {
    set bank [lindex $member 0]
    lappend banks $bank
    foreach inst [dict get $bank_cells $bank] {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 992 [format "%s: banks %s, %d cells, band strip %.2f um deep" \
    $name [join [lsort -integer $banks] " and "] $count [expr { double($depth) / $dbu }]]
}

# Sorter and bank select in the west centre, facing the field across its
# height, so that the links gather into it from both edges and its writes fan
# out east along both bands. Without this region the placer took the sorter to
# the north-east corner, next to the fenced bank logic of the north row.
set die [$block getDieArea]
set field_low [$die yMax]
set field_high 0
set field_west [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set field_low [expr { min($field_low, [$box yMin] - [$halo yMin]) }]
    set field_high [expr { max($field_high, [$box yMax] + [$halo yMax]) }]
    set field_west [expr { min($field_west, [$box xMin] - [$halo xMin]) }]
  }
}

set sorter_cells {}
set sorter_area 0
foreach inst [$block getInsts] {
  if { [regexp {^u_(sorter|bank_select)\.} [$inst getName]] } {
    set master [$inst getMaster]
    lappend sorter_cells $inst
    set sorter_area [expr { $sorter_area + [$master getWidth] * [$master getHeight] }]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sorter_width [expr { $sorter_area / $density / ($field_high - $field_low) }]
set sorter_width [expr { int(ceil($sorter_width / $site_width)) * $site_width }]

set region [odb::dbRegion_create $block sorter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { $field_west - $sorter_width }] $field_low $field_west $field_high
set group [odb::dbGroup_create $region sorter]
foreach inst $sorter_cells {
  $group addInst $inst
}
utl::info FLW 993 [format "sorter: %d cells from x %.2f to %.2f um, y %.2f to %.2f um" [llength $sorter_cells] \
  [expr { double($field_west - $sorter_width) / $dbu }] [expr { double($field_west) / $dbu }] \
  [expr { double($field_low) / $dbu }] [expr { double($field_high) / $dbu }]]

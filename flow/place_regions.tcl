# Bank logic fenced over its own SRAM pair, one region per channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs by channel: the four banks of a pair in both rows, as macros.tcl placed them
set channels {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank] } {
    utl::error FLW 990 "no bank number in [$inst getName]"
  }
  dict lappend channels [expr { ($bank % 8) / 2 }] [list $bank $inst]
}
if { [dict size $channels] != 4 } {
  utl::error FLW 991 "expected 4 SRAM channels, found [dict size $channels]"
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

# Each region is the middle of a channel over both SRAM rows and a strip of
# the north band across the pair, where the writes from the sorter arrive.
# The lanes along the pin edges stay outside, because hold and repair buffers
# join no group and must still reach the SRAM pins. The strip is as deep as
# the fullest channel needs at the placement density.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane [expr { round(2.0 * $dbu) }]
set density $::env(PLACE_DENSITY)

set depth 0
set plans {}
dict for { channel members } $channels {
  set area 0
  set west_box {}
  set east_box {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member bank inst
    set area [expr { $area + [dict get $bank_area $bank] }]
    if { $bank < 8 } {
      if { $bank % 2 == 0 } {
        set west_box [$inst getBBox]
      } else {
        set east_box [$inst getBBox]
      }
    } else {
      set bottom [[$inst getBBox] yMin]
    }
    set halo [[$inst getHalo] xMax]
  }
  set top [expr { [$west_box yMax] + $halo }]
  set channel_low [expr { [$west_box xMax] + $halo + $lane }]
  set channel_high [expr { [$east_box xMin] - $halo - $lane }]
  set channel_area [expr { double($channel_high - $channel_low) * ($top - $bottom) }]
  set pair_width [expr { [$east_box xMax] - [$west_box xMin] }]
  set needed [expr { ($area / $density - $channel_area) / $pair_width }]
  set depth [expr { max($depth, int(ceil($needed / $row_height)) * $row_height) }]
  lappend plans [list $channel $members $west_box $east_box $channel_low $channel_high $bottom $top]
}

foreach plan [lsort -integer -index 0 $plans] {
  lassign $plan channel members west_box east_box channel_low channel_high bottom top
  set name bank_channel$channel
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $channel_low $bottom $channel_high $top
  odb::dbBox_create $region [$west_box xMin] $top [$east_box xMax] [expr { $top + $depth }]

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
  utl::info FLW 992 [format "%s: banks %s, %d cells, north strip %.2f um deep" \
    $name [join [lsort -integer $banks] ", "] $count [expr { double($depth) / $dbu }]]
}

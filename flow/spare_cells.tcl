# Spare cell groups for metal-only ECOs, on a grid after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs with their halos
set blocked {}
set macro_rows {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0 0} left bottom right top
  if { $halo != "NULL" } {
    set left [$halo xMin]
    set bottom [$halo yMin]
    set right [$halo xMax]
    set top [$halo yMax]
  }
  lappend blocked [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }] \
    [expr { [$box xMax] + $right }] [expr { [$box yMax] + $top }]]
  dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
if { [dict size $macro_rows] == 0 } {
  utl::error FLW 980 "no SRAMs to plan the spare grid from"
}

proc is_blocked { blocked x y } {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# Columns: the middle of each channel between SRAM pairs, then on at the
# same pitch to the west and east edges of the core
set channels {}
set field_bottom [$core yMax]
set field_top [$core yMin]
dict for { y row } $macro_rows {
  set row [lsort -integer -index 0 $row]
  for { set i 1 } { $i < [llength $row] } { incr i } {
    set gap_start [lindex $row [expr { $i - 1 }] 1]
    set gap_end [lindex $row $i 0]
    if { $gap_end > $gap_start } {
      lappend channels [expr { ($gap_start + $gap_end) / 2 }]
    }
  }
  set field_bottom [expr { min($field_bottom, $y) }]
  set field_top [expr { max($field_top, [lindex $row 0 2]) }]
}
set channels [lsort -integer -unique $channels]
if { [llength $channels] < 2 } {
  utl::error FLW 981 "fewer than two SRAM channels to take the spare pitch from"
}
set pitch [expr { ([lindex $channels end] - [lindex $channels 0]) / ([llength $channels] - 1) }]
set columns {}
for { set x [lindex $channels 0] } { $x > [$core xMin] } { incr x -$pitch } {
  set columns [linsert $columns 0 $x]
}
for { set x [expr { [lindex $channels end] + $pitch }] } { $x < [$core xMax] } { incr x $pitch } {
  lappend columns $x
}
set columns [lsort -integer -unique [concat $columns $channels]]

# Rows: the middle of each SRAM row and of the bands north and south of the field
set rows [list [expr { ([$core yMin] + $field_bottom) / 2 }]]
dict for { y row } $macro_rows {
  lappend rows [expr { ($y + [lindex $row 0 2]) / 2 }]
}
lappend rows [expr { ($field_top + [$core yMax]) / 2 }]
set rows [lsort -integer -unique $rows]

# Group content, low and high ties alternating within each kind
set vt $::env(PRIMARY_VT_TAG)
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_$vt]
set content {}
foreach { kind count } $::env(SPARE_GROUP) {
  set master [$db findMaster ${kind}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    utl::error FLW 982 "no master ${kind}_ASAP7_75t_$vt for the spare groups"
  }
  for { set n 0 } { $n < $count } { incr n } {
    set tie [expr { $n % 2 == 0 || [$master findMTerm CLK] != "NULL" ? "low" : "high" }]
    lappend content [list [string tolower $kind] $n $master $tie]
  }
}
lappend content [list tielo 0 $tie_low_master ""] [list tiehi 0 $tie_high_master ""]

# Each group is packed into rows about 5 um wide around its grid point, and
# the detailed placer legalizes it with everything else.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_width [expr { round(5.0 * $dbu / $site_width) * $site_width }]
proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return [$row getOrient]
    }
  }
  return R0
}

set groups {}
set spare_area 0.0
set spare_count 0
for { set column 0 } { $column < [llength $columns] } { incr column } {
  for { set row 0 } { $row < [llength $rows] } { incr row } {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    if { [is_blocked $blocked $x $y] } {
      continue
    }
    set group spare_${column}_${row}
    lappend groups [list $group $x $y]

    set low [odb::dbNet_create $block ${group}_low]
    set high [odb::dbNet_create $block ${group}_high]
    set left [expr { [$core xMin] + ($x - $group_width / 2 - [$core xMin]) / $site_width * $site_width }]
    set bottom [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height - 2 * $row_height }]
    set cursor 0
    set lane 0
    foreach entry $content {
      lassign $entry kind n master tie
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { $kind eq "tielo" } {
          $iterm connect $low
        } elseif { $kind eq "tiehi" } {
          $iterm connect $high
        } elseif { [$mterm getIoType] eq "INPUT" } {
          $iterm connect [expr { $tie eq "high" ? $high : $low }]
        }
      }

      if { $cursor + [$master getWidth] > $group_width } {
        set cursor 0
        incr lane
      }
      set cell_y [expr { $bottom + $lane * $row_height }]
      $inst setOrient [row_orient $cell_y]
      $inst setLocation [expr { $left + $cursor }] $cell_y
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]

      # Timing repair may resize or remove a gate with an open output, so
      # gates and ties are dont_touch. The flop is left free, because a
      # dont_touch flop stops the tree builder (ODB-0370).
      if { [$master findMTerm CLK] == "NULL" } {
        $inst setDoNotTouch 1
      }
      set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
      incr spare_count
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
}
global_connect

# Reach: every free point of the core within SPARE_REACH of a group
set reach [expr { round($::env(SPARE_REACH) * $dbu) }]
set step [expr { 2 * $dbu }]
set worst 0
set worst_point {}
for { set x [$core xMin] } { $x <= [$core xMax] } { incr x $step } {
  for { set y [$core yMin] } { $y <= [$core yMax] } { incr y $step } {
    if { [is_blocked $blocked $x $y] } {
      continue
    }
    set nearest [expr { 2.0 * ([$core dx] + [$core dy]) }]
    foreach group $groups {
      lassign $group name group_x group_y
      set nearest [expr { min($nearest, hypot($x - $group_x, $y - $group_y)) }]
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}

foreach group $groups {
  lassign $group name x y
  utl::info FLW 983 [format "%s at (%.2f, %.2f) um" $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
utl::info FLW 984 [format "%d spare groups, %d cells, %.1f um2; column pitch %.2f um, farthest point %.1f um from a group at (%.1f, %.1f)" \
  [llength $groups] $spare_count $spare_area [expr { double($pitch) / $dbu }] [expr { $worst / $dbu }] \
  [expr { double([lindex $worst_point 0]) / $dbu }] [expr { double([lindex $worst_point 1]) / $dbu }]]
if { $worst > $reach } {
  utl::error FLW 985 [format "a point of the core lies %.1f um from the nearest spare group, over %s um" \
    [expr { $worst / $dbu }] $::env(SPARE_REACH)]
}

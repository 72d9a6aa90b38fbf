# Placed picture: SRAM field, spare cell groups and the M7 bands reserved for the chip

source [file join [file dirname [info script]] picture_read.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# M7 bands as the floorplan drew them, in place of whatever the layout kept
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $m7 } {
    odb::dbObstruction_destroy $obstruction
  }
}
set handle [open $::env(FLOORPLAN_DEF)]
set in_blockages 0
set bands 0
while { [gets $handle line] >= 0 } {
  if { [regexp {^BLOCKAGES} $line] } {
    set in_blockages 1
  } elseif { [regexp {^END BLOCKAGES} $line] } {
    break
  } elseif { $in_blockages && [regexp {LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    odb::dbObstruction_create $block $m7 $x0 $y0 $x1 $y1
    incr bands
  }
}
close $handle
if { $bands == 0 } {
  error "no M7 blockages in $::env(FLOORPLAN_DEF)"
}

# Spare groups by column and row, each with its cells' bounding box
set groups {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row] } {
    continue
  }
  set box [$inst getBBox]
  set group ${column}_$row
  if { [dict exists $groups $group] } {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "picture: $bands M7 bands, [dict size $groups] spare groups"

set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set scale [expr { 900 / ($die_x1 - $die_x0 + 8) }]

# save_image on its own draws neither highlights nor labels, so the drawing runs in the offscreen viewer.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  select -name "spare_*" -type Inst -highlight 1
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    add_label -position [list [expr { double($x0 + $x1) / 2 / $dbu }] [expr { double($y1) / $dbu + 0.5 }]] \
      -anchor "bottom center" -color yellow -size 16 $group
  }

  foreach inst [$block getInsts] {
    if { [regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] && [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      add_label -position [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] \
        [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]] -anchor center -color black -size 13 $bank
    }
  }

  # Legend under the die
  set bottom [add_legend [list "#c8f59a" "SRAM banks" yellow "spare groups (column_row)" \
    "#c0587a" "M7 reserved for the chip"] $die_x0 $die_x1 $die_y0 $scale 16]

  save_image -width 900 -area [list [expr { $die_x0 - 4 }] $bottom [expr { $die_x1 + 4 }] [expr { $die_y1 + 4 }]] \
    $::env(PICTURE)
} false

# Worst setup path of each path class over the placed block, from the list that worst_paths.tcl writes

source [file join [file dirname [info script]] picture_read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Paths by class, in the list's order, each with its slack and the centres of its cells in turn
set classes {}
set handle [open $::env(WORST_PATHS)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^# setup at placement, core_clk ([0-9.]+) ps} $line -> period] } {
    continue
  }
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 6 } {
    error "$::env(WORST_PATHS): '$line' is not class, slack, instance, pin, x and y"
  }
  lassign $fields class slack instance pin x y
  if { ![dict exists $classes $class] } {
    dict set classes $class [dict create slack $slack instances {} points {}]
  }
  if { [lindex [dict get $classes $class instances] end] ne $instance } {
    dict lappend classes $class instances $instance
    dict with classes $class {
      lappend points [list $x $y]
    }
  }
}
close $handle
if { ![info exists period] } {
  error "$::env(WORST_PATHS) gives no core_clk period"
}
if { [dict size $classes] == 0 } {
  error "no paths in $::env(WORST_PATHS)"
}
set order [lsort -command {apply {{a b} {
  expr { [dict get $::classes $a slack] < [dict get $::classes $b slack] ? -1 : 1 } }}} [dict keys $classes]]
puts "picture: [dict size $classes] paths"

set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set width 1300
set scale [expr { $width / ($die_x1 - $die_x0 + 8) }]

set colors {"#ff4a4a" "#ffa64d" "#ffeb3b" "#7cff5c" "#3de0ff" "#5c8dff" "#c77dff" "#ff6ec7"
  "#ffffff" "#b8e986" "#2bc8a0" "#e0a070"}
if { [dict size $classes] > [llength $colors] } {
  error "[dict size $classes] paths, but colours for [llength $colors] only"
}

# The viewer draws no lines of a chosen colour, so each path is a row of dots, a larger one at each cell.
proc draw_path { points color } {
  set step [expr { 3.0 / $::scale }]
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr { hypot($x1 - $x0, $y1 - $y0) }]
    set dots [expr { int($length / $step) }]
    for { set dot 1 } { $dot < $dots } { incr dot } {
      set fraction [expr { double($dot) / $dots }]
      add_label -position [list [expr { $x0 + $fraction * ($x1 - $x0) }] [expr { $y0 + $fraction * ($y1 - $y0) }]] \
        -anchor center -color $color -size 6 "\u2022"
    }
    set x0 $x1
    set y0 $y1
  }
  foreach point $points {
    add_label -position $point -anchor center -color $color -size 9 "\u2022"
  }
}

# save_image on its own draws neither highlights nor labels, so the drawing runs in the offscreen viewer.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # Block faint: the SRAMs and their blockages in dark grey, without the chip's M7 bands
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if { $name eq "M7" } {
      gui::set_display_controls "Layers/M7" visible false
    } elseif { [regexp {^(M|V)\d$} $name] } {
      gui::set_display_controls "Layers/$name" color "#383838"
    }
  }

  foreach inst [$block getInsts] {
    if { [regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] && [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      add_label -position [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] \
        [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]] -anchor center -color "#8a8a8a" -size 12 $bank
    }
  }

  # Worst path on top; each ends in its number, which the legend repeats
  set entries [list "#b0b0b0" [format "core_clk %g ps, placed, \u25cb start, number at end" $period]]
  foreach class $order color [lrange $colors 0 [llength $order]-1] {
    lappend entries $color [format "%d %s %+.1f ps" [expr { [llength $entries] / 2 }] $class \
      [dict get $classes $class slack]]
  }
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    set points [dict get $classes [lindex $order $index] points]
    set color [lindex $colors $index]
    draw_path $points $color
    add_label -position [lindex $points 0] -anchor center -color $color -size 12 "\u25cb"
    add_label -position [lindex $points end] -anchor "bottom left" -color $color -size 12 " [expr { $index + 1 }]"
  }

  set bottom [add_legend $entries $die_x0 $die_x1 $die_y0 $scale 13]
  save_image -width $width -area [list [expr { $die_x0 - 4 }] $bottom [expr { $die_x1 + 4 }] [expr { $die_y1 + 4 }]] \
    $::env(PICTURE)
} false

# Routed picture of an ECO: its cells and nets over the whole block, and a zoom on its area

source [file join [file dirname [info script]] picture_read.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A list name may come with or without the DEF's escapes before brackets.
proc find_object { kind name } {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [expr { $kind eq "cell" ? [$::block findInst $candidate] : [$::block findNet $candidate] }]
    if { $object != "NULL" } {
      return $object
    }
  }
  return NULL
}

# Objects of the ECO, one "cell NAME" or "net NAME" a line
set cells {}
set nets {}
set missing {}
set handle [open $::env(ECO_OBJECTS)]
while { [gets $handle line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { ![regexp {^(cell|net)\s+(\S+)$} $line -> kind name] } {
    error "$::env(ECO_OBJECTS): '$line' is not 'cell NAME' or 'net NAME'"
  }
  set object [find_object $kind $name]
  if { $object == "NULL" } {
    lappend missing "$kind $name"
  } elseif { $kind eq "cell" } {
    lappend cells $object
  } else {
    lappend nets $object
  }
}
close $handle
if { [llength $missing] > 0 } {
  error "[llength $missing] objects of $::env(ECO_OBJECTS) not in $::env(DEF): [join [lrange $missing 0 9] {, }]"
}
if { [llength $cells] + [llength $nets] == 0 } {
  error "no cells or nets in $::env(ECO_OBJECTS)"
}

# ECO area: the cells and the pins of the nets
set boxes {}
foreach inst $cells {
  lappend boxes [$inst getBBox]
}
foreach net $nets {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 } {
    lappend boxes [$net getTermBBox]
  }
}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach box $boxes {
  set x0 [expr { min($x0, [$box xMin] / double($dbu)) }]
  set y0 [expr { min($y0, [$box yMin] / double($dbu)) }]
  set x1 [expr { max($x1, [$box xMax] / double($dbu)) }]
  set y1 [expr { max($y1, [$box yMax] / double($dbu)) }]
}
set spare_groups {}
foreach inst $cells {
  if { [regexp {^spare_(\d+_\d+)_} [$inst getName] -> group] && $group ni $spare_groups } {
    lappend spare_groups $group
  }
}
puts "picture: [llength $cells] cells and [llength $nets] nets in [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] um"

# Zoom window: 2 um around the area, at least 24 x 12 um and twice as wide as high
set margin 2.0
set zoom_x0 [expr { $x0 - $margin }]
set zoom_x1 [expr { $x1 + $margin }]
set zoom_y0 [expr { $y0 - $margin }]
set zoom_y1 [expr { $y1 + $margin }]
set width [expr { max(24.0, $zoom_x1 - $zoom_x0, 2 * ($zoom_y1 - $zoom_y0)) }]
set height [expr { $width / 2 }]
set centre_x [expr { ($zoom_x0 + $zoom_x1) / 2 }]
set centre_y [expr { ($zoom_y0 + $zoom_y1) / 2 }]
set zoom [list [expr { $centre_x - $width / 2 }] [expr { $centre_y - $height / 2 }] \
  [expr { $centre_x + $width / 2 }] [expr { $centre_y + $height / 2 }]]

# Zoom lists: names in columns, as few rows as fit the width in pixels
proc list_columns { names size width } {
  set gap [expr { 2 * [text_em $size] }]
  for { set rows 1 } { $rows <= [llength $names] } { incr rows } {
    set columns {}
    set total [expr { -$gap }]
    for { set first 0 } { $first < [llength $names] } { incr first $rows } {
      set column [lrange $names $first [expr { $first + $rows - 1 }]]
      set column_width 0.0
      foreach name $column {
        set column_width [expr { max($column_width, [text_width $name $size]) }]
      }
      lappend columns $column_width $column
      set total [expr { $total + $gap + $column_width }]
    }
    if { $total <= $width } {
      break
    }
  }
  return $columns
}

# The lists take a band of their own above the zoom window, and the picture widens for a name that
# would not fit.
set list_size 13
set pitch [expr { 1.4 * [text_em $list_size] }]
set padding [text_em $list_size]
set sections {}
set widest 0.0
foreach objects [list $cells $nets] kind {cells nets} color {yellow magenta} {
  set names {}
  foreach object $objects {
    set name [string map {\\ ""} [$object getName]]
    lappend names $name
    set widest [expr { max($widest, [text_width $name $list_size]) }]
  }
  if { [llength $names] > 0 } {
    lappend sections $color "[llength $names] $kind" $names
  }
}
set zoom_pixels [expr { max(1000, int(ceil($widest + 2 * $padding))) }]
set lines 1.0
set list_columns {}
foreach {color heading names} $sections {
  set columns [list_columns $names $list_size [expr { $zoom_pixels - 2 * $padding }]]
  lappend list_columns $columns
  set lines [expr { $lines + 1.5 + [llength [lindex $columns 1]] }]
}
set zoom_scale [expr { $zoom_pixels / $width }]
set band [expr { $lines * $pitch / $zoom_scale }]

# The zoom window is shown on the whole block as a region, which exists only in memory here.
lassign $zoom zx0 zy0 zx1 zy1
set region [odb::dbRegion_create $block picture_zoom]
odb::dbBox_create $region [expr { round($zx0 * $dbu) }] [expr { round($zy0 * $dbu) }] \
  [expr { round($zx1 * $dbu) }] [expr { round($zy1 * $dbu) }]

set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set block_scale [expr { 1000 / ($die_x1 - $die_x0 + 8) }]
set tech [[ord::get_db] getTech]

# save_image on its own draws neither highlights nor labels, so the drawing runs in the offscreen viewer.
gui::show {
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 1
    gui::selection_add_inst [$inst getName]
  }
  foreach net $nets {
    gui::highlight_net [$net getName] 3
  }

  # Whole block: SRAMs and the ECO, without the other cells and wires
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Regions" visible true
  set cell_legend "[llength $cells] ECO cells"
  if { [llength $spare_groups] > 0 } {
    append cell_legend " (spare [expr { [llength $spare_groups] == 1 ? "group" : "groups" }] [join $spare_groups {, }])"
  }
  set bottom [add_legend [list yellow $cell_legend magenta "[llength $nets] ECO nets" white "zoom window" \
    "#c8f59a" SRAMs] $die_x0 $die_x1 $die_y0 $block_scale 14]
  save_image -width 1000 -area [list [expr { $die_x0 - 4 }] $bottom [expr { $die_x1 + 4 }] [expr { $die_y1 + 4 }]] \
    $::env(PICTURE)
  gui::clear_labels

  # Zoom: cells and the wires of M4 and up, dimmed to one grey, under the ECO
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if { [regexp {^(M|V)([1-3])$} $name] } {
      gui::set_display_controls "Layers/$name" visible false
    } elseif { [regexp {^(M|V)\d$} $name] } {
      gui::set_display_controls "Layers/$name" color "#262626"
    }
  }

  # The viewer has no filled rectangle, so the band is blanked with rows of black block characters, which reach
  # 0.62 em above and below their centre. Each row is drawn twice, half a character apart, to close the seams
  # between characters.
  set blank_size 40
  set blank_em [expr { [text_em $blank_size] / $zoom_scale }]
  set blank_row [string repeat "\u2588" [expr { int(($zx1 - $zx0) / (0.75 * $blank_em)) + 2 }]]
  for { set y [expr { $zy1 + 0.62 * $blank_em }] } { $y < $zy1 + $band + 0.62 * $blank_em } \
    { set y [expr { $y + $blank_em }] } {
    foreach shift {0 0.4} {
      add_label -position [list [expr { $zx0 + $shift * $blank_em }] $y] -anchor "left center" -color black \
        -size $blank_size $blank_row
    }
  }

  set y [expr { $zy1 + $band }]
  foreach {color heading names} $sections columns $list_columns {
    set y [expr { $y - $pitch / $zoom_scale }]
    add_label -position [list [expr { $zx0 + $padding / $zoom_scale }] $y] -anchor "left center" -color $color \
      -size $list_size $heading
    set x [expr { $zx0 + $padding / $zoom_scale }]
    foreach {column_width column} $columns {
      set row_y $y
      foreach name $column {
        set row_y [expr { $row_y - $pitch / $zoom_scale }]
        add_label -position [list $x $row_y] -anchor "left center" -color $color -size $list_size $name
      }
      set x [expr { $x + ($column_width + 2 * [text_em $list_size]) / $zoom_scale }]
    }
    set y [expr { $y - ([llength [lindex $columns 1]] + 0.5) * $pitch / $zoom_scale }]
  }
  save_image -width $zoom_pixels -area [list $zx0 $zy0 $zx1 [expr { $zy1 + $band }]] $::env(ZOOM_PICTURE)
} false

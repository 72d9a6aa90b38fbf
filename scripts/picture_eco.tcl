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

# The zoom window is shown on the whole block as a region, which exists only in memory here.
lassign $zoom zx0 zy0 zx1 zy1
set region [odb::dbRegion_create $block picture_zoom]
odb::dbBox_create $region [expr { round($zx0 * $dbu) }] [expr { round($zy0 * $dbu) }] \
  [expr { round($zx1 * $dbu) }] [expr { round($zy1 * $dbu) }]

set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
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
  add_label -position [list 0 -5] -anchor "left center" -color yellow -size 14 $cell_legend
  add_label -position [list 110 -5] -anchor "left center" -color magenta -size 14 "[llength $nets] ECO nets"
  add_label -position [list 150 -5] -anchor "left center" -color white -size 14 "zoom window"
  add_label -position [list 200 -5] -anchor "left center" -color "#c8f59a" -size 14 "SRAMs"
  save_image -width 1000 -area [list -4 -9 [expr { $die_width + 4 }] [expr { $die_height + 4 }]] $::env(PICTURE)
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
  set names {}
  foreach objects [list $cells $nets] {
    set list {}
    foreach object [lrange $objects 0 5] {
      lappend list [string map {\\ ""} [$object getName]]
    }
    if { [llength $objects] > 6 } {
      lappend list "and [expr { [llength $objects] - 6 }] more"
    }
    lappend names [join $list ", "]
  }
  set line_height [expr { $height / 24 }]
  add_label -position [list [expr { $zx0 + $line_height / 2 }] [expr { $zy1 - $line_height }]] \
    -anchor "left center" -color yellow -size 14 "cells: [lindex $names 0]"
  add_label -position [list [expr { $zx0 + $line_height / 2 }] [expr { $zy1 - 2.2 * $line_height }]] \
    -anchor "left center" -color magenta -size 14 "nets: [lindex $names 1]"
  save_image -width 1000 -area $zoom $::env(ZOOM_PICTURE)
} false

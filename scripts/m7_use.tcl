# M7 use: the reserved third of the tracks, no signal wire inside it, and an abstract that leaves it free

source [file join [file dirname [info script]] ownchecks_common.tcl]
read_layout $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The reservation is drawn at the floorplan as M7 routing blockages, so it is read from there.
# The layout's own copy is only counted, since a later stage may drop it.
set regions {}
set handle [open $::env(FLOORPLAN_DEF)]
set in_blockages 0
while { [gets $handle line] >= 0 } {
  if { [regexp {^BLOCKAGES} $line] } {
    set in_blockages 1
  } elseif { [regexp {^END BLOCKAGES} $line] } {
    break
  } elseif { $in_blockages && [regexp {LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    lappend regions [list $x0 $y0 $x1 $y1]
  }
}
close $handle
set layout_blockages 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $m7 } {
    incr layout_blockages
  }
}
note "M7 blockages: [llength $regions] at the floorplan, $layout_blockages in the layout"

proc overlaps { x0 y0 x1 y1 } {
  foreach region $::regions {
    lassign $region rx0 ry0 rx1 ry1
    if { $x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0 } {
      return 1
    }
  }
  return 0
}

# Share of the M7 tracks over the block that a blockage covers from edge to edge
set vertical [expr { [$m7 getDirection] eq "VERTICAL" }]
set grid [$block findTrackGrid $m7]
if { $grid == "NULL" } {
  error "no M7 tracks in the layout"
}
if { $vertical } {
  set tracks [$grid getGridX]
  set low [$die xMin]
  set high [$die xMax]
} else {
  set tracks [$grid getGridY]
  set low [$die yMin]
  set high [$die yMax]
}
set reserved_tracks {}
set total 0
foreach track $tracks {
  if { $track < $low || $track > $high } {
    continue
  }
  incr total
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    if { $vertical } {
      set covered [expr { $rx0 < $track && $track < $rx1 && $ry0 <= [$die yMin] && $ry1 >= [$die yMax] }]
    } else {
      set covered [expr { $ry0 < $track && $track < $ry1 && $rx0 <= [$die xMin] && $rx1 >= [$die xMax] }]
    }
    if { $covered } {
      lappend reserved_tracks $track
      break
    }
  }
}
if { $total == 0 } {
  error "no M7 track inside the die"
}
set share [expr { double([llength $reserved_tracks]) / $total }]
verdict m7_reserved_share [expr { 3 * [llength $reserved_tracks] >= $total }] \
  [format "%d of %d M7 tracks reserved (%.1f%%), at least one third" [llength $reserved_tracks] $total [expr { 100 * $share }]]

# Signal wires and their vias on M7 inside a reserved region
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
set intruding_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  set intrudes 0
  while { !$intrudes && [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set on_m7 [expr { $via != "NULL" && ([$via getTopLayer] == $m7 || [$via getBottomLayer] == $m7) }]
      } else {
        set on_m7 [expr { [odb::dbWirePathShape_layer_get $path_shape] == $m7 }]
      }
      if { $on_m7 && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        set intrudes 1
        break
      }
    }
  }
  if { $intrudes } {
    lappend intruding_nets [$net getName]
  }
}
foreach name [lrange $intruding_nets 0 9] {
  note "  M7 wire in the reservation: $name"
}
if { $routed_nets == 0 } {
  verdict m7_signal_wires 0 "no routed signal nets in $::env(DEF), so the reservation can't be checked"
} else {
  verdict m7_signal_wires [expr { [llength $intruding_nets] == 0 }] \
    "[llength $intruding_nets] of $routed_nets routed nets on M7 inside the reservation, none allowed"
}

# The abstract keeps M7 obstructions off the reserved tracks
set abstract [expr { [info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "" }]
if { $abstract eq "" || ![file exists $abstract] } {
  verdict m7_abstract_free 0 "no abstract LEF at '$abstract', so its M7 obstructions can't be checked"
} else {
  read_lef -library $abstract
  set half_width [expr { [$m7 getWidth] / 2 }]
  set blocked 0
  set obstructions 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getName] ne [$block getName] } {
        continue
      }
      foreach box [$master getObstructions] {
        if { [$box getTechLayer] != $m7 } {
          continue
        }
        incr obstructions
        set box_low [expr { $vertical ? [$box xMin] : [$box yMin] }]
        set box_high [expr { $vertical ? [$box xMax] : [$box yMax] }]
        foreach track $reserved_tracks {
          if { $box_low < $track + $half_width && $box_high > $track - $half_width } {
            incr blocked
          }
        }
      }
    }
  }
  verdict m7_abstract_free [expr { $blocked == 0 }] \
    "$blocked reserved M7 tracks under the $obstructions M7 obstructions of $abstract, none allowed"
}
finish

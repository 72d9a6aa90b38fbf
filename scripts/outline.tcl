# Outline and utilization: the floorplan's aspect and starting utilization, and the outline kept since

source [file join [file dirname [info script]] ownchecks_common.tcl]

# Die area and rows from a DEF's header, which ends where the components begin
proc outline_of { def } {
  set handle [open $def]
  set die ""
  set rows {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*DIEAREA\s+(.*);} $line -> points] } {
      set die [regexp -all -inline {\-?\d+} $points]
    } elseif { [regexp {^\s*ROW\s+\S+\s+\S+\s+(\-?\d+)\s+(\-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)} $line -> x y columns lines] } {
      lappend rows [list $x $y $columns $lines]
    } elseif { [regexp {^\s*COMPONENTS} $line] } {
      break
    }
  }
  close $handle
  if { [llength $die] != 4 || [llength $rows] == 0 } {
    error "no DIEAREA or rows in $def"
  }
  return [list $die [lsort $rows]]
}

set aspect_target 2.0
set aspect_tolerance 0.005
set utilization_target 53.0
set utilization_tolerance 1.0

# Starting utilization, taken on the floorplan
read_layout $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
note [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
verdict floorplan_utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%.2f%% at the floorplan, target %.0f%% within %.0f point" $utilization $utilization_target $utilization_tolerance]

# Aspect, north and south the long edges
lassign [outline_of $::env(FLOORPLAN_DEF)] floorplan_die floorplan_rows
lassign $floorplan_die x0 y0 x1 y1
set width [expr { double($x1 - $x0) / $dbu }]
set height [expr { double($y1 - $y0) / $dbu }]
set aspect [expr { $width / $height }]
verdict outline_aspect [expr { abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target }] \
  [format "die %.3f x %.3f um, %.4f:1, target 2:1" $width $height $aspect]

# The layout keeps the floorplan's die and rows
lassign [outline_of $::env(DEF)] die rows
proc size_of { die } {
  lassign $die x0 y0 x1 y1
  format "%.3f x %.3f um" [expr { double($x1 - $x0) / $::dbu }] [expr { double($y1 - $y0) / $::dbu }]
}
note "layout $::env(DEF): die [size_of $die], [llength $rows] rows"
set same_rows [expr { $rows eq $floorplan_rows }]
verdict outline_unchanged [expr { $die eq $floorplan_die && $same_rows }] \
  "die [size_of $die] at [lrange $die 0 1], floorplan [size_of $floorplan_die] at [lrange $floorplan_die 0 1], rows [expr { $same_rows ? "unchanged" : "changed" }]"
finish

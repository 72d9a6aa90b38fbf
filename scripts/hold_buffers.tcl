# Area of the hold buffers that timing repair inserted, against the standard-cell area

source [file join [file dirname [info script]] ownchecks_common.tcl]
read_layout $::env(DEF)

# The router's repair names each hold buffer hold<N>.
set pattern {^hold[0-9]+$}
set limit_pct 10.0
# release 1.2's target, half of release 1.1's 12,813
set limit_count 6400
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  # Spare cells serve no function until an ECO, so they stay out of the base.
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp $pattern [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if { $cell_area == 0.0 } {
  error "no standard cells in the layout"
}

note [format "standard cells %.1f um2 without %d spare cells, hold buffers %d cells %.1f um2" \
  $cell_area $spare_count $hold_count $hold_area]
dict for { name count } $masters {
  note "  $name $count"
}
set share [expr { 100.0 * $hold_area / $cell_area }]
verdict hold_buffer_area [expr { $share < $limit_pct }] \
  [format "%.2f%% of standard-cell area (%d buffers, %.1f of %.1f um2), limit below %.0f%%" \
    $share $hold_count $hold_area $cell_area $limit_pct]
verdict hold_buffer_count [expr { $hold_count <= $limit_count }] \
  [format "%d hold buffers, limit %d" $hold_count $limit_count]
finish

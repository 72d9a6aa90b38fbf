# Clock figures and timing on the extracted layout

source [file join [file dirname [info script]] clock_arrival.tcl]

report_clock_figures $::env(REPORTS_DIR)/6_clock_tree.rpt
sta::redirect_file_begin $::env(REPORTS_DIR)/6_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

# Threshold mix and hold buffers, over the standard cells without fill and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
set out [open $::env(REPORTS_DIR)/6_cell_mix.rpt w]
puts $out [format "standard cells %d, %.1f um2" $cells $cell_area]
puts $out [format "SLVT cells %d, %.1f%% of cells" $slvt [expr { 100.0 * $slvt / $cells }]]
puts $out [format "hold buffers %d, %.1f um2, %.1f%% of standard-cell area" $hold_count $hold_area \
  [expr { 100.0 * $hold_area / $cell_area }]]
close $out

# Every supply reaches the grid; DEF of the floorplan for pictures and checks

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_power_grid_$net.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def

# Timing after detailed placement at the slow corner; DEF for pictures and checks

estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

source [file join [file dirname [info script]] slack_classes.tcl]
report_slack_classes $::env(REPORTS_DIR)/3_slack_classes.rpt placement

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $::env(REPORTS_DIR)/3_check_setup.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v

# Parasitics and timing model of the routed block at one corner
# Each corner runs in a session of its own: with several corners loaded, the
# fast model got the slow corner's clock-to-output.

read_db $::env(HANDOFF_ODB)

set corner $::env(HANDOFF_CORNER)
switch $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 952 "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# ASAP7 has one set of extraction rules, so every corner gets the same RC.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# The SDC's loads are timed right only with the SPEF read after them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name gtu_$corner -cell_name gtu $::env(HANDOFF_LIB)

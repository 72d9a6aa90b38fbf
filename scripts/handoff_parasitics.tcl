# Parasitics of the routed block for one corner

read_db $::env(HANDOFF_ODB)

switch $::env(HANDOFF_CORNER) {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 952 "unknown corner $::env(HANDOFF_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}

# ASAP7 has one set of extraction rules, so every corner gets the same RC.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# Parasitics of the routed block for one corner

# OpenROAD reads the routed layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

switch $::env(HANDOFF_CORNER) {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  TT { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 952 "unknown corner $::env(HANDOFF_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}

# The kit's LEF gives the cut layers no resistance. The platform's values are
# the ones the layout flow extracted with.
source $::env(PLATFORM_DIR)/setRC.tcl

# ASAP7 has one set of extraction rules, so every corner gets the same RC.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF).written

# The writer stamps the time of day into the header. Blanking it keeps the
# file equal from one build of the same layout to the next.
set handle [open $::env(HANDOFF_SPEF).written]
set text [read $handle]
close $handle
regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text
set handle [open $::env(HANDOFF_SPEF) w]
puts -nonewline $handle $text
close $handle
file delete $::env(HANDOFF_SPEF).written

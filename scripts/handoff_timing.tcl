# Timing model of the routed block in one mode at one corner
# Each model is written in a session of its own: with several corners loaded,
# the fast model got the slow corner's clock-to-output.

read_db $::env(HANDOFF_ODB)

set mode $::env(HANDOFF_MODE)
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

# The router's own timer settings, from the make include in tools/
eval $::env(HANDOFF_TIMER)

# The SDC's loads are timed right only with the SPEF read after them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Every port delay counts from the clock pin of the register that the SDC
# chose while it was read. Its early and late arrival, logged once the SPEF is
# in, turn the budgets into fixed delays for a timer without the helper.
set references [dict create]
foreach clock {core_clk fabric_clk} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}

read_spef $::env(HANDOFF_SPEF)

# The helper picks its register on the arrivals at hand, so the SDC is read
# again once the wires are in, as sign-off reads it.
read_sdc $::env(HANDOFF_SDC)
set references [dict create]
foreach clock {core_clk fabric_clk} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}

report_worst_slack -max
report_worst_slack -min
dict for {clock pin} $references {
  puts [format "port budget reference %s %s early %.1f late %.1f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# interface slack, for the integration notes
if {$mode eq "func"} {
  source [file join [file dirname [info script]] boundary_slack.tcl]
}

set model $::env(HANDOFF_LIB)
write_timing_model -library_name gtu_${mode}_$corner -cell_name gtu $model.written

# The writer's first line names its own build. Our line takes its place, so
# that the committed copy of the model compares equal across tool updates.
set handle [open $model.written]
set text [read $handle]
close $handle
regsub {^/\*[^\n]*\*/\n} $text "" text
set handle [open $model w]
puts $handle "/* gtu timing model, $mode mode at $corner, written by make handoff */"
puts -nonewline $handle $text
close $handle
file delete $model.written

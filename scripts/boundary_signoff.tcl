# Interface slack in OpenROAD on the sign-off run's own parasitics and the functional SDC

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
read_spef $::env(SPEF)
puts "parasitics $::env(SPEF)"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The helper asked for clock arrivals while the SDC was read, and the timer
# keeps the nets as reduced then, so the SDC's loads count only once the SPEF
# is read again.
read_spef $::env(SPEF)

report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] boundary_slack.tcl]

# Timing of the ECO's logic: the worst path into the trigger count's clock-gate
# enable, and the worst slack through each net that the ECO touched

source [file join [file dirname [info script]] ownchecks_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set min_max [expr { $corner eq "FF" ? "min" : "max" }]
set check [expr { $min_max eq "max" ? "setup" : "hold" }]

if { ![info exists ::env(SPEF)] || ![file exists $::env(SPEF)] } {
  error "no parasitics for $corner: '[expr { [info exists ::env(SPEF)] ? $::env(SPEF) : {} }]'"
}

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_layout $::env(DEF)
read_spef $::env(SPEF)
note "parasitics $::env(SPEF)"

set ::clock_tree_built 1
read_sdc $::env(SDC)
note "constraints $::env(SDC)"
set_propagated_clock [all_clocks]

# Nets of the ECO, as the ECO stage listed them
set eco_nets {}
set stream [open $::env(ECO_OBJECTS)]
foreach line [split [read $stream] "\n"] {
  if { [lindex $line 0] eq "net" } {
    lappend eco_nets [lindex $line 1]
  }
}
close $stream
if { [llength $eco_nets] == 0 } {
  error "no ECO nets in $::env(ECO_OBJECTS)"
}

set enable [get_pins -quiet {u_control.u_counters.g_count[56].u_gate.u_cell/ENA}]
if { [llength $enable] == 0 || [get_full_name [get_nets -of_objects $enable]] ne "eco_trigger_enable" } {
  error "the trigger count's clock-gate enable is not on the ECO's net eco_trigger_enable"
}

# Worst path into the enable
set paths [find_timing_paths -path_delay $min_max -to $enable -group_path_count 1]
if { [llength $paths] == 0 } {
  error "no timed path into the trigger count's clock-gate enable"
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
note [format "%-6s %-6s %-5s %-44s %9.1f" $mode $corner $check "into the clock-gate enable" $slack]
sta::redirect_file_begin [file rootname $::env(REPORT)]_path.txt
report_checks -path_delay $min_max -to $enable -fields {capacitance slew fanout} -digits 1
sta::redirect_file_end

# Worst slack through each touched net
set worst ""
foreach net_name $eco_nets {
  set net [get_nets -quiet $net_name]
  if { [llength $net] == 0 } {
    error "ECO net $net_name is not in $::env(DEF)"
  }
  set paths [find_timing_paths -path_delay $min_max -through $net -group_path_count 1]
  if { [llength $paths] == 0 } {
    note [format "%-6s %-6s %-5s %-44s %9s" $mode $corner $check $net_name "untimed"]
    continue
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  note [format "%-6s %-6s %-5s %-44s %9.1f" $mode $corner $check $net_name $slack]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
note [format "%-6s %-6s %-5s %-44s %9.1f" $mode $corner $check "worst through the ECO's nets" $worst]
finish

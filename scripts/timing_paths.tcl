# Named timing paths: the sequencer's state loop, and the worst slack of each clock

source [file join [file dirname [info script]] ownchecks_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)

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

# Worst setup and hold slack of the paths that a clock captures, ports and crossings included
proc worst_slack { clock min_max } {
  set slacks [lmap path_end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] \
                               -group_path_count 1 -endpoint_path_count 1] {
    sta::time_sta_ui [$path_end slack]
  }]
  if { [llength $slacks] == 0 } {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

note [format "%-6s %-6s %-11s %9s %9s" mode corner clock setup hold]
set missing {}
foreach clock {core_clk fabric_clk} {
  set setup [worst_slack $clock max]
  set hold [worst_slack $clock min]
  foreach { check slack } [list setup $setup hold $hold] {
    if { $slack eq "" } {
      lappend missing "$clock $check"
    }
  }
  note [format "%-6s %-6s %-11s %9s %9s" $mode $corner $clock \
    [expr { $setup eq "" ? "-" : [format %.1f $setup] }] [expr { $hold eq "" ? "-" : [format %.1f $hold] }]]
}
note ""
verdict timing_paths_found [expr { [llength $missing] == 0 }] \
  "[llength $missing] clocks without a setup or hold path at $corner $mode[expr { [llength $missing] ? " ([join $missing {, }])" : "" }]"

# The sequencer's next state depends on its own state through the hit select within one
# core_clk period. The loop is found by name in the netlist, from the current-state register
# of u_sequencer back to itself.
if { $corner ne "SS" || $mode ne "func" } {
  finish
}
set state_registers {}
foreach cell [get_cells *u_sequencer.state*] {
  if { [regexp {(^|\.)u_sequencer\.state\[[0-9]+\]} [get_full_name $cell]] } {
    lappend state_registers $cell
  }
}
note "state registers: [join [lmap cell $state_registers { get_full_name $cell }] {, }]"
if { [llength $state_registers] == 0 } {
  verdict state_loop_single_cycle 0 "no state register of u_sequencer in the netlist"
  finish
}

set path_ends [find_timing_paths -path_delay max -from $state_registers -to $state_registers \
  -group_path_count 1 -endpoint_path_count 1]
if { [llength $path_ends] == 0 } {
  verdict state_loop_single_cycle 0 "no constrained path from the state register back to itself at $corner $mode"
  finish
}
# A later report frees the path ends, so their figures are taken first.
set path_end [lindex $path_ends 0]
set slack [sta::time_sta_ui [$path_end slack]]
set path_delay [$path_end is_path_delay]
set setup_check [$path_end is_check]
sta::redirect_string_begin
report_checks -path_delay max -from $state_registers -to $state_registers -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
set path_report [sta::redirect_string_end]
note $path_report

# A multicycle path shows as a later capture edge, so the capture edge must be exactly one period.
set period [get_property [get_clocks core_clk] period]
set edges [regexp -all -inline -line {^\s+[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \(rise edge\)$} $path_report]
if { [llength $edges] != 6 } {
  error "no launch and capture edge in the state-loop path report"
}
lassign $edges - launch_time launch_clock - capture_time capture_clock
set single_cycle [expr { $launch_clock eq "core_clk" && $capture_clock eq "core_clk" && $launch_time == 0
                         && abs($capture_time - $period) < 0.05 && !$path_delay && $setup_check }]
verdict state_loop_single_cycle [expr { $single_cycle && $slack >= 0 }] \
  [format "%.1f ps slack at %s %s, launch %s %.1f ps, capture %s %.1f ps, one period %.1f ps, %s" \
    $slack $corner $mode $launch_clock $launch_time $capture_clock $capture_time $period \
    [expr { $path_delay ? "a max_delay exception" : "no max_delay exception" }]]
finish

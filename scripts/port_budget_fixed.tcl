# Port budgets as fixed delays, for a timer without the sign-off helper
#
# The mode's SDC counts every port delay from the clock pin of a reference register that the
# helper chooses. This session times the routed block once with that SDC and writes a copy in
# which each port delay is a fixed delay against the clock edge at the block's clock port:
# input maximum + late arrival, input minimum + early arrival, output maximum - early arrival,
# output minimum - late arrival. FIXED=1 times the block with that copy instead. Each run
# reports the worst setup and hold slack of each interface, in ps.

source [file join [file dirname [info script]] ownchecks_common.tcl]

set corner $::env(CORNER)
set fixed [expr { [info exists ::env(FIXED)] && $::env(FIXED) }]

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_layout $::env(DEF)
read_spef $::env(SPEF)
note "parasitics $::env(SPEF)"

set ::clock_tree_built 1
set constraints [expr { $fixed ? $::env(FIXED_SDC) : $::env(SDC) }]
read_sdc $constraints
note "constraints $constraints"
set_propagated_clock [all_clocks]

set interfaces {
  {link_inputs  -from {link*_valid link*_data[*]}}
  {link_outputs -to   {link*_ready}}
  {trigger_word -to   {trig_valid trig_word[*]}}
  {ahb_inputs   -from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}}
  {ahb_outputs  -to   {ahb_hreadyout ahb_hresp ahb_hrdata[*]}}
}

proc worst { direction ports min_max } {
  set slacks [lmap path_end [find_timing_paths $direction [get_ports $ports] -path_delay $min_max \
                               -group_path_count 1 -endpoint_path_count 1] {
    sta::time_sta_ui [$path_end slack]
  }]
  if { [llength $slacks] == 0 } {
    error "no $min_max path $direction $ports"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

note [format "%-6s %-6s %-13s %9s %9s" corner delays interface setup hold]
foreach interface $interfaces {
  lassign $interface name direction ports
  note [format "%-6s %-6s %-13s %9.1f %9.1f" $corner [expr { $fixed ? "fixed" : "sdc" }] $name \
          [worst $direction $ports max] [worst $direction $ports min]]
}

if { !$fixed } {
  # The reference registers as the helper chose them on routed arrivals
  set arrivals [dict create]
  foreach clock {core_clk fabric_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $clock [list $early $late]
    note [format "reference %s %s early %.1f late %.1f" $clock [get_full_name $pin] $early $late]
  }

  # The copy with fixed delays: every port delay line of the SDC rewritten, and none left over
  set handle [open $::env(SDC)]
  set lines [split [read $handle] "\n"]
  close $handle
  set rewritten 0
  set out {}
  foreach line $lines {
    if { [regexp {^(set_(input|output)_delay) \{\*\}\$(core|fabric)_outside -(max|min) (\S+) (.*)$} $line \
            -> command direction domain bound value ports] } {
      lassign [dict get $arrivals ${domain}_clk] early late
      set shift [dict get [dict create input,max $late input,min $early output,max [expr { -$early }] \
                             output,min [expr { -$late }]] $direction,$bound]
      lappend out [format "%s -clock %s_clk -%s %.1f %s" $command $domain $bound [expr { $value + $shift }] $ports]
      incr rewritten
    } elseif { [regexp {_delay .*_outside} $line] } {
      error "port delay line not rewritten: $line"
    } else {
      lappend out $line
    }
  }
  if { $rewritten == 0 } {
    error "no port delay line in $::env(SDC)"
  }
  set handle [open $::env(FIXED_SDC) w]
  puts $handle [join $out "\n"]
  close $handle
  note "$rewritten port delay lines fixed in $::env(FIXED_SDC)"
}

finish

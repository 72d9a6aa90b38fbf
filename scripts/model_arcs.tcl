# Port arcs of the flat routed block in OpenSTA on sign-off's parasitics, as the timing models state them

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# libraries as sign-off reads them
# Sign-off reads the sequential cells from its own copies, whose clock gates keep
# their clock arcs with scan_en held at 0, so those are taken from its folder.
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
foreach library [lsort [glob $::env(SIGNOFF_LIBERTY)/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_${corner}_nldm_*.lib]] {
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

# The helper asked for clock arrivals while the SDC was read, so the SPEF is
# read again for the SDC's loads to count.
read_spef $::env(SPEF)

report_worst_slack -max
report_worst_slack -min

# The models carry no clock uncertainty, which the chip sets on its own clocks,
# so it is taken out here too.
set_clock_uncertainty 0 [all_clocks]

# Each port's timing paths by launching clock, as {clock arrival required} in ps.
# A path launched on a falling clock edge gets the clock's name with _fall, which
# no model arc carries. Asking for the port's slack first has the timer find its
# required times. A path that reaches no endpoint keeps a required time of exactly
# zero (unused AHB inputs, and scan_en and test_mode under case analysis), so it
# is left out.
proc port_paths { port edge min_max } {
  set pin [sta::get_port_pin $port]
  get_property $pin slack_${min_max}_$edge
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {(\S+) ([\^v]) clk_src \S+} [$path tag] -> clock clock_edge] } {
      continue
    }
    if { [$path required] == 0 } {
      continue
    }
    if { $clock_edge eq "v" } {
      append clock _fall
    }
    lappend found [list $clock [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]]
  }
  $paths finish
  return $found
}

# Times count from the clock's edge at its port, which carries no driver in
# this SDC: launch at 0, setup capture one period later, hold capture at 0.
set timing [open $::env(TIMING) w]
puts $timing "# check port clock edge ps clock_slew_ps port_slew_ps load_ff"
if { $corner eq "SS" } {
  set min_max max
  set input_check setup
} else {
  set min_max min
  set input_check hold
}

# clock to output
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $min_max]]
  foreach edge {rise fall} {
    set latest [dict create]
    foreach path [port_paths $port $edge $min_max] {
      lassign $path clock arrival
      if { ![dict exists $latest $clock]
           || ($min_max eq "max" && $arrival > [dict get $latest $clock])
           || ($min_max eq "min" && $arrival < [dict get $latest $clock]) } {
        dict set latest $clock $arrival
      }
    }
    dict for {clock arrival} $latest {
      set clock_slew [get_property [get_ports [string map {_fall {}} $clock]] slew_${min_max}_rise]
      puts $timing [format "output %s %s %s %.2f %.2f - %.2f" [get_full_name $port] $clock $edge \
        $arrival $clock_slew $load]
    }
  }
}

# setup or hold per input
set capture_range [expr { $min_max eq "max" ? "min" : "max" }]
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    set tightest [dict create]
    foreach path [port_paths $port $edge $min_max] {
      lassign $path clock arrival required
      if { $min_max eq "max" } {
        set value [expr { [get_property [get_clocks $clock] period] - $required }]
      } else {
        set value $required
      }
      if { ![dict exists $tightest $clock] || $value > [dict get $tightest $clock] } {
        dict set tightest $clock $value
      }
    }
    set port_slew [get_property $port slew_${min_max}_$edge]
    dict for {clock value} $tightest {
      set clock_slew [get_property [get_ports $clock] slew_${capture_range}_rise]
      puts $timing [format "%s %s %s %s %.2f %.2f %.2f -" $input_check [get_full_name $port] $clock $edge \
        $value $clock_slew $port_slew]
    }
  }
}
close $timing

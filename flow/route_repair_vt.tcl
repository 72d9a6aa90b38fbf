# Leakage recovery on the routed block, by threshold voltage
#
# Setup repair chooses SLVT on placement and global-route estimates, and the
# routed layout times better than either, so many of those cells no longer
# need it. Each logic cell goes one step up (SLVT to LVT, then LVT to RVT)
# where the setup slack through it stays at or above VT_RECOVER_MARGIN and
# its hold slack stays at or above the flow's routed hold margin, or no worse
# than it was. The twins have one footprint, so no wire moves.
#
# A higher Vt cell drives a slower edge, and the timer carries the slowest
# edge at each output pin onto every path through it. A swap can thus slow
# a path that only shares a full adder or gate with the swapped cell, where
# the cell's own slack does not show it: on release 1.2's layout three such
# swaps took 4.4 ps from the worst path. So the outputs of the cells that a
# swapped cell drives may not lose setup slack below the margin either.
# Clock network cells, flops, spare and dont_touch cells stay as they are, and
# no cell becomes one that the flow bars. The logic between the ports and
# their registers stays too: the chip times those paths against the models,
# whose timer reads outputs tighter than sign-off, and the swaps had taken
# the trigger word's slack in the SS model from 38.9 to 2.2 ps.

set vt_margin $::env(VT_RECOVER_MARGIN)
set vt_hold_margin $::env(ROUTED_HOLD_MARGIN)

proc vt_twin { master from to } {
  if { ![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin] } {
    return ""
  }
  return $twin
}

# worst setup and hold slack over the instance's signal pins
proc vt_slacks { inst } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin direction] ni {input output} } {
      continue
    }
    set s [get_property $pin slack_max]
    if { $s ne "" && $s ne "INF" && $s < $setup } {
      set setup $s
    }
    set h [get_property $pin slack_min]
    if { $h ne "" && $h ne "INF" && $h < $hold } {
      set hold $h
    }
  }
  return [list $setup $hold]
}

# outputs of the cells on the instance's output nets
proc vt_load_outputs { inst } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        lappend pins $out
      }
    }
  }
  return $pins
}

proc vt_setups { pins } {
  set slacks {}
  foreach pin $pins {
    set s [get_property $pin slack_max]
    if { $s eq "" || $s eq "INF" } {
      set s 1e9
    }
    lappend slacks $s
  }
  return $slacks
}

proc vt_is_clock_cell { dbinst } {
  foreach iterm [$dbinst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc vt_barred { twin } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $twin] } {
      return 1
    }
  }
  return 0
}

# the logic between the ports and their registers
set vt_port_logic [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] \
    [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]] {
  dict set vt_port_logic [get_full_name $cell] 1
}

set block [ord::get_db_block]
utl::info FLW 961 "Vt recovery starts from setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps;\
 [dict size $vt_port_logic] cells between ports and registers stay"
foreach {from to} {SL L L R} {
  set candidates {}
  foreach dbinst [$block getInsts] {
    set master [[$dbinst getMaster] getName]
    set twin [vt_twin $master $from $to]
    if { $twin eq "" || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isSequential] } {
      continue
    }
    if { [string match "spare_*" [$dbinst getName]] || [dict exists $vt_port_logic [$dbinst getName]] \
      || [vt_is_clock_cell $dbinst] } {
      continue
    }
    if { [get_lib_cells -quiet */$twin] eq "" || [vt_barred $twin] } {
      continue
    }
    set inst [get_cells [$dbinst getName]]
    lassign [vt_slacks $inst] setup hold
    if { $setup < $vt_margin } {
      continue
    }
    lappend candidates [list $setup $hold [$dbinst getName] $master $twin]
  }
  set kept 0
  set swapped 0
  set load_kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate setup hold name master twin
    set inst [get_cells $name]
    set loads [vt_load_outputs $inst]
    set load_setups [vt_setups $loads]
    replace_cell $inst [get_lib_cells */$twin]
    lassign [vt_slacks $inst] new_setup new_hold
    if { $new_setup < $vt_margin || ($new_hold < $vt_hold_margin && $new_hold < $hold) } {
      replace_cell $inst [get_lib_cells */$master]
      incr kept
      continue
    }

    # A load output under the margin may lose no more than timer noise
    set slowed 0
    foreach old $load_setups new [vt_setups $loads] {
      if { $new < $vt_margin && $new < $old - 0.001 } {
        set slowed 1
        break
      }
    }
    if { $slowed } {
      replace_cell $inst [get_lib_cells */$master]
      incr load_kept
    } else {
      incr swapped
    }
  }
  utl::info FLW 960 "Vt recovery $from to $to: [llength $candidates] cells with setup slack of $vt_margin ps or more,\
 $swapped moved, $kept kept, $load_kept kept for their loads"
}
utl::info FLW 962 "Vt recovery ends at setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_worst_slack -max
report_worst_slack -min

# Leakage recovery on the routed block, by threshold voltage
#
# Setup repair chooses SLVT on placement and global-route estimates, and the
# routed layout times better than either, so many of those cells no longer
# need it. Each logic cell goes one step up (SLVT to LVT, then LVT to RVT)
# where the setup slack through it stays at or above VT_RECOVER_MARGIN and
# its hold slack stays at or above the flow's routed hold margin, or no worse
# than it was. The twins have one footprint, so no wire moves.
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
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate setup hold name master twin
    set inst [get_cells $name]
    replace_cell $inst [get_lib_cells */$twin]
    lassign [vt_slacks $inst] new_setup new_hold
    if { $new_setup < $vt_margin || ($new_hold < $vt_hold_margin && $new_hold < $hold) } {
      replace_cell $inst [get_lib_cells */$master]
      incr kept
    } else {
      incr swapped
    }
  }
  utl::info FLW 960 "Vt recovery $from to $to: [llength $candidates] cells with setup slack of $vt_margin ps or more, $swapped moved, $kept kept"
}
utl::info FLW 962 "Vt recovery ends at setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_worst_slack -max
report_worst_slack -min

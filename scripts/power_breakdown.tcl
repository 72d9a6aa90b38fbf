# Power by group, kind and threshold voltage on the sign-off workload, against sign-off's totals

source [file join [file dirname [info script]] ownchecks_common.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set tolerance_pct 0.5
set annotated_min_pct 95.0
set sum_tolerance_pct 1e-6
set timer_tolerance_pct 0.1

# Inputs
proc input_file { name { default "" } } {
  set path $default
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set path $::env($name)
  }
  if { $path eq "" || ![file isfile $path] || ![file readable $path] } {
    verdict power_inputs 0 "$name names no readable file: '$path'"
    finish
  }
  return $path
}

set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "" }]
if { $corner ni {SS TT} } {
  verdict power_inputs 0 "CORNER must be SS or TT, not '$corner'"
  finish
}
set def [input_file DEF]
set spef [input_file SPEF]
set activity_file [input_file ACTIVITY]
set sdc [input_file SDC $project/constraints/gtu_func.sdc]
set limits [input_file LIMITS $project/signoff/gtu.limits.toml]
# Sign-off reports power at SS only
if { $corner eq "SS" } {
  set signoff_json [input_file SIGNOFF_JSON]
}
set table_file [expr { [info exists ::env(TABLE)] && $::env(TABLE) ne "" ? $::env(TABLE) \
  : "[file rootname $::env(REPORT)].tsv" }]

# Libraries and layout
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
note "corner $corner, the SRAM's own view fakeregfile_128x64.lib is typical only and serves both corners"
read_layout $def

# The SDC is read before the parasitics: its port budgets ask for clock arrivals,
# and the timer would keep the nets reduced from that point on.
set ::clock_tree_built 1
read_sdc $sdc
note "constraints $sdc"

# Activity of the sign-off workload. The file applies its own entries as it is
# sourced; the loop below applies them again so that a file without its closing
# loop still counts, and measures how many connected pins have an entry.
namespace eval ::so {}
if { [catch { source $activity_file } message] } {
  verdict power_activity 0 "$activity_file does not read: [lindex [split $message \n] 0]"
  finish
}
proc activity_key { object } {
  string map {\\ {} / .} [get_full_name $object]
}
set connected_pins 0
set annotated_pins 0
set named_entries 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  set known [info exists ::so::activity($key)]
  if { $known } {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
    incr named_entries
  }
  if { [$pin net] eq "NULL" } {
    continue
  }
  incr connected_pins
  if { $known } {
    incr annotated_pins
  } elseif { [llength $missing] < 5 } {
    lappend missing $key
  }
}
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if { $bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set key [activity_key $port]
  incr connected_pins
  if { [info exists ::so::activity($key)] } {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
    incr named_entries
    incr annotated_pins
  } elseif { [llength $missing] < 5 } {
    lappend missing $key
  }
}
set activity_pct [expr { $connected_pins ? 100.0 * $annotated_pins / $connected_pins : 0.0 }]
verdict power_activity [expr { $activity_pct >= $annotated_min_pct }] \
  [format "%.2f%% of %d connected pins and ports have an activity, at least %.0f%%%s" \
    $activity_pct $connected_pins $annotated_min_pct \
    [expr { [llength $missing] ? ", none on [join $missing {, }]" : "" }]]

# An entry that names no pin means the workload ran on another netlist than this layout's
set entries [array size ::so::activity]
set strays {}
if { $named_entries != $entries } {
  foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    set layout_keys([activity_key $object]) 1
  }
  foreach key [array names ::so::activity] {
    if { ![info exists layout_keys($key)] && [llength [lappend strays $key]] >= 5 } {
      break
    }
  }
}
verdict power_activity_names [expr { $named_entries == $entries }] \
  "[expr { $entries - $named_entries }] of $entries activity entries name no pin or port of the layout[expr { \
    [llength $strays] ? ", such as [join $strays {, }]" : "" }]"
if { $activity_pct < $annotated_min_pct || $named_entries != $entries } {
  finish
}

# Parasitics
if { [catch { read_spef $spef } message] } {
  verdict power_parasitics 0 "$spef does not read: [lindex [split $message \n] 0]"
  finish
}
note "parasitics $spef"
set scene [sta::cmd_scene]

# Parasitics on every net that has a driver and a load
set driven_nets 0
set annotated_nets 0
set unannotated {}
foreach net [get_nets *] {
  set driver ""
  set loads 0
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_driver] } {
      set driver $pin
    } elseif { [$pin is_load] } {
      incr loads
    }
  }
  $pins finish
  if { $driver eq "" || $loads == 0 } {
    continue
  }
  incr driven_nets
  if { [sta::parasitics_annotated $driver $scene] } {
    incr annotated_nets
  } elseif { [llength $unannotated] < 5 } {
    lappend unannotated [get_full_name $net]
  }
}
set annotated_pct [expr { $driven_nets ? 100.0 * $annotated_nets / $driven_nets : 0.0 }]
verdict power_parasitics [expr { $annotated_pct >= $annotated_min_pct }] \
  [format "%.2f%% of %d nets with a driver and a load have parasitics, at least %.0f%%%s" \
    $annotated_pct $driven_nets $annotated_min_pct \
    [expr { [llength $unannotated] ? ", none on [join $unannotated {, }]" : "" }]]
if { $annotated_pct < $annotated_min_pct } {
  finish
}

# Hold buffers by path class, traced as the hold buffer check traces them:
# back and forward through buffers, delay cells and inverters.
proc repeater { inst } {
  regexp {^(BUF|HB|INV|CKINVDC)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc hold_source { inst } {
  for { set depth 0 } { $depth < 1000 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    if { ![repeater $inst] } {
      return [list pin $driver]
    }
  }
  return {}
}

proc hold_sinks { inst } {
  set sinks {}
  set pending [list $inst]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set net [[$current findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [repeater [$iterm getInst]] } {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [list pin [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

set untraced_holds 0
proc hold_class { inst } {
  set source [expr { [repeater $inst] ? [hold_source $inst] : "" }]
  set sinks [expr { [repeater $inst] ? [hold_sinks $inst] : "" }]
  if { $source eq "" || [llength $sinks] == 0 } {
    incr ::untraced_holds
    return other_functional
  }
  set scan 1
  foreach sink $sinks {
    lassign $sink kind name
    if { ($kind eq "port" && ![string match scan_out* $name]) || ($kind eq "pin" && $name ne "SI") } {
      set scan 0
    }
  }
  lassign $source kind object
  if { $scan } {
    return scan_shift
  } elseif { $kind eq "port" && [string match link* $object] } {
    return link_input
  } elseif { $kind eq "pin" && [[[$object getInst] getMaster] isBlock] } {
    return sram_read
  }
  return other_functional
}

proc drives_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc drives_load { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1 } {
      return 1
    }
  }
  return 0
}

# Clock pins of a register or SRAM master, found once per master
proc clock_pins { cell master } {
  if { ![dict exists $::clock_pins_of $master] } {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property [$pin liberty_port] is_clock] } {
        lappend names [get_property $pin lib_pin_name]
      }
    }
    dict set ::clock_pins_of $master $names
  }
  dict get $::clock_pins_of $master
}

# Groups
set group_labels {
  clock_tree "clock tree buffers and inverters"
  clock_gates "clock gates"
  flop_clock "flop clock pins"
  sram_clock "SRAM clock pins"
  registers "registers, past the clock pin"
  combinational "combinational logic"
  hold_scan_shift "hold buffers, scan shift"
  hold_link_input "hold buffers, link input"
  hold_sram_read "hold buffers, SRAM read data"
  hold_other_functional "hold buffers, other functional"
  sram "SRAM macros, Liberty, past the clock pins"
  spare "spare cells"
  physical "taps, fill and decap"
}
foreach group [dict keys $group_labels] {
  set power($group) {0.0 0.0 0.0}
  set cells($group) 0
}
foreach vt {RVT LVT SLVT SRAM} {
  set vt_leakage_of($vt) 0.0
  set vt_cells($vt) 0
}
set clock_pins_of {}
set split_cells {}
set whole {0.0 0.0 0.0}
set unlinked {}
set spares_in_use 0
set banks {}

proc add_power { group values } {
  lassign $::power($group) internal switching leakage
  lassign $values more_internal more_switching more_leakage
  set ::power($group) [list [expr { $internal + $more_internal }] [expr { $switching + $more_switching }] \
    [expr { $leakage + $more_leakage }]]
}

if { [info exists ::env(INSTANCES)] && $::env(INSTANCES) ne "" } {
  set instance_file [open $::env(INSTANCES) w]
  puts $instance_file "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
}

# First pass: every instance on the full workload
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set linked [expr { [$cell liberty_cell] ne "NULL" }]

  if { [$master isBlock] } {
    set group sram
    dict incr banks $master_name
  } elseif { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    set group physical
  } elseif { [string match spare_* $name] } {
    set group spare
    incr spares_in_use [drives_load $inst]
  } elseif { [regexp {^hold[0-9]+$} $name] } {
    set group hold_[hold_class $inst]
  } elseif { $linked && [get_property $cell is_clock_gate] } {
    set group clock_gates
  } elseif { [drives_clock_net $inst] } {
    set group clock_tree
  } elseif { $linked && [llength [clock_pins $cell $master_name]] > 0 } {
    set group registers
  } else {
    set group combinational
  }
  incr cells($group)

  # Fill, decap and tap cells have no Liberty view and draw nothing here
  if { !$linked } {
    if { $group ne "physical" } {
      lappend unlinked "$name ($master_name)"
    }
    continue
  }

  set values [lrange [sta::instance_power $cell $scene] 0 2]
  set inst_power($name) $values
  lassign $values internal switching leakage
  lassign $whole whole_internal whole_switching whole_leakage
  set whole [list [expr { $whole_internal + $internal }] [expr { $whole_switching + $switching }] \
    [expr { $whole_leakage + $leakage }]]
  set inst_group($name) $group
  add_power $group $values
  if { $group in {registers sram} } {
    lappend split_cells $cell
  }

  if { $group eq "sram" } {
    set vt SRAM
  } elseif { [regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix] } {
    set vt [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    error "no threshold voltage in the name of $master_name"
  }
  set vt_leakage_of($vt) [expr { $vt_leakage_of($vt) + [lindex $values 2] }]
  incr vt_cells($vt)
}
verdict power_liberty [expr { [llength $unlinked] == 0 }] \
  "[llength $unlinked] instances without a Liberty cell, apart from taps, fill and decap[expr { \
    [llength $unlinked] ? ": [join [lrange $unlinked 0 4] {, }]" : "" }]"
if { [llength $unlinked] > 0 } {
  finish
}
if { $untraced_holds > 0 } {
  note "$untraced_holds hold buffers trace to no driver or no load and count as other functional"
}

# OpenSTA's own totals, before the second pass changes any activity
lassign [sta::design_power $scene] design_internal design_switching design_leakage design_total \
  sta_sequential_internal sta_sequential_switching sta_sequential_leakage sta_sequential \
  sta_combinational_internal sta_combinational_switching sta_combinational_leakage sta_combinational \
  sta_clock_internal sta_clock_switching sta_clock_leakage sta_clock \
  sta_macro_internal sta_macro_switching sta_macro_leakage sta_macro

# Second pass: the clock pins alone. Every other pin of the registers and SRAMs
# keeps its duty, which the Liberty conditions on the clock pin read, and loses
# its toggles, so what is left of a cell's internal power is its clock pins'.
foreach cell $split_cells {
  set clocks [clock_pins $cell [get_property $cell ref_name]]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in $clocks } {
      continue
    }
    set key [activity_key $pin]
    if { [info exists ::so::activity($key)] } {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
set clock_part_over 0
foreach cell $split_cells {
  set name [[sta::sta_to_db_inst $cell] getName]
  set clock_internal [lindex [sta::instance_power $cell $scene] 0]
  set full_internal [lindex $inst_power($name) 0]
  if { $clock_internal > $full_internal * 1.0001 + 1e-15 } {
    incr clock_part_over
  }
  set group [expr { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "registers" }]
  set clock_group [dict get {sram sram_clock registers flop_clock} $group]
  add_power $clock_group [list $clock_internal 0.0 0.0]
  add_power $group [list [expr { -$clock_internal }] 0.0 0.0]
  incr cells($clock_group)
  set clock_part($name) $clock_internal
}
verdict power_clock_pins [expr { $clock_part_over == 0 }] \
  "$clock_part_over of [llength $split_cells] registers and SRAMs have more internal power on their clock pins alone than in full"

if { [info exists instance_file] } {
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if { ![info exists inst_power($name)] } {
      continue
    }
    puts $instance_file [join [list $name [[$inst getMaster] getName] $inst_group($name) {*}$inst_power($name) \
      [expr { [info exists clock_part($name)] ? $clock_part($name) : 0.0 }]] \t]
  }
  close $instance_file
}

# The specification's estimate for each SRAM bank, on top of its Liberty power
set limits_channel [open $limits]
set limits_text [read $limits_channel]
close $limits_channel
set specification_mw 0.0
set specification_text {}
dict for { master count } $banks {
  if { [regexp "macro_mw\\.$master\\s*=\\s*(\[0-9.eE+-\]+)" $limits_text -> bank_mw] } {
    set specification_mw [expr { $specification_mw + $count * $bank_mw }]
    lappend specification_text "$count x $bank_mw mW"
  } else {
    note "no macro_mw for $master in $limits, so its banks add nothing"
  }
}

# Sums
set mw 1e3
set liberty_total 0.0
set kinds {0.0 0.0 0.0}
foreach group [dict keys $group_labels] {
  lassign $power($group) internal switching leakage
  set liberty_total [expr { $liberty_total + $internal + $switching + $leakage }]
  lassign $kinds sum_internal sum_switching sum_leakage
  set kinds [list [expr { $sum_internal + $internal }] [expr { $sum_switching + $switching }] \
    [expr { $sum_leakage + $leakage }]]
}
lassign $kinds sum_internal sum_switching sum_leakage
set vt_leakage [expr { $vt_leakage_of(RVT) + $vt_leakage_of(LVT) + $vt_leakage_of(SLVT) + $vt_leakage_of(SRAM) }]
set grand_total_mw [expr { $liberty_total * $mw + $specification_mw }]

proc off_pct { part whole } {
  expr { $whole != 0.0 ? 100.0 * abs($part - $whole) / abs($whole) : ($part == 0.0 ? 0.0 : 100.0) }
}
lassign $whole whole_internal whole_switching whole_leakage
set whole_total [expr { $whole_internal + $whole_switching + $whole_leakage }]
set sums_ok [expr { [off_pct $liberty_total $whole_total] <= $sum_tolerance_pct
  && [off_pct $sum_internal $whole_internal] <= $sum_tolerance_pct
  && [off_pct $sum_switching $whole_switching] <= $sum_tolerance_pct
  && [off_pct $sum_leakage $whole_leakage] <= $sum_tolerance_pct
  && [off_pct $vt_leakage $whole_leakage] <= $sum_tolerance_pct }]
verdict power_sums $sums_ok [format \
  "groups %.4f mW, kinds %.4f + %.4f + %.4f mW, leakage by Vt %.4f mW, against the instances' %.4f mW" \
  [expr { $liberty_total * $mw }] [expr { $sum_internal * $mw }] [expr { $sum_switching * $mw }] \
  [expr { $sum_leakage * $mw }] [expr { $vt_leakage * $mw }] [expr { $whole_total * $mw }]]

# The timer adds up its design totals in single precision, which over 112,000
# instances comes to about 0.01%.
verdict power_timer_total [expr { [off_pct $whole_total $design_total] <= $timer_tolerance_pct }] \
  [format "instances %.4f mW, the timer's design total %.4f mW, within %.1f%%" [expr { $whole_total * $mw }] \
    [expr { $design_total * $mw }] $timer_tolerance_pct]

# Tables
set table [open $table_file w]
puts $table "section\tkey\tlabel\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
proc table_row { section key label cells internal switching leakage } {
  puts $::table [join [list $section $key $label $cells [format %.6f $internal] [format %.6f $switching] \
    [format %.6f $leakage] [format %.6f [expr { $internal + $switching + $leakage }]]] \t]
}

note ""
note "Power at $corner by group, mW"
note [format "%-42s %7s %9s %9s %9s %9s %6s" group cells internal switching leakage total share]
foreach { group label } $group_labels {
  lassign $power($group) internal switching leakage
  set total [expr { ($internal + $switching + $leakage) * $mw }]
  note [format "%-42s %7d %9.3f %9.3f %9.3f %9.3f %5.1f%%" $label $cells($group) [expr { $internal * $mw }] \
    [expr { $switching * $mw }] [expr { $leakage * $mw }] $total [expr { 100.0 * $total / $grand_total_mw }]]
  table_row group $group $label $cells($group) [expr { $internal * $mw }] [expr { $switching * $mw }] \
    [expr { $leakage * $mw }]
}
note [format "%-42s %7s %9.3f %9.3f %9.3f %9.3f %5.1f%%" "total from Liberty" "" [expr { $sum_internal * $mw }] \
  [expr { $sum_switching * $mw }] [expr { $sum_leakage * $mw }] [expr { $liberty_total * $mw }] \
  [expr { 100.0 * $liberty_total * $mw / $grand_total_mw }]]
set specification_label "SRAM banks, specification, [join $specification_text {, }]"
note [format "%-42s %7s %9s %9s %9s %9.3f %5.1f%%" $specification_label "" "" "" "" $specification_mw \
  [expr { 100.0 * $specification_mw / $grand_total_mw }]]
note [format "%-42s %7s %9s %9s %9s %9.3f %5.1f%%" total "" "" "" "" $grand_total_mw 100.0]
puts $table [join [list group specification $specification_label [dict size $banks] "" "" "" \
  [format %.6f $specification_mw]] \t]

note ""
note "Power at $corner by kind, mW"
foreach { kind value } [list internal $sum_internal switching $sum_switching leakage $sum_leakage] {
  note [format "%-42s %9.3f %5.1f%%" $kind [expr { $value * $mw }] [expr { 100.0 * $value * $mw / $grand_total_mw }]]
}
note [format "%-42s %9.3f %5.1f%%" "SRAM banks, specification" $specification_mw \
  [expr { 100.0 * $specification_mw / $grand_total_mw }]]
note [format "%-42s %9.3f %5.1f%%" total $grand_total_mw 100.0]

note ""
note "Leakage at $corner by threshold voltage, mW"
foreach { vt label } {RVT "RVT standard cells" LVT "LVT standard cells" SLVT "SLVT standard cells" SRAM "SRAM macros"} {
  note [format "%-42s %7d %9.3f %5.1f%%" $label $vt_cells($vt) [expr { $vt_leakage_of($vt) * $mw }] \
    [expr { $sum_leakage > 0 ? 100.0 * $vt_leakage_of($vt) / $sum_leakage : 0.0 }]]
  table_row leakage $vt $label $vt_cells($vt) 0.0 0.0 [expr { $vt_leakage_of($vt) * $mw }]
}

note ""
lassign $power(clock_tree) tree_internal tree_switching tree_leakage
lassign $power(clock_gates) gate_internal gate_switching gate_leakage
note [format "clock tree and gates %.3f mW on the clock nets of the layout, the timer's clock network %.3f mW" \
  [expr { ($tree_internal + $tree_switching + $tree_leakage + $gate_internal + $gate_switching + $gate_leakage) * $mw }] \
  [expr { $sta_clock * $mw }]]
note "$spares_in_use of $cells(spare) spare cells have a load on an output"
note [format "the timer's own groups, mW: clock %.3f, sequential %.3f, combinational %.3f, macro %.3f" \
  [expr { $sta_clock * $mw }] [expr { $sta_sequential * $mw }] [expr { $sta_combinational * $mw }] \
  [expr { $sta_macro * $mw }]]
foreach { key value } [list clock $sta_clock sequential $sta_sequential combinational $sta_combinational \
                         macro $sta_macro] {
  puts $table [join [list timer $key "the timer's $key group" "" "" "" "" [format %.6f [expr { $value * $mw }]]] \t]
}

# Sign-off's figures, at SS only
if { $corner eq "SS" } {
  set json_channel [open $signoff_json]
  set json_text [read $json_channel]
  close $json_channel
  proc signoff_figure { key } {
    if { ![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $::json_text -> value] } {
      verdict power_signoff 0 "no $key in $::signoff_json"
      finish
    }
    return $value
  }
  note ""
  note "Against sign-off at SS ($signoff_json), mW"
  note [format "%-12s %10s %10s %8s  %s" figure sign-off here difference term]
  foreach { figure key here term } [list \
      total power_mw $grand_total_mw "with [format %.3f $specification_mw] mW of SRAM banks from the specification" \
      internal internal_power_mw [expr { $sum_internal * $mw }] "" \
      switching switching_power_mw [expr { $sum_switching * $mw }] "" \
      leakage leakage_power_mw [expr { $sum_leakage * $mw }] ""] {
    set signoff [signoff_figure $key]
    set difference [expr { $signoff != 0.0 ? 100.0 * ($here - $signoff) / $signoff : 0.0 }]
    note [string trimright [format "%-12s %10.3f %10.3f %+7.2f%%  %s" $figure $signoff $here $difference $term]]
    verdict power_signoff_$figure [expr { abs($difference) <= $tolerance_pct }] \
      [format "%.3f mW here, %.3f mW from sign-off, %+.2f%%, within %.1f%%" $here $signoff $difference $tolerance_pct]
  }
  foreach { figure key here } [list clock clock_power_mw [expr { $sta_clock * $mw }] \
      sequential sequential_power_mw [expr { $sta_sequential * $mw }] \
      combinational combinational_power_mw [expr { $sta_combinational * $mw }] \
      macro macro_power_mw [expr { $sta_macro * $mw + $specification_mw }]] {
    set signoff [signoff_figure $key]
    note [format "%-12s %10.3f %10.3f %+7.2f%%  %s" $figure $signoff $here \
      [expr { $signoff != 0.0 ? 100.0 * ($here - $signoff) / $signoff : 0.0 }] "the timer's group, for information"]
  }
} else {
  note ""
  note "sign-off reports power at SS only, so nothing is compared at $corner"
}
close $table
finish

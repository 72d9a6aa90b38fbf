# Clock insertion delay and skew per sink group, at one corner and in one mode

source [file join [file dirname [info script]] ownchecks_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit 80.0
set insertion_limit 350.0
set tree_fanout_limit 100

# One corner a session, as sign-off times them
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_layout $::env(DEF)

# A clock net that reaches more flops than a leaf of any tree means there is no tree yet.
set block [ord::get_db_block]
set widest 0
set widest_net ""
set flop_nets {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" } {
    dict incr flop_nets [$net getName]
  }
}
dict for { name sinks } $flop_nets {
  if { $sinks > $widest } {
    set widest $sinks
    set widest_net $name
  }
}
set tree_built [expr { $widest <= $tree_fanout_limit }]
verdict clock_tree [expr { $tree_built }] \
  "widest clock net $widest_net drives $widest flops at $corner $mode, a tree leaf at most $tree_fanout_limit"

# Before the tree, the SDC takes ideal clocks and the port budgets from the clock edge.
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
# gated flops and the SRAM pins would have no arrival in shift mode. The gate's clock arc
# is the same either way, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  note "parasitics $::env(SPEF)"
} elseif { $tree_built } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "parasitics estimated from placement"
} else {
  # Estimating the wires of a clock net with thousands of pins takes many minutes and adds nothing here.
  note "no clock tree: pin loads only, no wire parasitics"
}
report_worst_slack -max

# SRAM clock pins
set sram_pins {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {rclk wclk} } {
      lappend sram_pins $pin
    }
  }
}
if { [llength $sram_pins] != 32 } {
  error "[llength $sram_pins] SRAM clock pins found, 32 expected"
}

# Port registers: the first after an input port and the last before an output port
set port_cells {}
set inputs [get_ports -filter "direction == input" {link* ahb_*}]
set outputs [get_ports -filter "direction == output" {link* trig_* ahb_*}]
foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set start [[[$path_end path] start_path] pin]
  if { ![$start is_top_level_port] } {
    dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
  }
}
note "port registers: [dict size $port_cells]"

# Sink pins of each clock, by group, with their latest rising arrival
set groups {}
set untimed [dict create core_clk 0 fabric_clk 0]
foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] || $master eq "fakeregfile_128x64" } {
      continue
    }
    set group [expr { [dict exists $port_cells [get_full_name $cell]] ? "port" : "core" }]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      dict incr untimed $clock
      continue
    }
    dict lappend groups "$clock $group" $arrival
  }
}
foreach pin $sram_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    dict incr untimed core_clk
    continue
  }
  dict lappend groups "core_clk sram" $arrival
}
verdict clock_arrivals [expr { [dict get $untimed core_clk] == 0 }] \
  "[dict get $untimed core_clk] core_clk sinks without a clock arrival at $corner $mode, none allowed"
if { ![dict exists $groups "core_clk sram"] || ![dict exists $groups "core_clk core"] } {
  error "no timed SRAM pins or core flops on core_clk"
}

proc summary { arrivals } {
  set sorted [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
}

note [format "%-10s %-5s %-8s %6s %9s %9s %9s %9s" mode corner group sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  lassign [summary [dict get $groups $key]] count low high mean
  note [format "%-10s %-5s %-8s %6d %9.1f %9.1f %9.1f %9.1f  %s" $mode $corner $group $count $low $high $mean [expr { $high - $low }] $clock]
}

# core_clk over its flops and all 32 SRAM clock pins
set flops [concat {*}[lmap group {port core} {
  expr { [dict exists $groups "core_clk $group"] ? [dict get $groups "core_clk $group"] : {} }
}]]
lassign [summary [concat $flops [dict get $groups "core_clk sram"]]] count low high mean
set sram_offset [expr { [lindex [summary [dict get $groups "core_clk sram"]] 3] - [lindex [summary $flops] 3] }]
note [format "core_clk: %d sinks, insertion %.1f ps, skew %.1f ps, SRAM pins %.1f ps from the flops' mean" \
  $count $high [expr { $high - $low }] $sram_offset]

# The skew and insertion limits hold at the slow corner.
set where "at $corner $mode"
if { $corner eq "SS" } {
  verdict clock_skew_core [expr { $high - $low <= $skew_limit }] \
    [format "%.0f ps %s over %d flops and SRAM pins, limit %.0f" [expr { $high - $low }] $where $count $skew_limit]
  verdict clock_insertion_core [expr { $high <= $insertion_limit }] \
    [format "%.0f ps %s, limit %.0f" $high $where $insertion_limit]
}
finish

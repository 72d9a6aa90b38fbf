# Clock insertion delay and skew per sink group, at one corner and in one mode
#
# Arrival is the latest rising clock arrival at a sink pin, with propagated clocks, the mode's SDC and derates, and extracted parasitics.
# Insertion is a group's latest and mean arrival, and skew its latest less its earliest (for a pair, over both groups).
# The offset of the SRAM (or port) group is its mean arrival less that of the core group.

source [file join [file dirname [info script]] ownchecks_common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit 80.0
set insertion_limit 350.0

if { ![info exists ::env(SPEF)] || ![file exists $::env(SPEF)] } {
  error "no parasitics for $corner: '[expr { [info exists ::env(SPEF)] ? $::env(SPEF) : {} }]'"
}

# One corner a session, as sign-off times them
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

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
# gated flops and the SRAM pins would have no arrival in shift mode. The gate's clock arc
# is the same either way, so scan_en is left free in both modes.
unset_case_analysis [get_ports scan_en]

# Registers on a timing path from an input or to an output
proc port_registers { inputs outputs } {
  set cells {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if { ![$pin is_top_level_port] } {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100 \
                      -unique_paths_to_endpoint] {
    set pin [[[$path_end path] start_path] pin]
    if { ![$pin is_top_level_port] } {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  return $cells
}

set link_registers [port_registers [get_ports -filter "direction == input" link*] \
  [get_ports -filter "direction == output" {link* trig_*}]]
set ahb_registers [port_registers [get_ports -filter "direction == input" ahb_*] \
  [get_ports -filter "direction == output" ahb_*]]

proc drives_clock { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

# Empty when no clock reaches the pin
proc arrival_of { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

# Sinks by group
set groups [dict create sram {} port {} core {} ahb_port {} fabric {}]
set untimed {}
set sinks {}

set sram_pins {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {rclk wclk} } {
      lappend sram_pins $pin
    }
  }
}
foreach pin $sram_pins {
  dict set sinks [get_full_name $pin] 1
  set arrival [arrival_of $pin]
  if { $arrival eq "" } {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict lappend groups sram $arrival
}

# A spare flop's clock pin is tied low on purpose: it counts only under a spare_ name
# with its clock net driven by a tie cell.
proc tied_spare { cell } {
  set name [get_full_name $cell]
  if { ![string match spare_* $name] } {
    return 0
  }
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  if { $net == "NULL" || [$net getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$net getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell ref_name] eq "fakeregfile_128x64" || [drives_clock $cell] || [tied_spare $cell] } {
      continue
    }
    dict set sinks [get_full_name $pin] 1
    set arrival [arrival_of $pin]
    if { $arrival eq "" } {
      lappend untimed [get_full_name $pin]
      continue
    }
    set name [get_full_name $cell]
    if { $clock eq "core_clk" } {
      dict lappend groups [expr { [dict exists $link_registers $name] ? "port" : "core" }] $arrival
    } else {
      dict lappend groups fabric $arrival
      if { [dict exists $ahb_registers $name] } {
        dict lappend groups ahb_port $arrival
      }
    }
  }
}

# A register that neither clock reaches has no arrival either.
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if { [tied_spare $cell] } {
    incr spare_flops
    continue
  }
  if { ![dict exists $sinks [get_full_name $pin]] && [get_property $cell ref_name] ne "fakeregfile_128x64"
       && ![drives_clock $cell] } {
    lappend untimed [get_full_name $pin]
  }
}
note "spare flops with a tied clock, not sinks: $spare_flops"
dict set groups core_clk_all [concat [dict get $groups sram] [dict get $groups port] [dict get $groups core]]

# Count, earliest, latest and mean
proc summary { arrivals } {
  if { [llength $arrivals] == 0 } {
    return {0 - - -}
  }
  set sorted [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc number { value } {
  return [expr { [string is double -strict $value] ? [format %.1f $value] : "-" }]
}

# Group table
set core_mean [lindex [summary [dict get $groups core]] 3]
note "port registers: [dict size $link_registers] on the links and trigger, [dict size $ahb_registers] on AHB"
note ""
note [format "%-6s %-6s %-11s %-12s %6s %9s %9s %9s %9s %9s" \
  mode corner clock group sinks earliest latest mean skew offset]
set rows {
  core_clk sram core_clk port core_clk core core_clk core_clk_all fabric_clk ahb_port fabric_clk fabric
  core_clk sram+port core_clk sram+core core_clk port+core
}
foreach { clock group } $rows {
  set arrivals [concat {*}[lmap part [split $group +] { dict get $groups $part }]]
  lassign [summary $arrivals] count earliest latest mean
  set skew [expr { $count ? $latest - $earliest : "-" }]
  set offset [expr { $group in {sram port} && $count && $core_mean ne "-" ? $mean - $core_mean : "-" }]
  note [format "%-6s %-6s %-11s %-12s %6d %9s %9s %9s %9s %9s" $mode $corner $clock $group $count \
    [number $earliest] [number $latest] [number $mean] [number $skew] [number $offset]]
  dict set figures $group [list $count $earliest $latest $mean $skew]
}
note ""

# Every group present, exactly 32 SRAM pins, every sink timed
set counts [lmap group {sram port core ahb_port fabric} { format "%s %d" $group [lindex [dict get $figures $group] 0] }]
set empty {}
foreach group {sram port core ahb_port fabric} {
  if { [lindex [dict get $figures $group] 0] == 0 } {
    lappend empty $group
  }
}
verdict clock_groups [expr { [llength $empty] == 0 }] \
  "[llength $empty] empty sink groups at $corner $mode ([join $counts {, }])"
verdict clock_sram_pins [expr { [llength $sram_pins] == 32 }] \
  "[llength $sram_pins] SRAM clock pins at $corner $mode, exactly 32 expected"
verdict clock_arrivals [expr { [llength $untimed] == 0 }] \
  "[llength $untimed] sinks without a clock arrival at $corner $mode[expr { [llength $untimed] ? ", first [lindex $untimed 0]" : "" }]"

# The specification's skew and insertion limits hold at SS, over core_clk's flops and SRAM pins.
lassign [dict get $figures core_clk_all] count earliest latest mean skew
if { $count == 0 } {
  error "no timed core_clk sinks"
}
set where "at $corner $mode over $count flops and SRAM pins"
if { $corner eq "SS" } {
  verdict clock_skew_core [expr { $skew <= $skew_limit }] [format "%.1f ps %s, limit %.0f" $skew $where $skew_limit]
  verdict clock_insertion_core [expr { $latest <= $insertion_limit }] \
    [format "%.1f ps %s, limit %.0f" $latest $where $insertion_limit]
} else {
  note [format "core_clk skew %.1f ps and insertion %.1f ps %s, limits %.0f and %.0f apply at SS" \
    $skew $latest $where $skew_limit $insertion_limit]
}
finish

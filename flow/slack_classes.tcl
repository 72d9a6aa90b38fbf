# Setup slack by path class, a histogram of endpoint slack, and the cells on
# paths under zero, for the run records at placement and global route

proc slack_unit { name } {
  if { [regexp {^(g_link|g_bank)\[[0-9]+\]\.([^.]+)} $name -> group unit] } {
    return "${group}\[*\].$unit"
  }
  if { [regexp {^(u_control\.[^.]+)\.} $name -> unit] } {
    return $unit
  }
  if { [regexp {^([^./]+)[./]} $name -> unit] } {
    return $unit
  }
  return "port"
}

# The classes that the 1.1 GHz trial names, then unit to unit
proc slack_class { from to } {
  set from_unit [slack_unit $from]
  set to_unit [slack_unit $to]
  if { $from_unit eq "port" && [string match link* $from] } {
    return "link inputs"
  }
  if { $to_unit eq "port" && [string match link* $to] } {
    return "link outputs"
  }
  if { $to_unit eq "port" && [string match trig_* $to] } {
    return "trigger word"
  }
  if { [string match ahb_* $from] || [string match ahb_* $to] } {
    return "AHB ports"
  }
  if { $from_unit eq "g_link\[*\].u_ingress" && $to_unit eq "u_sorter" } {
    return "ingress into sorter"
  }
  if { $from_unit eq "u_sorter" && $to_unit eq "u_sorter" } {
    return "sorter stages"
  }
  if { [string match "*.u_sram.*" $from] && $to_unit eq "u_control.u_sequencer" } {
    return "SRAM read into sequencer"
  }
  if { [string match "u_control.u_sequencer.state*" $from] && [string match "u_control.u_sequencer.state*" $to] } {
    return "sequencer state loop"
  }
  return "$from_unit to $to_unit"
}

proc report_slack_classes { report stage } {
  set bins {-100 -50 -25 -10 0 10 25 50 100}
  set counts [lrepeat [expr { [llength $bins] + 1 }] 0]
  set worst [dict create]
  set cells [dict create]
  set endpoints 0
  set negative 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if { $slack eq "" || $slack eq "INF" } {
      continue
    }
    incr endpoints
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    set class [slack_class $from $to]
    if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
      dict set worst $class [list $slack $from $to 0]
    }
    set entry [dict get $worst $class]
    if { $slack < 0 } {
      dict set worst $class [lreplace $entry 3 3 [expr { [lindex $entry 3] + 1 }]]
      incr negative
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set index 0
    while { $index < [llength $bins] && $slack >= [lindex $bins $index] } {
      incr index
    }
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
  if { $endpoints == 0 } {
    error "no timed endpoint at $stage"
  }

  set out [open $report w]
  puts $out "Setup slack at $stage, core_clk period [get_property [get_clocks core_clk] period] ps"
  puts $out ""
  puts $out [format "%-44s %9s %9s  %s" class "worst_ps" "negative" "worst path"]
  foreach class [lsort -command {apply {{a b} {
        upvar worst worst
        expr { [lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1 } }}} [dict keys $worst]] {
    lassign [dict get $worst $class] slack from to count
    puts $out [format "%-44s %9.1f %9d  %s -> %s" $class $slack $count $from $to]
  }
  puts $out ""
  puts $out [format "%-18s %9s" "slack_ps" endpoints]
  set lower "-inf"
  foreach bin $bins count [lrange $counts 0 end-1] {
    puts $out [format "%-18s %9d" "\[$lower, $bin)" $count]
    set lower $bin
  }
  puts $out [format "%-18s %9d" "\[$lower, inf)" [lindex $counts end]]
  puts $out ""
  puts $out "endpoints $endpoints, under zero $negative, cells on paths under zero [dict size $cells]"
  close $out
  utl::info FLW 970 "$stage: $endpoints endpoints, $negative under zero, [dict size $cells] cells on their paths"
}

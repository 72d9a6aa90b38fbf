# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set chain_limit $::env(SCAN_CHAIN_MAX_LENGTH)

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage may go metastable, so it must not drive
# scan_out. A flop that drives a port can't end a chain either, because
# scan_out joins the last flop's output net.
proc can_end_chain { inst } {
  if { [regexp {(^|[./])first_stage} [string map {\\ {}} [$inst getName]]] } {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net == "NULL" || [llength [$net getBTerms]] == 0 }]
}

# Scan flops by clock
set flops_by_clock {}
set assigned {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set flops {}
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [$inst findITerm SI] == "NULL" } {
      continue
    }
    if { [dict exists $assigned [$inst getName]] } {
      utl::error FLW 950 "[$inst getName] is clocked by [dict get $assigned [$inst getName]] and $clock_name"
    }
    dict set assigned [$inst getName] $clock_name
    lappend flops $inst
  }
  if { $flops ne "" } {
    dict set flops_by_clock $clock_name $flops
  }
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && ![dict exists $assigned [$inst getName]] } {
    utl::error FLW 951 "scan flop [$inst getName] has no clock"
  }
}

# Chains per clock as the SDC numbers them (SCAN_CHAINS_BY_CLOCK, in port
# order), or else enough for the length limit and the rest to the clock with
# the longest chains
set chains_of {}
if { [info exists ::env(SCAN_CHAINS_BY_CLOCK)] && $::env(SCAN_CHAINS_BY_CLOCK) ne "" } {
  set chains_of $::env(SCAN_CHAINS_BY_CLOCK)
  dict for { clock_name flops } $flops_by_clock {
    if { ![dict exists $chains_of $clock_name] } {
      utl::error FLW 956 "SCAN_CHAINS_BY_CLOCK has no chains for $clock_name"
    }
  }
  set ordered {}
  dict for { clock_name count } $chains_of {
    if { [dict exists $flops_by_clock $clock_name] } {
      dict set ordered $clock_name [dict get $flops_by_clock $clock_name]
    }
  }
  set flops_by_clock $ordered
} else {
  dict for { clock_name flops } $flops_by_clock {
    dict set chains_of $clock_name [expr { int(ceil([llength $flops] / double($chain_limit))) }]
  }
  set used [tcl::mathop::+ {*}[dict values $chains_of]]
  while { $used < $chain_count } {
    set longest ""
    set longest_length 0
    dict for { clock_name flops } $flops_by_clock {
      set length [expr { double([llength $flops]) / [dict get $chains_of $clock_name] }]
      if { $length > $longest_length } {
        set longest $clock_name
        set longest_length $length
      }
    }
    dict incr chains_of $longest
    incr used
  }
}
set used 0
dict for { clock_name flops } $flops_by_clock {
  set count [dict get $chains_of $clock_name]
  set needed [expr { int(ceil([llength $flops] / double($chain_limit))) }]
  if { $count < $needed } {
    utl::error FLW 952 "$clock_name has [llength $flops] scan flops: $needed chains needed for the length limit, $count given"
  }
  incr used $count
}
if { $used != $chain_count } {
  utl::error FLW 957 "$used chains planned for $chain_count scan ports"
}

# Each clock's flops in horizontal stripes of equal count; a chain runs east
# along the lower half of its stripe and back west along the upper half, so
# that both ends are near the scan ports on the west edge
set chains {}
set clock_rank 0
dict for { clock_name flops } $flops_by_clock {
  incr clock_rank
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [centre $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set count [dict get $chains_of $clock_name]
  set total [llength $placed]
  for { set stripe 0 } { $stripe < $count } { incr stripe } {
    set first [expr { $stripe * $total / $count }]
    set last [expr { ($stripe + 1) * $total / $count - 1 }]
    set members [lrange $placed $first $last]
    set half [expr { [llength $members] / 2 }]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
      lappend order [lindex $entry 0]
    }
    set end [expr { [llength $order] - 1 }]
    while { $end >= 0 && ![can_end_chain [lindex $order $end]] } {
      incr end -1
    }
    if { $end < 0 } {
      utl::error FLW 953 "no flop of $clock_name can end a chain"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
    set mean_y [expr { ([lindex $members 0 2] + [lindex $members end 2]) / 2 }]
    lappend chains [list $clock_rank $mean_y $clock_name $order]
  }
}

# Chain k on scan_in[k] and scan_out[k], numbered by clock in the SDC's
# order, then from south to north
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock length, then its flops from scan_in to scan_out; every SDFH stage inverts"
set index 0
foreach chain $chains {
  lassign $chain clock_rank mean_y clock_name order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 954 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # scan_out moves from its tie cell to the last flop's output net
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_file "chain $index $clock_name [llength $order]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  utl::info FLW 955 "chain $index: $clock_name, [llength $order] flops"
  incr index
}
close $chain_file

source [file join [file dirname [info script]] scan_enable.tcl]

# Scan chains re-ordered by clock tree leaf, once the tree stands

# The chains were stitched by location before the tree existed, so flops
# next to each other on a chain often hang on different leaf nets. Their
# clock paths then part above the leaves, the derate counts against the
# whole unshared part, and the short Q-to-SI path needs hold buffers. Each
# chain keeps its flops, its ends and its clock; only the order inside changes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_point { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc ::distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc ::net_driver_term { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::is_scan_repeater { inst } {
  regexp {^(BUF|HB|INV|CKINVDC)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc ::leaf_net { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 980 "scan flop [$inst getName] has no clock net"
  }
  return $net
}

proc ::leaf_crossings { chains } {
  set crossings 0
  foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 2] {
      if { $previous ne "" && [leaf_net $previous] ne [leaf_net $inst] } {
        incr crossings
      }
      set previous $inst
    }
  }
  return $crossings
}

# Next scan input, or the scan output port, that a net feeds
proc ::next_in_chain { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_scan_repeater $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        set found [next_in_chain $output]
        if { $found ne "" } {
          return $found
        }
      }
    }
  }
  return ""
}

# Chains as the database holds them. The list file gives each chain's clock
# and must name the same flops; its order is not trusted, since a second run
# of this stage finds the list already re-ordered.
set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set chain_file [open $chain_path]
set listed {}
set header {}
while { [gets $chain_file line] >= 0 } {
  if { [string match "#*" $line] } {
    lappend header $line
  } elseif { [regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock_name length] } {
    dict set listed $index [list $clock_name {}]
  } elseif { $line ne "" && [info exists index] } {
    dict set listed $index [list $clock_name [concat [lindex [dict get $listed $index] 1] [list $line]]]
  } else {
    utl::error FLW 983 "unparsed line in $chain_path: $line"
  }
}
close $chain_file

set chains {}
dict for { index entry } $listed {
  lassign $entry clock_name names
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    utl::error FLW 987 "scan_in\[$index\] is missing or drives nothing"
  }
  set order {}
  set next [next_in_chain [$scan_in getNet]]
  while { [lindex $next 0] eq "flop" && [llength $order] <= [llength $names] } {
    set inst [lindex $next 1]
    lappend order $inst
    set next [next_in_chain [[$inst findITerm QN] getNet]]
  }
  if { [lindex $next 0] ne "port" || [[lindex $next 1] getName] ne "scan_out\[$index\]" } {
    utl::error FLW 982 "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  }
  if { [lsort [lmap inst $order { $inst getName }]] ne [lsort $names] } {
    utl::error FLW 992 "chain $index in the design differs from $chain_path"
  }
  lappend chains [list $index $clock_name $order]
}

utl::info FLW 986 "[leaf_crossings $chains] links between leaf nets before re-ordering"

# Clock arrival of a chain flop at the fast corner, the midpoint of early and
# late, in ps
set ::arrival {}
proc ::arrival_of { inst } {
  set name [$inst getName]
  if { ![dict exists $::arrival $name] } {
    set times [clock_arrival_of [sta::find_pin $name/CLK] fast $::chain_clock($name)]
    if { [llength $times] != 2 } {
      utl::error FLW 993 "no clock arrival at scan flop $name"
    }
    dict set ::arrival $name [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
  }
  dict get $::arrival $name
}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set ::chain_clock([$inst getName]) [lindex $chain 1]
  }
}

# New order
# A scan input should be fed by a flop whose clock arrives no earlier than its
# own, so that the Q-to-SI path needs no hold buffer. Within a leaf the flops
# go from the latest clock to the earliest. The next leaf is the one nearest
# to the last flop, where each ps by which its latest clock comes after the
# last flop's clock counts as SCAN_ORDER_SKEW_COST um of distance. The first
# and last flops stay where the stitch put them, next to the scan ports and
# already held to its end rules (no synchronizer's first stage, no flop that
# drives a port), so the wiring at both ports is left as it is.
set skew_cost $::env(SCAN_ORDER_SKEW_COST)
set reordered {}
foreach chain $chains {
  lassign $chain index clock_name order
  set first [lindex $order 0]
  set last [lindex $order end]

  set members {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend members [[leaf_net $inst] getName] $inst
  }
  set leaves {}
  dict for { leaf flops } $members {
    set timed [lsort -real -decreasing -index 1 [lmap inst $flops { list $inst [arrival_of $inst] }]]
    set points [lmap inst $flops { scan_point $inst }]
    set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    lappend leaves [list [lmap entry $timed { lindex $entry 0 }] [lindex $timed 0 1] [list $x $y]]
  }

  set new_order [list $first]
  while { [llength $leaves] > 0 } {
    set here [scan_point [lindex $new_order end]]
    set here_arrival [arrival_of [lindex $new_order end]]
    set best_at 0
    set best_cost 1e18
    for { set i 0 } { $i < [llength $leaves] } { incr i } {
      lassign [lindex $leaves $i] flops latest centre
      set cost [expr { [distance $here $centre] / double($dbu) + $skew_cost * max(0.0, $latest - $here_arrival) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best_at $i
      }
    }
    lappend new_order {*}[lindex $leaves $best_at 0]
    set leaves [lreplace $leaves $best_at $best_at]
  }
  lappend new_order $last
  if { [llength $new_order] != [llength $order] } {
    utl::error FLW 989 "chain $index has [llength $new_order] flops after re-ordering, [llength $order] before"
  }
  lappend reordered [list $index $clock_name $new_order]
}

# Links whose scan input's clock comes later than the feeding flop's
proc ::late_links { chains } {
  set count 0
  foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 2] {
      if { $previous ne "" && [arrival_of $inst] > [arrival_of $previous] + 1.0 } {
        incr count
      }
      set previous $inst
    }
  }
  return $count
}
utl::info FLW 994 "[late_links $chains] links with a later capture clock (over 1 ps) before re-ordering, [late_links $reordered] after"

# Reconnect SI
# Repair after placement has put an inverter pair or a buffer between some
# flops and the next SI, to take the scan wire off a critical output. Each
# flop keeps that scan output net (the net its old successor's SI was on),
# and only SI pins move, so no functional net gets a scan load back.
foreach old $chains new $reordered {
  lassign $old index clock_name old_order
  lassign $new index clock_name new_order
  set scan_output {}
  set previous ""
  foreach inst $old_order {
    if { $previous ne "" } {
      dict set scan_output [$previous getName] [[$inst findITerm SI] getNet]
    }
    set previous $inst
  }

  foreach inst [lrange $old_order 1 end] {
    [$inst findITerm SI] disconnect
  }
  set previous [lindex $new_order 0]
  foreach inst [lrange $new_order 1 end] {
    [$inst findITerm SI] connect [dict get $scan_output [$previous getName]]
    set previous $inst
  }
}

utl::info FLW 991 "[leaf_crossings $reordered] links between leaf nets after re-ordering"

# Chain list in the stitch's format
set chain_file [open $chain_path w]
foreach line $header {
  puts $chain_file $line
}
foreach chain $reordered {
  lassign $chain index clock_name order
  puts $chain_file "chain $index $clock_name [llength $order]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
}
close $chain_file

estimate_parasitics -placement

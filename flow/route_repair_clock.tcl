# Clock leaf sinks across an SRAM, moved to a leaf on their own side

# A leaf whose sinks lie on both sides of an SRAM pair runs its wire across
# the pair and back. On one such leaf the far sinks reached 60.4 ps of clock
# slew at TT, over sign-off's 60 ps, and a larger leaf buffer made it worse,
# since the wire and not the driver sets it. Where a few sinks sit across a
# macro from their leaf buffer, they move to the nearest leaf of the same
# clock net on their side. This runs on the routed layout, ahead of the
# routed repair, so that the tree stays as built.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

# Only register clock pins move. A clock gate or buffer on a leaf was hung
# there by the tree builder for its own delay, and moved to another leaf it
# came up to 38 ps late.
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Leaf buffers by their parent net
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    dict lappend leaves [[$inst findITerm A] getNet] $inst
  }
}

set moved 0
set touched {}
dict for { parent buffers } $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach box $macros {
      set far {}
      foreach iterm [leaf_sinks $net] {
        lassign [[$iterm getInst] getLocation] x y
        if { $y < [$box yMin] || $y > [$box yMax] } {
          continue
        }
        if { ($buffer_x > [$box xMax] && $x < [$box xMin]) || ($buffer_x < [$box xMin] && $x > [$box xMax]) } {
          lappend far $iterm
        }
      }
      if { [llength $far] == 0 || [llength $far] > $::env(CLOCK_LEAF_MOVE) } {
        continue
      }

      # Nearest sibling leaf on the far side
      lassign [[[lindex $far 0] getInst] getLocation] far_x far_y
      set west_side [expr { $far_x < [$box xMin] }]
      set best ""
      set best_distance 1e12
      foreach sibling $buffers {
        lassign [$sibling getLocation] x y
        if { $sibling eq $buffer || ($west_side && $x >= [$box xMin]) || (!$west_side && $x <= [$box xMax]) } {
          continue
        }
        # A leaf that would grow past the tree's own cluster size gets none:
        # moves from several leaves onto one gave it 86 sinks and put its
        # registers 25 ps after the rest.
        set sinks [llength [leaf_sinks [[$sibling findITerm Y] getNet]]]
        if { $sinks + [llength $far] > $::env(CLOCK_LEAF_SINKS) } {
          continue
        }
        set distance [expr { abs($x - $far_x) + abs($y - $far_y) }]
        if { $distance < $best_distance } {
          set best $sibling
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        continue
      }
      set target [[$best findITerm Y] getNet]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
      foreach changed [list $net $target] {
        if { [lsearch -exact $touched $changed] < 0 } {
          lappend touched $changed
        }
      }
    }
  }
}
utl::info FLW 978 "$moved clock sinks across an SRAM moved to a leaf on their side, [llength $touched] leaf nets changed"

if { $moved > 0 } {
  # Route the changed leaves again, on the clock layers as in the global
  # route step
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Leaf buffers whose sinks lie on both sides of an SRAM

# Such a leaf runs its wire across the SRAM pair and back, and at the
# stock leaf size its far sinks reached 60.4 ps of clock slew at TT, over
# sign-off's 60 ps. These leaves take the next size up.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

set leaf_cell $::env(CLOCK_LEAF_CELL)
set wide_cell [[ord::get_db] findMaster $::env(CLOCK_LEAF_WIDE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $leaf_cell } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  set straddles 0
  foreach box $macros {
    set west 0
    set east 0
    foreach sink $sinks {
      lassign $sink x y
      if { $y < [$box yMin] || $y > [$box yMax] } {
        continue
      }
      if { $x < [$box xMin] } {
        incr west
      } elseif { $x > [$box xMax] } {
        incr east
      }
    }
    if { $west && $east } {
      set straddles 1
    }
  }
  if { $straddles } {
    $inst swapMaster $wide_cell
    incr resized
  }
}
utl::info FLW 978 "$resized clock leaf buffers across an SRAM resized to $::env(CLOCK_LEAF_WIDE_CELL)"

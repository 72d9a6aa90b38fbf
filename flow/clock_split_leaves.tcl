# Leaves across an SRAM, split once the tree stands

# The tree builder clusters sinks by distance and does not see the SRAMs, so
# some leaves hold registers on both sides of a macro, and the wire to the far
# ones runs across it. On the release 1.2 layout such registers reached 94 ps
# of clock slew at TT, and moving them to a neighbour leaf after routing
# overloaded that leaf. Here the registers across a macro from their leaf
# buffer get a leaf buffer of their own, a copy of theirs on the same parent
# net, at their centre; repair and legalization follow.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

proc ::centre_point { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set split 0
set moved 0
foreach leaf [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$leaf getName]] } {
    continue
  }
  set net [[$leaf findITerm Y] getNet]
  set parent [[$leaf findITerm A] getNet]
  lassign [centre_point $leaf] leaf_x leaf_y
  foreach box $macros {
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      lassign [centre_point $inst] x y
      if { $y < [$box yMin] || $y > [$box yMax] } {
        continue
      }
      if { ($leaf_x > [$box xMax] && $x < [$box xMin]) || ($leaf_x < [$box xMin] && $x > [$box xMax]) } {
        lappend far $iterm
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set name "[$leaf getName]_split_$split"
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [centre_point [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
    $copy setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $copy setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 979 "$moved registers across an SRAM from their leaf buffer moved to $split new leaf buffers"
global_connect

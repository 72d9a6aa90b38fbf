# Buffer tree for scan_en, built bottom up over clusters of nearby loads
# The buffers and their nets are dont_touch, since the timing-driven placer
# removes every buffer it may and would then buffer scan_en its own way.

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout 24
set branch_fanout 12

proc load_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halve along the longer side until each group is small enough
proc clusters { points limit } {
  if { [llength $points] <= $limit } {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $index $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [clusters [lrange $sorted $half end] $limit]]
}

# Start behind the port buffer, if the flow has put one there
set port_net [[$block findBTerm scan_en] getNet]
while { [llength [$port_net getITerms]] == 1 } {
  set inst [[lindex [$port_net getITerms] 0] getInst]
  if { ![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4
       || ![regexp {^BUF} [[$inst getMaster] getName]] } {
    break
  }
  set port_net [[$inst findITerm Y] getNet]
}
set points {}
foreach iterm [$port_net getITerms] {
  lappend points [load_point $iterm]
}
utl::info FLW 960 "scan_en drives [llength $points] pins"

set tree {}
set level 0
set limit $leaf_fanout
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
while { [llength $points] > $branch_fanout } {
  set next {}
  set index 0
  foreach group [clusters $points $limit] {
    set name "scan_en_l${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set x 0
    set y 0
    foreach point $group {
      lassign $point iterm px py
      $iterm disconnect
      $iterm connect $net
      incr x $px
      incr y $py
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [load_point [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 961 "scan_en level $level: $index buffers"
  set points $next
  set limit $branch_fanout
  set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect

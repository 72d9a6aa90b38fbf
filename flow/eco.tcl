# Metal-only ECO on the routed block: spare cells take the patch's connections,
# the touched nets are routed again on M2 to M6, and every other wire stays

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Patch table
set patch {}
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 3 } {
    utl::error FLW 990 "patch line not of the form 'cell pin net': $line"
  }
  lappend patch $line
}
close $stream

# Only spare cells may change function; the one other cell named is the pin
# that the patch takes over
foreach connection $patch {
  lassign $connection cell_name pin_name net_name
  set inst [$block findInst $cell_name]
  if { $inst eq "NULL" } {
    utl::error FLW 991 "patch names a missing cell $cell_name"
  }
  if { [$inst findITerm $pin_name] eq "NULL" } {
    utl::error FLW 992 "cell $cell_name has no pin $pin_name"
  }
}

# The incremental router follows every connection made from here on
global_route -start_incremental

# Spare cells and their tie nets are dont_touch, so each edit lifts that
# for the moment it takes
proc reconnect { inst iterm net } {
  set objects [list $inst]
  if { [$iterm getNet] ne "NULL" } {
    lappend objects [$iterm getNet]
  }
  if { $net ne "NULL" } {
    lappend objects $net
  }
  set held [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
}

set touched {}
set created {}
foreach connection $patch {
  lassign $connection cell_name pin_name net_name
  set inst [$block findInst $cell_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    if { [$old_net getName] eq $net_name } {
      continue
    }
    dict set touched [$old_net getName] 1
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  reconnect $inst $iterm $net
  dict set touched [$net getName] 1
}

# Wires of every touched net go, so that no old branch stays on a moved pin
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}
# M7 carries the chip's reserved bands and M1 only the ways into pins, so
# the touched nets stay on M2 to M6 and those masks keep their shapes
set_net_routing -layers M2-M6 [get_nets [dict keys $touched]]
puts "ECO: [llength $patch] connections, [dict size $touched] nets touched, [llength $created] nets created"

global_route -end_incremental -congestion_report_file $::env(ECO_RESULTS)/eco_congestion.rpt

detailed_route \
  -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1

# Touched nets and the spare cells used, for the run record and the picture
set stream [open $::env(ECO_RESULTS)/eco_objects.txt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $stream "net $net_name"
}
foreach cell_name [lsort -unique [lmap connection $patch { lindex $connection 0 }]] {
  puts $stream "cell $cell_name"
}
close $stream

write_db $::env(ECO_RESULTS)/6_1_fill.odb

# Abstract of the routed block, and the M7 reservation that it must leave free

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# Our own first line in place of the writer's, which names its build
set handle [open $::env(HANDOFF_RAW_LEF)]
set text [read $handle]
close $handle
regsub {^#[^\n]*\n} $text "" text
set handle [open $::env(HANDOFF_RAW_LEF) w]
puts $handle "# gtu abstract, written by make handoff"
puts -nonewline $handle $text
close $handle

# The final DEF drops the routing blockages, so the bands come from the database.
set bands [open $::env(HANDOFF_BANDS) w]
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ne "M7" } {
    continue
  }
  puts $bands [format "M7 %.4f %.4f %.4f %.4f" \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  incr count
}
close $bands
if { $count == 0 } {
  utl::error FLW 950 "no M7 routing blockage in $::env(HANDOFF_ODB)"
}
utl::info FLW 951 "$count reserved M7 bands written to $::env(HANDOFF_BANDS)"

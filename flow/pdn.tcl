# Power grid: M1/M2 rails, M5-M7 straps, M8/M9 mesh with the block's pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps sit between the reserved M7 bands, so find the bands first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" } {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if { [llength $bands] < 3 } {
  utl::error FLW 930 "the M7 reservation is missing"
}
lassign [lindex $bands 1] band_low band_high
set band_period [expr { [lindex $bands 2 0] - $band_low }]
set free_centre [expr { ($band_high + $band_low + $band_period) / 2 }]
set core_x [[$block getCoreArea] xMin]
set m7_width 0.288
set m7_spacing 0.512
set m7_pitch [expr { double($band_period) / $dbu }]
set m7_offset [expr { double(($free_centre - $core_x) % $band_period) / $dbu - $m7_width - $m7_spacing / 2 }]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
# The rails lie off the M4 tracks, so a plain M2 to M5 stack leaves an M4 pad
# between two tracks at every rail and blocks both. On the tracks each pad
# takes one, which keeps a strap column from pinching east-west M4 routing.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep pdngen's via arrays within the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across the M4 supply pins of each macro
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.3 -pitch 1.68 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

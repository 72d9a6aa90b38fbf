# After the tree: SRAM clocks, constraints again, repair at both corners

# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree stands.
set ::clock_tree_built 1
source $::env(TIMING_SDC)

source [file join [file dirname [info script]] cts_sram_clock.tcl]
set sram_delay_cells [hang_sram_clocks $::env(SRAM_CLOCK_OFFSET) $::env(SRAM_CLOCK_RADIUS)]

# scan_en tree
# Placement keeps the tree's buffers untouched, and its upper nets then break
# the slew limit. From here repair may size them and buffer the long wires.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_en_l* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if { [string match scan_en_l* [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# Port buffers
# Placement's repair leaves some inputs driving gates directly (an inverter,
# a reset flop), where sign-off wants a buffer at every switching port. Those
# get one here, and repair keeps port buffers from now on.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 || [$bterm getName] in $clock_ports } {
    continue
  }
  set gates 0
  foreach iterm $iterms {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $gates == 0 } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  incr added
}
utl::info FLW 977 "$added input ports buffered"

estimate_parasitics -placement
report_clock_figures $::env(REPORTS_DIR)/4_clock_tree_built.rpt

# Leaves across an SRAM
source [file join [file dirname [info script]] clock_split_leaves.tcl]

# Scan order by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

repair_design_helper
repair_timing_helper
detailed_placement

# Power recovery
# Setup slack beyond the margin goes to RVT and smaller cells, which leak a
# sixth as much.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
retune_sram_clocks $sram_delay_cells $::env(SRAM_CLOCK_OFFSET)
report_clock_figures $::env(REPORTS_DIR)/4_clock_tree.rpt
sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout}
report_design_area
sta::redirect_file_end

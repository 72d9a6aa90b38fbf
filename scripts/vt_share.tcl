# SLVT share of the standard cells in a layout

source [file join [file dirname [info script]] ownchecks_common.tcl]
read_layout $::env(DEF)

# Fill, decap and tap cells have no Vt that matters, so only logic cells count.
set limit_pct 28.0
set counts [dict create LVT 0 SLVT 0 RVT 0]
set logic_cells 0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  # Spare cells are all of the flops' Vt and would dilute the share, so they are left out.
  if { [string match spare_* [$inst getName]] } {
    incr spare_cells
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] } {
    error "no Vt in the name of [$master getName]"
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT} $flavor]
  incr logic_cells
}
if { $logic_cells == 0 } {
  error "no logic cells in the layout"
}

note "$spare_cells spare cells left out"
dict for { flavor count } $counts {
  note [format "%-5s %7d cells %6.2f%%" $flavor $count [expr { 100.0 * $count / $logic_cells }]]
}
set share [expr { 100.0 * [dict get $counts SLVT] / $logic_cells }]
verdict slvt_share [expr { $share <= $limit_pct }] \
  [format "%.1f%% of %d cells, limit %.0f%%" $share $logic_cells $limit_pct]
finish

# Replace every flop that has a scan twin by its SDFH cell

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net in the netlist"
}

# DFFHQNx<d> -> SDFHx<d> keeps the QN polarity. DFFHQx4 has Q only, so its
# twin drives the old Q net through an inverter.
set replaced 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [regexp {^DFF} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin {D CLK} {
    if { [dict get $nets $pin] != "NULL" } {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  if { [dict exists $nets QN] } {
    if { [dict get $nets QN] != "NULL" } {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } elseif { [dict get $nets Q] != "NULL" } {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_$vt]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
    [$scan_inst findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr replaced
}

utl::info FLW 903 "scan replacement: $replaced flops, $inverted of them with an output inverter"
foreach entry $kept {
  utl::info FLW 904 "left without scan: $entry"
}

# Test enable of the clock gates that synthesis made from register enables
# Synthesis ties their SE low, and the registers behind them would then get
# no clock while the chains shift. They open on scan_en, as the RTL's own
# gates do.
set opened 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == "NULL" || $net == $scan_enable } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if { ![string match TIELO* $driver] } {
    utl::error FLW 905 "clock gate [$inst getName] has SE on [$net getName], neither scan_en nor a tie to 0"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  dict set freed_ties [$net getName] $net
  incr opened
}
utl::info FLW 906 "$opened clock gates opened by scan_en"

# Tie cells that drive nothing now go
if { [info exists freed_ties] } {
  dict for { name net } $freed_ties {
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      utl::info FLW 907 "tie cell of $name removed"
    }
  }
}

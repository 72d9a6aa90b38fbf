# Floorplan and scan targets on a floorplan or placed DEF of gtu

set stage $::env(STAGE)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Checks over many objects collect their misses and report once
proc expect { ok name miss } {
  if { ![dict exists $::items $name] } {
    dict set ::items $name {}
  }
  if { !$ok } {
    dict lappend ::items $name $miss
  }
}
proc report_items { detail } {
  dict for { name misses } $::items {
    result [expr { [llength $misses] == 0 }] $name \
      "[llength $misses] misses[expr { [llength $misses] ? ": [lrange $misses 0 3]" : "" }], $detail"
  }
  set ::items {}
}
set items {}

proc config_value { name } {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if { ![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value] } {
    return ""
  }
  return [string trim $value]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Outline
set aspect [expr { double([$die dx]) / [$die dy] }]
result [expr { abs($aspect - 2.0) < 0.01 }] outline \
  [format "die %.2f x %.2f um, width over height %.3f (2:1, north and south long)" \
    [um [$die dx]] [um [$die dy]] $aspect]

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set target [config_value CORE_UTILIZATION]
if { $stage eq "floorplan" } {
  result [expr { abs($utilization - $target) <= 1.0 }] utilization \
    [format "%.2f%% at the floorplan, target %s%% within 1 point" $utilization $target]
} else {
  result [expr { $utilization <= $target + 12.0 }] utilization \
    [format "%.2f%% after placement, started at %s%%, at most 12 points added" $utilization $target]
}

# Routing layers
set min_layer [config_value MIN_ROUTING_LAYER]
set max_layer [config_value MAX_ROUTING_LAYER]
result [expr { $min_layer in {M1 M2} && $max_layer eq "M7" }] routing_layers \
  "signals on $min_layer to $max_layer, M1 to M7 allowed"

# M7 reservation: routing blockages over a third of the die, no supply on them
set m7 [$tech findLayer M7]
set reserved 0
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    set reserved [expr { $reserved + double([$box dx]) * [$box dy] }]
    lappend bands $box
  }
}
set reserved_share [expr { $reserved / (double([$die dx]) * [$die dy]) }]
result [expr { abs($reserved_share - 1.0 / 3) < 0.02 }] m7_reservation \
  [format "%d M7 blockages over %.1f%% of the die" [llength $bands] [expr { 100 * $reserved_share }]]
set crossings 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $m7 } {
        continue
      }
      foreach band $bands {
        if { [$wire xMax] > [$band xMin] && [$wire xMin] < [$band xMax] } {
          incr crossings
        }
      }
    }
  }
}
result [expr { $crossings == 0 }] m7_reservation_free "$crossings supply wires on reserved M7"

# Macros: 16 in two rows of eight, facing pairs MY | channel | R0, halos
set halo_min [expr { round([lindex [config_value MACRO_PLACE_HALO] 0] * $dbu) }]
set channel_min [expr { round(14.0 * $dbu) + 2 * $halo_min }]
result [expr { [llength $macros] == 16 }] macro_count "[llength $macros] SRAMs"
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
result [expr { [dict size $rows] == 2 }] macro_rows "[dict size $rows] rows of SRAMs"
set row_x {}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } [dict get $rows $y]]
  set positions {}
  for { set i 0 } { $i < [llength $row] } { incr i } {
    set inst [lindex $row $i]
    set box [$inst getBBox]
    lappend positions [$box xMin]
    set expected [expr { $i % 2 == 0 ? "MY" : "R0" }]
    set name [$inst getName]
    expect [expr { [$inst getOrient] eq $expected }] macro_orientation "$name [$inst getOrient]"
    if { $i > 0 } {
      set gap [expr { [$box xMin] - [[[lindex $row [expr { $i - 1 }]] getBBox] xMax] }]
      if { $i % 2 == 1 } {
        expect [expr { $gap >= $channel_min }] macro_channel [format "%s %.2f um" $name [um $gap]]
      } else {
        expect [expr { $gap == 0 || $gap >= $channel_min }] macro_backs [format "%s %.2f um" $name [um $gap]]
      }
    }
    set halo [$inst getHalo]
    expect [expr { $halo != "NULL" && [$halo xMin] >= $halo_min && [$halo yMin] >= $halo_min
                   && [$halo xMax] >= $halo_min && [$halo yMax] >= $halo_min }] macro_halo $name
    expect [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                   && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }] macro_inside $name
    expect [expr { [$box yMin] % round(0.048 * $dbu) == 0 }] macro_on_track $name
    foreach other $macros {
      set o [$other getBBox]
      expect [expr { $other == $inst || [$o xMax] <= [$box xMin] || [$o xMin] >= [$box xMax]
                     || [$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax] }] macro_overlap $name
    }
    foreach term [$inst getITerms] {
      if { [[$term getMTerm] getSigType] in {POWER GROUND} } {
        expect [expr { [$term getNet] != "NULL" }] macro_supply "$name [[$term getMTerm] getName]"
      }
    }
  }
  lappend row_x $positions
}
report_items [format "pairs MY and R0 facing across channels of at least %.1f um, halos of %.1f um, on the M4 pin tracks" \
  [um $channel_min] [um $halo_min]]
result [expr { [lindex $row_x 0] eq [lindex $row_x 1] }] macro_rows_mirrored \
  "both rows at the same x positions"
set field_centre 0
foreach inst $macros {
  set field_centre [expr { $field_centre + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / 16 }]
}
result [expr { $field_centre > ([$die xMin] + [$die xMax]) / 2.0 }] macro_field_east \
  [format "SRAM field centred at x %.1f um of %.1f" [um $field_centre] [um [$die dx]]]

# Keep-outs: no row and no cell inside a macro's halo
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    continue
  }
  set x0 [expr { [$box xMin] - [$halo xMin] }]
  set y0 [expr { [$box yMin] - [$halo yMin] }]
  set x1 [expr { [$box xMax] + [$halo xMax] }]
  set y1 [expr { [$box yMax] + [$halo yMax] }]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1 } {
      incr intrusions
    }
  }
}
result [expr { $intrusions == 0 }] macro_keepout "$intrusions rows inside a macro's halo"

# Rows beside the macros: none shorter than 14 um, so that each gets taps
set short 0
foreach row [$block getRows] {
  if { [um [[$row getBBox] dx]] < 14.0 } {
    incr short
  }
}
result [expr { $short == 0 }] short_rows "$short rows under 14 um"

if { $stage eq "floorplan" } {
  puts "[expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]: $failures failures"
  exit [expr { $failures > 0 }]
}

# Pin sides and layers
proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_side { box } {
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box xMin] <= [$die xMin] } { return west }
  return inside
}
set pin_groups {
  {{^link[0-7]_} north M5}
  {{^link([89]|1[0-5])_} south M5}
  {{^(trig|ahb)_} east M4}
  {{^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)} west M4}
}
set misplaced {}
set link_span {}
set west_limit [expr { [$die xMin] + 2.0 / 3.0 * [$die dx] + 1 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    expect [expr { [llength $layers] > 0 && [lsort -unique $layers] eq "M9" }] supply_pins "$name on [lsort -unique $layers]"
    continue
  }
  set box [pin_box $bterm]
  if { $box eq "" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set matched 0
  foreach group $pin_groups {
    lassign $group pattern side layer
    if { ![regexp $pattern $name] } {
      continue
    }
    set matched 1
    if { [pin_side $box] ne $side || [[$box getTechLayer] getName] ne $layer } {
      lappend misplaced "$name on [pin_side $box] [[$box getTechLayer] getName]"
    }
    if { [regexp {^link(\d+)_} $name -> link] } {
      if { [$box xMax] > $west_limit } {
        lappend misplaced "$name east of the western two thirds"
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set key [expr { $link % 8 }]
      if { [dict exists $link_span $key] } {
        lassign [dict get $link_span $key] low high
        dict set link_span $key [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
      } else {
        dict set link_span $key [list $x $x]
      }
    }
  }
  if { !$matched } {
    lappend misplaced "$name in no group"
  }
}
report_items "block supply pins on M9 only"
result [expr { [llength $misplaced] == 0 }] pin_sides \
  "[llength $misplaced] pins off their side or layer [lrange $misplaced 0 5]"
set order_ok 1
for { set link 1 } { $link < 8 } { incr link } {
  if { [lindex [dict get $link_span $link] 0] <= [lindex [dict get $link_span [expr { $link - 1 }]] 1] } {
    set order_ok 0
  }
}
result $order_ok link_order "links 0-7 west to east, 8-15 below them"

# Scan chains traced from scan_in[k] to scan_out[k] through buffers
read_sdc $::env(SDC)

set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict set clock_of [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
  }
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB|CKINVDC)} $master]
}
# Next scan input, or the scan output port, fed by this net
proc next_in_chain { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_repeater $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set found [next_in_chain [$out getNet]]
          if { $found ne "" } {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Each scan port pair belongs to the clock that the SDCs give it
set chain_limit 1000
set port_clock {}
foreach { clock_name count } [config_value SCAN_CHAINS_BY_CLOCK] {
  for { set i 0 } { $i < $count } { incr i } {
    lappend port_clock $clock_name
  }
}
set chained {}
set chain_count 0
set chain_target [config_value SCAN_CHAIN_COUNT]
for { set index 0 } { $index < $chain_target } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    result 0 scan_chain_$index "scan_in\[$index\] drives nothing"
    continue
  }
  set next [next_in_chain [$scan_in getNet]]
  set length 0
  set clocks {}
  set last ""
  while { [lindex $next 0] eq "flop" } {
    set inst [lindex $next 1]
    if { [dict exists $chained [$inst getName]] } {
      result 0 scan_chain_$index "[$inst getName] is in two chains or a loop"
      break
    }
    dict set chained [$inst getName] $index
    incr length
    set clock "none"
    set plain_name [string map {\\ {}} [$inst getName]]
    if { [dict exists $clock_of $plain_name] } {
      set clock [dict get $clock_of $plain_name]
    }
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    set next [expr { $net == "NULL" ? "" : [next_in_chain $net] }]
  }
  set ends_ok [expr { [lindex $next 0] eq "port" && [[lindex $next 1] getName] eq "scan_out\[$index\]" }]
  set sync_end [expr { $last ne "" && [regexp {(^|[./])first_stage} [string map {\\ {}} [$last getName]]] }]
  result [expr { $ends_ok && $length > 0 && $length <= $chain_limit && [llength $clocks] == 1
                 && [lindex $clocks 0] eq [lindex $port_clock $index] && !$sync_end }] scan_chain_$index \
    "$length flops on $clocks (ports of [lindex $port_clock $index]), ends at [expr { $ends_ok ? "scan_out\[$index\]" : "no scan_out" }][expr { $sync_end ? ", on a synchronizer's first stage" : "" }]"
  if { $ends_ok } {
    incr chain_count
  }
}
result [expr { $chain_count == $chain_target }] scan_chain_count "$chain_count complete chains of $chain_target"

# Every scan flop on a chain; only asynchronously cleared flops left out.
# Spare flops (spare_*) stay off the chains, with SI tied, until an ECO uses them.
set unchained 0
set spare_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst findITerm SI] != "NULL" && [string match spare_* [$inst getName]] } {
    incr spare_flops
  } elseif { [$inst findITerm SI] != "NULL" && ![dict exists $chained [$inst getName]] } {
    incr unchained
  }
  if { [regexp {^DFF} $master] && [$inst findITerm SETN] == "NULL" && [$inst findITerm RESETN] == "NULL" } {
    lappend plain [$inst getName]
  }
}
result [expr { $unchained == 0 }] scan_coverage "$unchained scan flops on no chain, $spare_flops spare flops left off"
result [expr { [llength $plain] == 0 }] scan_replaced "[llength $plain] flops without scan and without an asynchronous clear"

# Chain list file agrees with the layout
set listed {}
set file [open $::env(SCAN_CHAINS)]
set chain -1
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+)} $line -> chain] || [string match "#*" $line] } {
    continue
  }
  dict set listed $line $chain
}
close $file
set disagree 0
dict for { name index } $chained {
  if { ![dict exists $listed $name] || [dict get $listed $name] != $index } {
    incr disagree
  }
}
result [expr { $disagree == 0 && [dict size $listed] == [dict size $chained] }] scan_chain_file \
  "$disagree flops differ from the chain list ([dict size $listed] listed, [dict size $chained] traced)"

# scan_en reaches the flops through a buffer tree
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
set enable_pins 0
set direct 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if { $se == "NULL" || [$se getNet] == "NULL" } {
    continue
  }
  incr enable_pins
  if { [[$se getNet] getBTerms] ne "" } {
    incr direct
  }
}
result [expr { $port_loads <= 16 && $direct == 0 }] scan_enable_tree \
  "scan_en port drives $port_loads pins, $direct of $enable_pins enable pins straight from the port"

# Every cell's supply pins on VDD and VSS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$term getNet] == "NULL"
         || [[$term getNet] getName] ne [expr { $type eq "POWER" ? "VDD" : "VSS" }]) } {
      incr open_supplies
    }
  }
}
result [expr { $open_supplies == 0 }] supply_connections "$open_supplies supply pins off VDD or VSS"

puts "[expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]: $failures failures"
exit [expr { $failures > 0 }]

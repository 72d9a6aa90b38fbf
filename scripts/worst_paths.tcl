# Worst setup path of each path class on the placed block, one line a path point, for the paths picture

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow slack_classes.tcl]

# Libraries and corners as the flow loads them
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The viewer can't read the router's database, so the picture takes this copy.
write_def $::env(PATHS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance, or of a port's pin shapes, in um
proc point_location { pin } {
  if { [get_property $pin is_port] } {
    set object [$::block findBTerm [get_full_name $pin]]
  } else {
    set object [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  }
  if { $object == "NULL" } {
    error "[get_full_name $pin] not in $::env(PATHS_ODB)"
  }
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# Each class keeps its worst path as {slack {instance pin x y} ...}. The paths come worst first, so a class
# seldom takes a second one.
set worst [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if { $slack eq "" || $slack eq "INF" } {
    continue
  }
  incr endpoints
  set class [slack_class [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
  if { [dict exists $worst $class] && $slack >= [lindex [dict get $worst $class] 0] } {
    continue
  }
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      set instance [get_full_name $pin]
      set pin_name port
    } else {
      set instance [get_full_name [get_cells -of_objects $pin]]
      set pin_name [get_property $pin lib_pin_name]
    }
    lappend points [list $instance $pin_name {*}[point_location $pin]]
  }
  dict set worst $class [list $slack $points]
}
puts "worst paths: $endpoints timed endpoints in [dict size $worst] classes"
if { $endpoints == 0 } {
  utl::error FLW 995 "no timed setup path on $::env(PATHS_ODB) with $::env(PATHS_SDC)"
}

# The named classes, then the four worst of the rest
set named {"link inputs" "link outputs" "trigger word" "AHB ports" "ingress into sorter" "sorter stages"
  "SRAM read into sequencer" "sequencer state loop"}
set chosen {}
foreach class $named {
  if { [dict exists $worst $class] } {
    lappend chosen $class
  } else {
    puts "worst paths: no timed path in class $class"
  }
}
set others {}
dict for {class entry} $worst {
  if { $class ni $named } {
    lappend others [list $class [lindex $entry 0]]
  }
}
foreach entry [lrange [lsort -real -index 1 $others] 0 3] {
  lappend chosen [lindex $entry 0]
}

set lines 0
foreach class $chosen {
  lassign [dict get $worst $class] slack points
  puts [format "worst paths: %-40s %8.1f ps %3d points" $class $slack [llength $points]]
  incr lines [llength $points]
}
if { $lines == 0 } {
  utl::error FLW 996 "no path points for $::env(PATHS_REPORT)"
}

set out [open $::env(PATHS_REPORT) w]
puts $out "# setup at placement, core_clk [get_property [get_clocks core_clk] period] ps"
puts $out "# class\tslack_ps\tinstance\tpin\tx_um\ty_um"
foreach class $chosen {
  lassign [dict get $worst $class] slack points
  foreach point $points {
    lassign $point instance pin_name x y
    puts $out [format "%s\t%.1f\t%s\t%s\t%.3f\t%.3f" $class $slack $instance $pin_name $x $y]
  }
}
close $out
puts "worst paths: $lines points of [llength $chosen] paths in $::env(PATHS_REPORT)"

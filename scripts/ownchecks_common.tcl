# Shared by the project's own layout checks: the kit's LEFs, a DEF, and verdict lines

set platform $::env(FLOW_HOME)/platforms/asap7
set report_file [open $::env(REPORT) w]
set misses 0

proc note { text } {
  puts $::report_file $text
  puts $text
}

# One line a figure: PASS or MISS, a key without a colon, and the figure with its limit
# A check run at another grade's period names its keys with that grade.
proc verdict { key met text } {
  if { [info exists ::env(OWN_KEY_SUFFIX)] } {
    append key $::env(OWN_KEY_SUFFIX)
  }
  if { [string first : $key] >= 0 } {
    error "verdict key $key holds a colon"
  }
  if { $met } {
    note "PASS $key $text"
  } else {
    note "MISS $key $text"
    incr ::misses
  }
}

proc finish {} {
  close $::report_file
  exit [expr { $::misses ? 1 : 0 }]
}

proc read_layout { def } {
  if { ![file exists $def] } {
    error "no layout at $def"
  }
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeregfile_128x64.lef
  read_def $def
  note "layout $def"
}

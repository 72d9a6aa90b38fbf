# Layout for the pictures: the platform's LEFs and the DEF named by DEF, and the sizing of their text

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# The viewer draws a label's size in points at 96 dpi, so one em is 4/3 of it in pixels.
proc text_em { size } {
  return [expr { $size * 4 / 3.0 }]
}

# Width in pixels of a label, from the advance widths of the sans font rounded up, so a little wide
proc text_width { text size } {
  set ems 0.0
  foreach char [split $text ""] {
    if { [string first $char { ijl.,:;|/'}] >= 0 } {
      set ems [expr { $ems + 0.34 }]
    } elseif { [string first $char {ftr[]()I!-}] >= 0 } {
      set ems [expr { $ems + 0.42 }]
    } elseif { [string first $char {mwMW%@&=+#<>~}] >= 0 } {
      set ems [expr { $ems + 1.0 }]
    } elseif { [string is upper $char] } {
      set ems [expr { $ems + 0.8 }]
    } else {
      set ems [expr { $ems + 0.64 }]
    }
  }
  return [expr { $ems * [text_em $size] }]
}

# Legend entries {color text ...} in rows under top, from left and wrapped before right, with positions in
# microns at scale pixels per micron. Returns the bottom of the legend.
proc add_legend { entries left right top scale size } {
  set em [expr { [text_em $size] / $scale }]
  set x $left
  set y [expr { $top - 0.9 * $em }]
  foreach {color text} $entries {
    set width [expr { [text_width $text $size] / $scale }]
    if { $x > $left && $x + $width > $right } {
      set x $left
      set y [expr { $y - 1.6 * $em }]
    }
    add_label -position [list $x $y] -anchor "left center" -color $color -size $size $text
    set x [expr { $x + $width + 1.5 * $em }]
  }
  return [expr { $y - 0.7 * $em }]
}

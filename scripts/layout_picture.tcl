# Picture of a layout from its DEF

source [file join [file dirname [info script]] picture_read.tcl]

# Cells, SRAMs, pins and the wires, without the power grid
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)

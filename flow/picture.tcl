# Picture of the placed level, without the supply grid so that the cells show

set layout_only 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_def [file join $build_dir 3_place.def]
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $report_dir 3_place.png]

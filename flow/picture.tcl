# Pictures of the placed level, without the supply grid so that the cells show

set layout_only 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_def [file join $build_dir 3_place.def]

# At 0.05 um a pixel a row of cells is five pixels high. The viewer draws at most 7,200
# pixels a side, margins included, so a level wider than 325 um gets a coarser scale.
# The small copy, 800 pixels wide, is the one for the README.
set die [[ord::get_db_block] getDieArea]
set die_size [expr {double(max([$die dx], [$die dy])) / [[ord::get_db_block] getDefUnits]}]
set resolution [expr {max(0.05, $die_size / 6500.0)}]
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution $resolution {*}$hidden [file join $report_dir 3_place.png]
save_image -width 800 {*}$hidden [file join $report_dir 3_place_small.png]

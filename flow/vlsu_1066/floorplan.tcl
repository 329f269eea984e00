# Top outline, as in the 933 MHz grade

source [file join $flow_dir vlsu floorplan.tcl]

# The grade drops into the 933 MHz grade's slot.
set slot {500.688 211.140}
foreach size [list $die_width $die_height] expected $slot {
  if {abs($size - $expected) > 0.0005} {
    error [format "outline %.3f x %.3f um differs from the slot, %.3f x %.3f um" $die_width $die_height {*}$slot]
  }
}

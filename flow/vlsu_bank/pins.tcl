# Pin placement
#
# Every signal pin sits on the south edge on M5. A mirrored copy in the top's north row
# then faces north. Each request lane gets its own stretch, lanes 0 and 1 west of the middle
# and 2 and 3 east of it, so that a lane's slot logic lies over its pins. The shared
# controls, test pins, clock and all outputs take the middle, near the macro read mux.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bits {name first last} {
  set result {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

proc lane_pins {lane} {
  concat \
    [bits ld_valid $lane $lane] \
    [bits ld_index [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
    [bits st_valid $lane $lane] \
    [bits st_index [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
    [bits st_be [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bits st_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}

# Ports of the bank, by name and direction
set ports {}
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
  dict set directions [$bterm getName] [$bterm getIoType]
}

set lanes {}
foreach lane {0 1 2 3} {
  lappend lanes [lane_pins $lane]
}
set lane_set [concat {*}$lanes]

# Shared inputs west of clk, outputs east of it
set shared_inputs {}
set shared_outputs {}
foreach port [lsort -dictionary $ports] {
  if {$port in $lane_set || $port eq "clk"} {
    continue
  }
  if {[dict get $directions $port] eq "OUTPUT"} {
    lappend shared_outputs $port
  } else {
    lappend shared_inputs $port
  }
}
set order [concat \
  [lindex $lanes 0] [lindex $lanes 1] \
  $shared_inputs clk $shared_outputs \
  [lindex $lanes 2] [lindex $lanes 3]]

foreach port $order {
  if {$port ni $ports} {
    error "bank port $port is missing from the netlist"
  }
}
if {[llength $order] != [llength $ports]} {
  error "pin order covers [llength $order] of [llength $ports] ports"
}

# Even spread over the core's width, on whole M5 tracks
set track [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set span [expr {[$core xMax] - [$core xMin] - 2 * $track}]
set pitch [expr {($span / ([llength $order] - 1) / $track) * $track}]
if {$pitch < 2 * $track} {
  error "[llength $order] pins do not fit on the south edge at two tracks apart"
}
set first [expr {[$core xMin] + $track + ($span - $pitch * ([llength $order] - 1)) / 2}]
set first [expr {(($first - $track_offset) / $track) * $track + $track_offset}]
set pin_length 0.5

set x $first
foreach port $order {
  place_pin -pin_name $port -layer $pin_layer \
    -location [list [expr {double($x) / $dbu}] [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr x $pitch
}

puts [format "%d pins on the south edge, %.3f um apart (%d M5 tracks)" \
  [llength $order] [expr {double($pitch) / $dbu}] [expr {$pitch / $track}]]

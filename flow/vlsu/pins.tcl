# Pin placement
#
# Requests, the register port, scan and the TAP enter on the west edge, where the input
# registers are, with clk at the middle of that edge. Loads sit south of clk and stores
# north of it; the slow test pins take the southern end, but scan_en, test_mode and rst_n,
# which reach every register, stand next to clk. Load responses and completions leave on
# the east edge. Pins alternate between M4 and M6, each on its own tracks.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

# Ports of the groups, in order along the edge from south to north
proc group_ports {patterns} {
  global ports taken
  set result {}
  foreach pattern $patterns {
    foreach port $::ports {
      if {[string match $pattern $port] && ![info exists taken($port)]} {
        lappend result $port
        set taken($port) 1
      }
    }
  }
  return $result
}

set west_south [group_ports {tck trst_n tms tdi tdo scan_in* scan_out*
  csr_req csr_we csr_addr* csr_wdata* csr_ack csr_rdata*
  ld_req_valid ld_req_ready ld_req_seq* ld_req_beat* ld_req_last ld_req_mode* ld_req_eew*
  ld_req_vd* ld_req_be* ld_req_base* ld_req_offset* test_mode scan_en}]
set west_middle [group_ports {clk}]
set west_north [group_ports {rst_n req_flush
  st_req_valid st_req_ready st_req_seq* st_req_beat* st_req_last st_req_mode* st_req_eew*
  st_req_be* st_req_base* st_req_offset* st_req_data*}]
set east_all [group_ports {cpl_* ld_rsp_valid ld_rsp_seq* ld_rsp_beat* ld_rsp_vd* ld_rsp_be*
  ld_rsp_data*}]

set left_over {}
foreach port $ports {
  if {![info exists taken($port)]} {
    lappend left_over $port
  }
}
if {[llength $left_over] > 0} {
  error "ports without a place on an edge: [lrange $left_over 0 9]"
}

# Every port must lie on the edge that the settings give it.
proc matches {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}
foreach port [concat $west_south $west_middle $west_north] {
  if {![matches $port $west_ports]} {
    error "$port is placed west but is not a west port"
  }
}
foreach port $east_all {
  if {![matches $port $east_ports]} {
    error "$port is placed east but is not an east port"
  }
}

# Tracks of the pin layers
set tech [[ord::get_db] getTech]
set layer_tracks [dict create]
foreach layer_name $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set origins [$grid getGridPatternY 0]
  dict set layer_tracks $layer_name [list [lindex $origins 0] [lindex $origins 2] \
    [expr {round([[$tech findLayer $layer_name] getWidth])}]]
}

# Places ports evenly between two heights (database units) on the west or east edge,
# alternating between the pin layers, each pin on the nearest track of its layer
set pin_length [expr {round(0.5 * $dbu)}]
proc place_edge {names side low high} {
  global block dbu die pin_layers layer_tracks pin_length
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? double($high - $low) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 0.2 * $dbu} {
    error "$count pins do not fit between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
  }
  if {$side eq "west"} {
    set x [expr {[$die xMin] + $pin_length / 2}]
  } else {
    set x [expr {[$die xMax] - $pin_length / 2}]
  }
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    lassign [dict get $layer_tracks $layer] origin pitch width
    set y [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2.0}]
    set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($width) / $dbu}]]
    incr index
  }
}

# West edge: clk at the middle, each half spread over its own stretch
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set clear [expr {round(1.0 * $dbu)}]
place_edge $west_middle west $middle $middle
place_edge $west_south west [expr {[$core yMin]}] [expr {$middle - $clear}]
place_edge $west_north west [expr {$middle + $clear}] [expr {[$core yMax]}]

# East edge
place_edge $east_all east [expr {[$core yMin]}] [expr {[$core yMax]}]

puts [format "Pins: %d west (%d south of clk, %d north), %d east" \
  [expr {[llength $west_south] + [llength $west_middle] + [llength $west_north]}] \
  [llength $west_south] [llength $west_north] [llength $east_all]]

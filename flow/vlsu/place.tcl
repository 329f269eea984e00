# Top level placement settings

# Completion port registers
# These have half a period to their ports on the east edge, but wire length alone left them
# in the west region beside the completion logic. A region holds them beside the ports, so
# that the 480 um crossing falls in the whole cycle ahead of them. It spans the east region,
# from the banks' east edge to the die's, over the height of the completion pins and one
# row more at each end.
set port_register_pattern {u_core.u_complete.cpl_*}
set port_pattern {cpl_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set bank_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
  }
}
set pin_low [$die yMax]
set pin_high [$die yMin]
foreach bterm [$block getBTerms] {
  if {[string match $port_pattern [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set pin_low [expr {min($pin_low, [[$bpin getBBox] yMin])}]
      set pin_high [expr {max($pin_high, [[$bpin getBBox] yMax])}]
    }
  }
}
if {$pin_low > $pin_high} {
  error "no port matches $port_pattern"
}
set region_box [list $bank_east [expr {max([$die yMin], $pin_low - $row_height)}] \
  [$die xMax] [expr {min([$die yMax], $pin_high + $row_height)}]]

set region [odb::dbRegion_create $block completion_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$region_box
puts [format "Completion port region %.3f %.3f %.3f %.3f um" {*}[lmap value $region_box {expr {double($value) / $dbu}}]]
set group [odb::dbGroup_create $region completion_ports]
set port_registers 0
foreach inst [$block getInsts] {
  if {[string match $port_register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr port_registers
  }
}
puts "Completion port registers held at the east edge: $port_registers"

# Partition scan nets
# The chain stitching finds a partition's scan port through buffers alone, while repairs on
# long estimated wires may lay inverter pairs, so these nets stay as they are until the
# chains are stitched.
set held_scan_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend held_scan_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $held_scan_nets]

# Port buffers
# The west inputs drive 290 um to the input buffers' ready logic, so their buffers are
# sized by the first repairs before they are fixed in place.
set size_port_buffers 1

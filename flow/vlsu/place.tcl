# Top level placement settings

# Completion port registers
# These have half a period to their ports on the east edge, but wire length alone left them
# in the west region beside the completion logic. A region holds them beside the ports, so
# that the 480 um crossing falls in the whole cycle ahead of them.
set port_register_pattern {u_core.u_complete.cpl_*}
set port_register_box {470.880 0.000 500.688 45.000}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block completion_ports]
$region setRegionType INCLUSIVE
lassign $port_register_box x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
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

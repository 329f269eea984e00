# Scan flop swap
#
# Each plain flop becomes the scan flop of the same drive and flavour. The kit's scan
# flops have QN only, like the plain ones synthesis maps to, so D and QN keep their nets
# and the function stays the same. The scan data and enable pins stay open until the
# chains are stitched after the first placement. The database swaps masters only when
# their pins match, so each flop is rebuilt under its own name. The new flop takes over
# the old one's place, placement group and dont_touch, which the rebuild would drop.

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_exclude]} {
  set scan_exclude {}
}

set scan_twin [dict create \
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 \
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3]
set swapped [dict create]
set excluded {}
set unscannable {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match DFF* $base] || [string match SDF* $base]} {
    set skip 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend excluded $name
      continue
    }
  }
  if {![dict exists $scan_twin $base]} {
    if {[string match DFF* $base]} {
      lappend unscannable "$name $master_name"
    }
    continue
  }

  set twin [$db findMaster "[dict get $scan_twin $base]_ASAP7_75t_$flavour"]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan_swap"]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  $scan_inst rename $name
  dict incr swapped "$master_name [$twin getName]"
}

# Swap report
set report [open [file join $report_dir scan_swap.rpt] w]
puts $report "from                  to                    count"
set total 0
dict for {pair count} $swapped {
  puts $report [format "%-21s %-21s %5d" {*}$pair $count]
  incr total $count
}
puts $report "swapped $total"
puts $report "excluded [llength $excluded]"
foreach name $excluded {
  puts $report "  excluded $name"
}
puts $report "unscannable [llength $unscannable]"
foreach entry $unscannable {
  puts $report "  unscannable $entry"
}
close $report
puts "Scan swap: $total flops, [llength $excluded] excluded, [llength $unscannable] without a scan twin"

# A flop without a scan twin would leave a hole in the chains.
if {[llength $unscannable] > 0} {
  error "flops without a scan twin: [lrange $unscannable 0 4]"
}

# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a cell whose outputs drive nothing any more, and then its own drivers in turn
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver [lsort -unique $drivers] {
    remove_if_unloaded $driver
  }
}

# Bands of about 5 um across a group of flops, in the order of travel
proc scan_bands {group eastward band_width} {
  set xs [lmap flop $group {lindex $flop 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set bands [dict create]
  foreach flop $group {
    if {$eastward} {
      dict lappend bands [expr {([lindex $flop 1] - $west) / $band_width}] $flop
    } else {
      dict lappend bands [expr {($east - [lindex $flop 1]) / $band_width}] $flop
    }
  }
  return [lmap band [lsort -integer [dict keys $bands]] {dict get $bands $band}]
}

# Flops band by band, alternately up and down
proc scan_thread {bands upward} {
  set order {}
  foreach band $bands {
    if {$upward} {
      lappend order {*}[lsort -integer -increasing -index 2 $band]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $band]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Port behind a partition input, or ahead of its output, through repair buffers
proc port_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc port_ahead {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1 || ![string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set iterm [[[lindex $loads 0] getInst] findITerm Y]
    set net [$iterm getNet]
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre [$inst getBBox]]]
  }
}
set flop_count [llength $flops]
set edges [lsort -unique [lmap flop $flops {string range [[[lindex $flop 0] getMaster] getName] 0 3}]]
if {[llength $edges] > 1} {
  error "scan flops of both clock edges ($edges): chains would need them ordered by edge"
}
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

# Partition segments
# A hardened partition brings chains of its own, from its pin scan_in[k] to scan_out[k].
# The netlist wires each to one chain's ports, and the chain keeps that segment.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set segments [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      continue
    }
    if {![regexp {^scan_in\[(\d+)\]$} [port_behind $iterm] -> chain]} {
      error "[$inst getName] scan_in\[$index\] is not fed by a scan_in port"
    }
    dict set segments $chain [list $inst $index {*}[centre [$iterm getBBox]]]
  }
}
if {[dict size $segments] > 0 && [dict size $segments] != $scan_chains} {
  error "[dict size $segments] partition segments for $scan_chains chains"
}

# Segment lengths from each partition's own chain report
set segment_lengths [dict create]
foreach master [lsort -unique [lmap {chain segment} $segments {[[lindex $segment 0] getMaster] getName}]] {
  set chain_report [file join [file dirname $build_dir] $master reports scan_chains.rpt]
  if {![file exists $chain_report]} {
    error "$master has no chain report at $chain_report"
  }
  set handle [open $chain_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> index length]} {
      dict set segment_lengths $master $index $length
    }
  }
  close $handle
}

set band_width [expr {round(5.0 * $dbu)}]
set ordered_chains [dict create]
if {[dict size $segments] == 0} {
  # Equal groups, west to east, in bands of about 5 um
  set flops [lsort -integer -index 1 $flops]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $scan_chains}]
    set group [lrange $flops $start [expr {$end - 1}]]
    dict set ordered_chains $chain [scan_thread [scan_bands $group 1 $band_width] 1]
    set start $end
  }
} else {
  # Rows of segments, by the height of their pins
  set rows [dict create]
  dict for {chain segment} $segments {
    dict lappend rows [lindex $segment 3] $chain
  }

  # Flops shared between the rows south to north, then between a row's segments west to
  # east, each share in proportion to its chains
  set flops [lsort -integer -index 2 $flops]
  set done 0
  foreach row_y [lsort -integer [dict keys $rows]] {
    set row_chains [lmap chain [dict get $rows $row_y] {list $chain [lindex [dict get $segments $chain] 2]}]
    set row_chains [lmap pair [lsort -integer -index 1 [lsort -integer -index 0 $row_chains]] {lindex $pair 0}]
    set row_start [expr {$done * $flop_count / $scan_chains}]
    set row_end [expr {($done + [llength $row_chains]) * $flop_count / $scan_chains}]
    set row_flops [lsort -integer -index 1 [lrange $flops $row_start [expr {$row_end - 1}]]]

    foreach chain $row_chains {
      set start [expr {$done * $flop_count / $scan_chains - $row_start}]
      incr done
      set end [expr {$done * $flop_count / $scan_chains - $row_start}]
      set group [lrange $row_flops $start [expr {$end - 1}]]

      # Travel toward the segment's input, and finish the last band heading for it
      lassign [dict get $segments $chain] inst index pin_x pin_y
      set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}]
      set bands [scan_bands $group [expr {$mean_x <= $pin_x}] $band_width]
      set last_up [expr {$pin_y > $mean_y}]
      set first_up [expr {$last_up ^ ((([llength $bands] - 1) % 2))}]
      dict set ordered_chains $chain [scan_thread $bands $first_up]
    }
  }
}

# Enable
set enable_net [port_net $block scan_en]
if {![info exists scan_enable_fanout]} {
  # repair_design builds the tree
  foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $enable_net
  }
} else {
  # Across a wide level repair strings the enable into chains of buffers up to 80 deep,
  # so the tree is built here. The pins are split in two along the longer side, at a
  # multiple of the fanout, until a group fits one buffer, and the buffers are grouped
  # the same way up to the port. Placement
  # repair then adds repeaters to the upper levels, which span the die.
  set sinks [lmap flop $flops {list [[lindex $flop 0] findITerm SE] {*}[lrange $flop 1 2]}]
  foreach inst $partitions {
    if {[set iterm [$inst findITerm scan_en]] ne "NULL"} {
      set old_net [$iterm getNet]
      $iterm disconnect
      if {$old_net ne "NULL" && $old_net ne $enable_net && [$old_net getFirstOutput] ne "NULL"} {
        remove_if_unloaded [[$old_net getFirstOutput] getInst]
      }
      lappend sinks [list $iterm {*}[centre [$iterm getBBox]]]
    }
  }

  set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
  set tree_buffers 0
  set tree_levels 0
  while {[llength $sinks] > $scan_enable_fanout} {
    set groups {}
    set pending [list $sinks]
    while {[llength $pending] > 0} {
      set group [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[llength $group] <= $scan_enable_fanout} {
        lappend groups $group
        continue
      }
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set group [lsort -integer -index $axis $group]
      set buffers [expr {([llength $group] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
      set half [expr {$scan_enable_fanout * (($buffers + 1) / 2)}]
      lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }

    set sinks {}
    foreach group $groups {
      set name "scan_en_buffer_$tree_buffers"
      set buffer [odb::dbInst_create $block $enable_master $name]
      set net [odb::dbNet_create $block "scan_en_$tree_buffers"]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend sinks [list [$buffer findITerm A] $x $y]
      incr tree_buffers
    }
    incr tree_levels
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $enable_net
  }
  puts "Scan enable: $tree_buffers buffers in $tree_levels levels"
}

# Stitching
# A chain runs through its share of the level's flops first and then through its
# segment, whose scan_out drives the port. The lockup latch in front of the segment then
# takes the clock of the flops that launch into it, so its own hold check stays within
# the level's tree. DLLx1 is open while the clock is low, so the partition sees each bit
# half a cycle after the launch.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report "chains $scan_chains"
puts $report "flops $flop_count"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $ordered_chains $chain]
  set in_net [port_net $block "scan_in\[$chain\]"]
  set out_net [port_net $block "scan_out\[$chain\]"]
  if {[dict exists $segments $chain]} {
    lassign [dict get $segments $chain] bank index pin_x pin_y
    set bank_in [$bank findITerm "scan_in\[$index\]"]
    set bank_out [$bank findITerm "scan_out\[$index\]"]
    if {[port_ahead $bank_out] ne "scan_out\[$chain\]"} {
      error "[$bank getName] scan_out\[$index\] does not drive scan_out\[$chain\]"
    }

    # Buffers that the first placement put between the port and the partition go with
    # the old connection.
    set old_net [$bank_in getNet]
    $bank_in disconnect
    if {$old_net ne $in_net} {
      remove_if_unloaded [[$old_net getFirstOutput] getInst]
    }
  }

  set previous $in_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  if {[dict exists $segments $chain]} {
    # Lockup latch just outside the partition, beside its scan_in pin
    set last [lindex $order end 0]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_net
    $bank_in connect $latch_net
    set bank_box [$bank getBBox]
    set clearance [expr {round(2.0 * $dbu)}]
    if {$pin_y - [$bank_box yMin] < [$bank_box yMax] - $pin_y} {
      set latch_y [expr {[$bank_box yMin] - $clearance - [$latch_master getHeight]}]
    } else {
      set latch_y [expr {[$bank_box yMax] + $clearance}]
    }
    $latch setLocation $pin_x $latch_y
    $latch setPlacementStatus PLACED

    set segment [dict get $segment_lengths [[$bank getMaster] getName] $index]
    set length [expr {[llength $order] + $segment}]
    puts $report ""
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $length"
  } else {
    # The netlist ties each scan output off; that driver is replaced by a buffer from the
    # last flop.
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    # The flop at position k sees scan_in inverted k times, and scan_out is scan_in
    # inverted once per flop.
    set length [llength $order]
    puts $report ""
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $length"
  }

  # Chain description
  set position 0
  foreach flop $order {
    puts $report [format "%5d %s %.3f %.3f" $position [[lindex $flop 0] getName] \
      [expr {double([lindex $flop 1]) / $dbu}] [expr {double([lindex $flop 2]) / $dbu}]]
    incr position
  }
  if {[dict exists $segments $chain]} {
    puts $report [format "lockup %s %.3f %.3f" [$latch getName] \
      [expr {double($pin_x) / $dbu}] [expr {double($latch_y) / $dbu}]]
    puts $report "segment [$bank getName] scan_in\[$index\] scan_out\[$index\] length $segment inversions $segment"
  }
  lappend lengths $length
}
close $report

puts "Scan chains: $scan_chains of lengths $lengths"
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
  / [tcl::mathfunc::max {*}$lengths]}]
if {$spread > $scan_length_tolerance} {
  error [format "scan chain lengths differ by %.2f%%, limit %.0f%%" [expr {100 * $spread}] \
    [expr {100 * $scan_length_tolerance}]]
}

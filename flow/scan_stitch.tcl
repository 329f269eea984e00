# Scan chains by location
#
# The scan flops are cut into scan_chains groups of equal count, west to east, and each
# group is threaded in vertical bands, up one band and down the next. Chain i runs from
# port scan_in[i] to port scan_out[i]; the enable goes to every SE pin and repair_design
# builds its tree. Each flop has QN only, so the chain inverts once per flop.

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

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Equal groups, west to east
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chains}]
  lappend chains [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# Bands of about 5 um, alternately up and down
set band_width [expr {round(5.0 * $dbu)}]
set ordered_chains {}
foreach group $chains {
  set west [lindex $group 0 1]
  set bands [dict create]
  foreach flop $group {
    dict lappend bands [expr {([lindex $flop 1] - $west) / $band_width}] $flop
  }
  set order {}
  set upward 1
  foreach band [lsort -integer [dict keys $bands]] {
    if {$upward} {
      lappend order {*}[lsort -integer -increasing -index 2 [dict get $bands $band]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 [dict get $bands $band]]
    }
    set upward [expr {!$upward}]
  }
  lappend ordered_chains $order
}

# Enable
set enable_net [port_net $block scan_en]
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable_net
}

# Stitching and chain outputs
# The netlist ties each scan output off; that driver is replaced by a buffer from the last flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report "chains $scan_chains"
puts $report "flops $flop_count"
set chain 0
foreach order $ordered_chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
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

  # Chain description
  # The flop at position k sees scan_in inverted k times, and scan_out is scan_in inverted
  # once per flop.
  set length [llength $order]
  puts $report ""
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $length"
  set position 0
  foreach flop $order {
    puts $report [format "%5d %s %.3f %.3f" $position [[lindex $flop 0] getName] \
      [expr {double([lindex $flop 1]) / $dbu}] [expr {double([lindex $flop 2]) / $dbu}]]
    incr position
  }
  incr chain
}
close $report

set lengths {}
foreach order $ordered_chains {
  lappend lengths [llength $order]
}
puts "Scan chains: $scan_chains of lengths $lengths"

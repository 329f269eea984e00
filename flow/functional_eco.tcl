# Functional ECO on a released routed database
#
# The changed registers' fan-in cones come from the new RTL's synthesis, as a list of
# cells and connections (scripts/eco_cone.py). They are added beside the cells that
# they connect to, each register's D pin is moved to its new cone, and the old cone is
# swept cell by cell once nothing reads it. Every other cell keeps its place, and only
# the nets whose pins changed are routed again.

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Fill gives way to the new cells and comes back when the level is finished
remove_fillers

# Cells of the start, and registers by name without the synthesis suffix
# Tie cells that repair added for a constant register input carry the register's name.
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] $inst
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0 && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}
puts "Start: [dict size $start_cells] cells"

source $::env(ECO_CONE)

# Nets of the new cones
# A reference is {new NAME}, a net of the cone, {cell NAME PIN}, the net on a
# register's or block's output, or {port NAME}.
set touched_nets [dict create]
proc cone_net {reference} {
  global block registers touched_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    cell {
      if {[dict exists $registers $name]} {
        set inst [dict get $registers $name]
      } else {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        error "the cone reads $name/$pin, which the database does not hold"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the cone reads [$inst getName]/$pin, which is on no net"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "the cone reads port $name, which the database does not hold"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  dict set touched_nets [$net getName] 1
  return $net
}

# New cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is in the database already"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [cone_net $reference]
}

# Register inputs moved to the new cones
set old_nets {}
set replaced [dict create]
foreach register $eco_registers {
  lassign $register name pin reference
  if {![dict exists $registers $name]} {
    error "register $name is not in the database"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $reference]
  if {$old_net ne "NULL"} {
    lappend old_nets [list [$old_net getName] $name]
  }
}

# Old cones
# A cell goes once none of its outputs is read, starting from the old D nets, so
# logic that other registers still read stays.
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"
                && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}
proc read_by_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net_name register
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[read_by_cells $net]} {
    dict set touched_nets $net_name 1
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [logic_cell $driver]} {
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [read_by_cells [$iterm getNet]]} {
        set used 1
      }
    }
    if {!$used} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend removed [list [$driver getName] [[$driver getMaster] getName] $register]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        lappend queue [list $input $register]
      }
    }
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
set handle [open [file join $report_dir functional_eco_removed.tsv] w]
puts $handle "instance\tmaster\treason"
foreach entry $removed {
  lassign $entry name master register
  puts $handle "$name\t$master\tfan-in cone of $register, replaced by the new cone"
}
close $handle
set handle [open [file join $report_dir functional_eco_added.tsv] w]
puts $handle "instance\tmaster"
foreach inst $added {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
puts "ECO: [llength $added] cells added, [llength $removed] removed"

# Places of the new cells
# Each starts at the mean of the placed cells that it connects to, and cells
# joined only to other new cells take their neighbours' mean, a few rounds over.
set unplaced $added
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[[$neighbour getMaster] isBlock]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to nothing placed"
}

# Legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Wires of the changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -start_incremental
global_route -end_incremental

regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
set drc_report [file join $report_dir functional_eco_drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$violations > 0} {
  write_stage 5_route_failed
  error "the ECO route left $violations violations, see $drc_report"
}
write_stage 5_route

# Timing after the ECO
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir 5_route.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set summary {}
foreach corner $corners {
  lappend summary [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set handle [open [file join $report_dir functional_eco_summary.rpt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

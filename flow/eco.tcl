# Timing ECO on the routed database

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage eco
source [file join $flow_dir hold.tcl]

load_stage 5_route.odb

# Margins, which a level's settings may raise
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 10
}

# Extracted wires
extract_stage 5_route_eco_before

# Repairs
# Only new and resized cells may move, so every other cell is locked around the
# legalisation and released after it.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}

# Port buffers stand fixed beside their pins. A level that sets eco_size_port_buffers lets
# the repairs give them another size where they stand.
set port_buffers {}
if {[info exists eco_size_port_buffers] && $eco_size_port_buffers} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
        lappend port_buffers $inst
        lappend locked $inst
      }
    }
  }
  puts "Port buffers open to sizing: [llength $port_buffers]"
}

# Input budgets for the repairs
# This session counts the port budgets from one register for both corners, among the
# top's own. Sign-off picks the register nearest the mean at each corner alone, and flat
# timing takes the banks' registers into that mean, so an input path can read worse there.
# A level that sets eco_input_setup_margin or eco_input_hold_margin repairs the functional
# inputs as if their budgets were that much tighter, and the SDC's budgets come back after
# the repairs.
proc set_input_budgets {setup_margin hold_margin} {
  foreach {ports delay} [list $::request_in $::request_delay $::csr_in $::csr_delay] {
    set_input_delay {*}$::at_clk -max [expr {$delay + $setup_margin}] $ports
    set_input_delay {*}$::at_clk -min [expr {-$hold_margin}] $ports
  }
}
foreach name {eco_input_setup_margin eco_input_hold_margin} {
  if {![info exists $name]} {
    set $name 0
  }
}
set_input_budgets $eco_input_setup_margin $eco_input_hold_margin

# Slews are repaired first, on extracted wires: detailed routing took three top nets
# from within the global-route margin to 7% over the 320 ps limit.
global_route -start_incremental
repair_design -slew_margin 5

# Hold buffers on setup paths
# Hold buffers of earlier stages and of the ECO's own hold repair can sit on a path that
# misses setup while every path through them keeps its hold without them, and the setup
# repair keeps them. A level that sets eco_remove_spare_hold_buffers takes, before the
# setup repair and again after the hold repair, each hold buffer on a path short of the
# setup margin whose hold slack less its own delay at the fast corner still meets the
# hold margin. Where hold still needs it, the buffer takes the LVT or SLVT twin that
# keeps the hold margin and raises setup.
proc remove_spare_hold_buffers {setup_margin hold_margin} {
  upvar locked locked
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]]
          && [string match BUF* [get_property $cell ref_name]]} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  set removed 0
  set swapped 0
  foreach name [dict keys $candidates] {
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -through $output] 0]
    set arrivals [dict create]
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
      continue
    }
    set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
    if {[get_property $output slack_min] - $delay >= $hold_margin} {
      set locked [lsearch -all -inline -exact -not $locked [$block findInst $name]]
      remove_buffers $name
      incr removed
      continue
    }

    # A buffer that hold still needs may take a lower threshold voltage, which costs
    # less setup at SS for each picosecond of hold at FF.
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set setup [get_property $output slack_max]
    foreach vt {L SL} {
      if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_$vt twin]} {
        break
      }
      replace_cell $cell $twin
      if {[get_property $output slack_min] >= $hold_margin && [get_property $output slack_max] > $setup} {
        incr swapped
        break
      }
      replace_cell $cell $master
    }
  }
  puts "Hold buffers on setup paths: $removed removed, $swapped given a lower threshold, of [dict size $candidates]"
}

set remove_hold_buffers [expr {[info exists eco_remove_spare_hold_buffers] && $eco_remove_spare_hold_buffers}]
if {$remove_hold_buffers} {
  remove_spare_hold_buffers $eco_setup_margin $eco_hold_margin
}

repair_timing -setup -setup_margin $eco_setup_margin

# Capture flops of the remaining setup misses
# The repair sizes the cells along a path but keeps the flop that ends it, whose setup
# time at the slow corner is some 10 ps longer in RVT than in SLVT. A level that sets
# eco_swap_capture_flops gives each capture flop still short of the margin its SLVT twin,
# which has the same size and pins, and keeps the swap only where the slack rises.
if {[info exists eco_swap_capture_flops] && $eco_swap_capture_flops} {
  set swapped 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach pin $endpoints {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![dict exists $registers [get_full_name $cell]]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
      continue
    }
    set before [get_property $pin slack_max]
    replace_cell $cell $twin
    if {[get_property $pin slack_max] > $before} {
      incr swapped
    } else {
      replace_cell $cell $master
    }
  }
  puts "Capture flops swapped to SLVT: $swapped of [llength $endpoints] endpoints within the margin"
}

# Clock delay for the last capture registers
# A register still short of setup after the repairs may take its clock a little later,
# where the paths that it launches and its hold can spare that time. A level that sets
# eco_clock_delay_cell gives each such register that cell on its own clock pin, beside
# the pin. The cell stays only where the register's setup rises, its launched paths keep
# the setup margin, its hold keeps the hold margin, and its clock stays within
# eco_clock_delay_mean ps of the mean register arrival that the port budgets count from.
proc clock_mean_offset {clock_pin} {
  set offset 0
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict for {sink time} $pins {
      if {[get_full_name $sink] eq [get_full_name $clock_pin]} {
        set offset [expr {max($offset, abs($time - $mean))}]
      }
    }
  }
  return $offset
}

proc launched_slack {cell} {
  set slack 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $output slack_max])}]
  }
  return $slack
}

if {[info exists eco_clock_delay_cell]} {
  set delayed 0
  set dbu [$block getDbUnitsPerMicron]
  set registers_all [dict create]
  foreach cell [all_registers -cells] {
    dict set registers_all [get_full_name $cell] 1
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![dict exists $registers_all [get_full_name $cell]]} {
      continue
    }
    set name [get_full_name $cell]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    set before [list [get_property $pin slack_max] [launched_slack $cell] [get_property $pin slack_min] \
      [clock_mean_offset $clock_pin]]

    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    set clock_net [$clock_iterm getNet]
    lassign [$clock_iterm getAvgXY] found x y
    set buffer_name eco_clock_delay_$delayed
    insert_buffer -load_pins $clock_pin -buffer_cell $eco_clock_delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name $buffer_name
    set after [list [get_property $pin slack_max] [launched_slack $cell] [get_property $pin slack_min] \
      [clock_mean_offset $clock_pin]]
    lassign $after setup launched hold offset
    set figures [format "setup %.1f -> %.1f, launched %.1f -> %.1f, hold %.1f -> %.1f, from the mean %.1f -> %.1f ps" \
      {*}[concat {*}[lmap first $before second $after {list $first $second}]]]
    if {$setup > [lindex $before 0] && $launched >= $eco_setup_margin && $hold >= $eco_hold_margin
        && $offset <= $eco_clock_delay_mean} {
      puts "Clock delay kept on $name: $figures"
      incr delayed
    } else {
      puts "Clock delay taken back on $name: $figures"
      set buffer_net [$clock_iterm getNet]
      set buffer [[lindex [lmap iterm [$buffer_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      $clock_iterm disconnect
      $clock_iterm connect $clock_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
  }
  puts "Registers given a later clock: $delayed"
}

repair_hold -hold_margin $eco_hold_margin -setup_margin 0
if {$remove_hold_buffers} {
  remove_spare_hold_buffers $eco_setup_margin $eco_hold_margin
}

# Hold on a side branch
# The hold repair delays a path near its end. Where the last cells there also carry a
# path with no setup to spare, it stops short of the margin. A level that sets
# eco_branch_hold_cell puts that cell on the earliest pin of each path still short whose
# setup can spare it, driving that pin alone, and keeps it only where hold rises and the
# pin keeps the setup margin. Up to four go on a path.
if {[info exists eco_branch_hold_cell]} {
  set branch_setup_spare 40
  set branch_buffers 0
  set dbu [$block getDbUnitsPerMicron]
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {get_property $path endpoint}]
  foreach endpoint $endpoints {
    for {set round 0} {$round < 4} {incr round} {
      set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
      set hold [get_property $path slack]
      if {$hold >= $eco_hold_margin} {
        break
      }
      set chosen ""
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0
            && [get_property $pin slack_max] >= $eco_setup_margin + $branch_setup_spare} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $chosen]]
      set iterm [$inst findITerm [get_property $chosen lib_pin_name]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set name eco_branch_hold_$branch_buffers
      insert_buffer -load_pins $chosen -buffer_cell $eco_branch_hold_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      set buffer_net [$iterm getNet]
      set buffer [[lindex [lmap term [$buffer_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
      set after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0] slack]
      set setup [get_property [get_pins [$buffer getName]/A] slack_max]
      set figures [format "hold %.1f -> %.1f ps, setup at %s %.1f ps" $hold $after [get_full_name $chosen] $setup]
      if {$after > $hold && $setup >= $eco_setup_margin} {
        puts "Branch hold cell kept for [get_full_name $endpoint]: $figures"
        incr branch_buffers
      } else {
        puts "Branch hold cell taken back for [get_full_name $endpoint]: $figures"
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        break
      }
    }
  }
  puts "Branch hold cells: $branch_buffers"
}

# Drive strength on the last setup misses
# The setup repair stops where its own balance of area against period says that further
# steps do not pay, which can leave a few paths just short. A level that sets
# eco_upsize_paths tries every larger drive of each gate along the worst paths still short
# of the setup margin, and keeps the one that raises the path's slack most, where the
# design's worst setup slack does not fall and the gate's hold slack keeps the margin or
# does not fall. The gate may then move in the legalisation.
proc worst_setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
}

if {[info exists eco_upsize_paths] && $eco_upsize_paths} {
  set upsized 0
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq ""
          || [dict exists $registers [get_full_name $cell]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [get_property $cell ref_name]
      if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"
          || ![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
        continue
      }
      # Each corner's library holds its own copy of a cell.
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set best $master
      set best_slack [get_property $endpoint slack_max]
      set worst [worst_setup_slack]
      set hold [get_property $pin slack_min]
      set sizes [dict create]
      foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        dict set sizes [get_property $candidate name] [get_property $candidate area]
      }
      dict for {name candidate_area} $sizes {
        if {$candidate_area <= $area} {
          continue
        }
        replace_cell $cell $name
        set slack [get_property $endpoint slack_max]
        set hold_after [get_property $pin slack_min]
        if {$slack > $best_slack && [worst_setup_slack] >= min($worst, $slack)
            && ($hold_after >= $eco_hold_margin || $hold_after >= $hold)} {
          set best $name
          set best_slack $slack
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        puts "Upsized [get_full_name $cell] from $master to $best: [get_full_name $endpoint] at [format %.1f $best_slack] ps"
        set locked [lsearch -all -inline -exact -not $locked $inst]
        incr upsized
      }
    }
  }
  puts "Gates upsized on setup paths: $upsized"
}

set_input_budgets 0 0
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
global_route -end_incremental

# Wires of the changed nets
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
set drc_report [file join $report_dir 5_route_eco_drc.rpt]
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
  write_stage 5_route_eco_failed
  error "the ECO route left $violations violations, see $drc_report"
}
write_stage 5_route_eco

# Timing after the ECO
extract_stage 5_route_eco
set summary {}
foreach corner $corners {
  lappend summary [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set handle [open [file join $report_dir 5_route_eco_summary.rpt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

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

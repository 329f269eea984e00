# Clock tree stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage cts
source [file join $flow_dir hold.tcl]

load_stage 3_place.odb

# Tree settings
# Sign-off holds register clock slew to 60 ps at the typical corner. The builder times the
# tree at the slow one, so 50 ps there leaves room. Skew is bounded at 30 ps because port
# registers must sit within 30 ps of the mean arrival.
set clock_max_slew 50
set clock_max_skew 30
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_ndr half
set setup_margin 5
set hold_margin 10

# Level settings
set level_cts [file join $level_dir cts.tcl]
if {[file exists $level_cts]} {
  source $level_cts
}

# Trees
# A macro's internal latency comes in through its Liberty view (max_clock_tree_path and
# min_clock_tree_path on its clock pin), which the builder reads as the sink's insertion
# delay. set_clock_latency on the pin would only make the pin ideal.
estimate_parasitics -placement
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -max_slew $clock_max_slew \
  -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr \
  {*}$tree_options

# Clocks with few sinks
# The builder leaves a clock of ten registers or fewer without a buffer, which sign-off
# counts as no tree, so each such clock gets one buffer at its root.
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_property $clock sources]] {
    set net [get_nets -of_objects $source]
    set driven [get_pins -quiet -of_objects $net -filter "direction == input"]
    set buffered 0
    foreach pin $driven {
      if {[string match {[BI][UN][FV]*} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set buffered 1
      }
    }
    if {!$buffered && [llength $driven] > 0} {
      set name [get_full_name $clock]
      insert_buffer -net [get_full_name $net] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clock_root_$name -net_name clock_root_$name
      puts "Clock $name: [llength $driven] sinks without a tree, root buffer added"
    }
  }
}

# Clock pins far from their driver
# Each clock pin of the kind given (macros or registers) that lies farther than reach from
# the cell driving it gets a buffer of its own beside the pin.
proc buffer_far_clock_pins {macros reach buffer prefix label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] != $macros} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set places {}
    foreach end [list $pin $driver] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
      lassign [[$inst findITerm [get_property $end lib_pin_name]] getAvgXY] found x y
      lappend places [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
    lassign $places x y driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    set name [get_full_name $cell]

    # The buffer's name takes the register's with every character but letters, digits
    # and underscores replaced: the tool escaped the brackets of a bus register in the
    # instance name but not in the net's, and sign-off's parasitics then missed both.
    regsub -all {[^A-Za-z0-9_]} $name _ buffer_name
    insert_buffer -load_pins $pin -buffer_cell $buffer -location [list $x $y] \
      -buffer_name ${prefix}_$buffer_name -net_name ${prefix}_$buffer_name
    puts [format "%s %s: clock pin %.1f um from its driver, buffer added beside it" $label $name $distance]
  }
}

# Macro clock pins
# The builder may drive a macro's clock pin from a leaf cell far along a crowded strip, or
# from one that it places between two macros. Such a wire is estimated well under its
# routed load, so a level that sets macro_clock_reach gives each macro clock pin farther
# than that from its driver a buffer of its own beside the pin.
if {[info exists macro_clock_reach]} {
  buffer_far_clock_pins 1 $macro_clock_reach [lindex $clock_buffers 0] clock_macro Macro
}

# Register clock pins
# The builder clusters the scan lockup latches apart from the flops, and once hung two
# latches 130 um apart on one leaf buffer, whose routed wire gave them 95 ps of clock slew
# (run top1066-8). A level that sets clock_pin_reach does the same for register clock pins.
if {[info exists clock_pin_reach]} {
  buffer_far_clock_pins 0 $clock_pin_reach [lindex $clock_buffers 1] clock_sink Register
}
detailed_placement

# Constraints on the built tree
# The port budgets count from the mean register arrival, which the SDC measures only once
# the tree exists, so it is read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree before repair
set tree_report [file join $report_dir 4_cts_tree.rpt]
file delete $tree_report
foreach corner $corners {
  report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $tree_report
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $tree_report
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $tree_report
}

# Macro inputs, whose views ask for 50 ps of hold behind a clock that comes late through
# the wrappers' gates
set macro_inputs {}
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend macro_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Repairs at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set timing_report [file join $report_dir 4_cts_timing.rpt]
file delete $timing_report
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
}
if {[llength $macro_inputs] > 0} {
  report_checks -corner fast -path_delay min -to $macro_inputs -group_path_count 5 \
    -format full_clock_expanded -digits 1 >> $timing_report
}
set clock_report [file join $report_dir 4_cts_clocks.rpt]
file delete $clock_report
foreach corner $corners {
  report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $clock_report
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $clock_report
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $clock_report
}

# Clock slew at registers and at macros
# Sign-off bounds the clock slew of registers alone. A macro's clock pin (a bank at the
# top) is counted apart, because its view times its own tree from the slew it is given.
set worst_clock_slew [dict create registers 0.0 macros 0.0]
set clock_pin_count [dict create registers 0 macros 0]
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] is_macro] ? "macros" : "registers"}]
  dict set worst_clock_slew $kind [expr {max([dict get $worst_clock_slew $kind], [get_property $pin slew_max])}]
  dict incr clock_pin_count $kind
}

set summary {}
foreach corner $corners {
  lappend summary [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
lappend summary [format "clock slew, worst of corners: registers %.1f ps at %d pins, macros %.1f ps at %d pins" \
  [dict get $worst_clock_slew registers] [dict get $clock_pin_count registers] \
  [dict get $worst_clock_slew macros] [dict get $clock_pin_count macros]]
set handle [open [file join $report_dir 4_cts_summary.rpt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 4_cts_electrical.rpt]
report_design_area > [file join $report_dir 4_cts_area.rpt]
report_cell_usage -verbose > [file join $report_dir 4_cts_cells.rpt]

write_stage 4_cts

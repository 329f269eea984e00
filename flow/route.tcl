# Routing stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage route
source [file join $flow_dir hold.tcl]

load_stage 4_cts.odb

# Layers and capacity
# Global routes fill each layer to three quarters at most, which leaves the detailed
# router room for vias and pin access.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Level settings
set level_route [file join $level_dir route.tcl]
if {[file exists $level_route]} {
  source $level_route
}

# Timing summary of both corners, as printed after each step, with the worst clock slew
# of registers and of macros' clock pins apart
proc route_summary {step file} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-14s %-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" \
      $step $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  set worst_slew [dict create registers 0.0 macros 0.0]
  foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] is_macro] ? "macros" : "registers"}]
    dict set worst_slew $kind [expr {max([dict get $worst_slew $kind], [get_property $pin slew_max])}]
  }
  lappend lines [format "%-14s clock slew, worst of corners: registers %.1f ps, macros %.1f ps" \
    $step [dict get $worst_slew registers] [dict get $worst_slew macros]]
  set handle [open $file a]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
set summary_report [file join $report_dir 5_route_summary.rpt]
file delete $summary_report

# Global route
# The first routes' congestion report is kept apart from the repaired ones', for the
# congestion map.
set congestion_report [file join $report_dir 5_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
route_summary "global route" $summary_report

# Repairs on global routes
# Sign-off's slow corner reads slews up to 0.5 % above the flow's extraction, so the
# repair keeps 5 % of each slew limit in hand.
set hold_margin 10
set slew_margin 5
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0
repair_hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
set repaired_congestion_report [file join $report_dir 5_route_congestion_repaired.rpt]
global_route -end_incremental -congestion_report_file $repaired_congestion_report
estimate_parasitics -global_routing
route_summary "repaired" $summary_report

# Second round on the new routes
# Legalizing the round's cells and routing around them can take back much of its gain, so
# a setup miss that remains gets one more round.
set worst_setup [tcl::mathfunc::min {*}[lmap corner $corners {sta::worst_slack -scene $corner -max}]]
if {$worst_setup < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_hold -hold_margin $hold_margin -setup_margin 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $repaired_congestion_report
  estimate_parasitics -global_routing
  route_summary "repaired again" $summary_report
}

set timing_report [file join $report_dir 5_route_global_timing.rpt]
file delete $timing_report
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 5_route_global_electrical.rpt]
write_stage 5_1_global_route

# Port buffers
# The repairs are done by now, so every port that switches must still meet one buffer
# alone. A port whose net has no cell is unread, and one driven by a cell without inputs
# is constant.
set bare_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] == 1} {
    if {[get_property $cells is_buffer]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cells -filter "direction == input"]] == 0} {
      continue
    }
  }
  set masters [lsort -unique [lmap cell $cells {get_property $cell ref_name}]]
  lappend bare_ports "[get_full_name $port] ([join $masters {, }])"
}
set port_report [open [file join $report_dir 5_route_ports.rpt] w]
puts $port_report [join $bare_ports \n]
close $port_report
if {[llength $bare_ports] > 0} {
  error "[llength $bare_ports] ports meet logic without a lone buffer: [lrange $bare_ports 0 9]"
}
puts "Ports without a lone buffer: 0"

# Antennas on global routes
# The kit's technology LEF holds no antenna rules, so this finds nothing on ASAP7. It is
# kept so that a rule deck with them is checked.
set antenna_report [file join $report_dir 5_route_antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
puts "Antenna violations on global routes: $antennas"

# Detailed route
set drc_report [file join $report_dir 5_route_drc.rpt]
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter 64 \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $antenna_report]
puts "Router violations $violations, antenna violations $antennas"

# A route that breaks the rules is kept for inspection under another name, so that the
# next stage cannot start from it.
if {$violations > 0 || $antennas > 0} {
  write_stage 5_route_failed
  error "detailed route left $violations violations and $antennas antenna violations, see $drc_report"
}

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# Timing on extracted wires
extract_stage 5_route
route_summary "extracted" $summary_report

set timing_report [file join $report_dir 5_route_timing.rpt]
file delete $timing_report
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
  report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $timing_report
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $timing_report
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 5_route_electrical.rpt]

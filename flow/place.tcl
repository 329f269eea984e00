# Placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_pdn.odb

# Level settings
set level_place [file join $level_dir place.tcl]
if {[file exists $level_place]} {
  source $level_place
}

# First placement, for the scan order
global_placement -timing_driven -density $place_density

# Scan chains
if {[info exists held_scan_nets]} {
  unset_dont_touch [get_nets $held_scan_nets]
}
source [file join $flow_dir scan_stitch.tcl]

# Placement with the chains in
global_placement -incremental -timing_driven -density $place_density

# Port buffers, so that every switching port sees one cell
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Supplies of the cells added since the grid (scan buffers, port buffers)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Repairs
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at the slow corner
set timing_report [file join $report_dir 3_place_timing.rpt]
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report

# Worst path of each kind, to tell ports, logic and macros apart
set macro_cells {}
foreach macro $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
set registers [all_registers -clock_pins]
set path_kinds [list \
  "input to register" [list -from [all_inputs] -to [all_registers -data_pins]] \
  "register to register" [list -from $registers -to [all_registers -data_pins]] \
  "register to output" [list -from $registers -to [all_outputs]]]
if {[llength $macro_cells] > 0} {
  lappend path_kinds \
    "into macros" [list -to [get_pins -of_objects $macro_cells -filter "direction == input"]] \
    "out of macros" [list -through [get_pins -of_objects $macro_cells -filter "direction == output"]]
}
set paths_report [file join $report_dir 3_place_paths.rpt]
file delete $paths_report
foreach {kind options} $path_kinds {
  set report [open $paths_report a]
  puts $report "==== $kind"
  close $report
  report_checks -corner slow -path_delay max {*}$options -format full_clock_expanded -digits 1 >> $paths_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 3_place_electrical.rpt]
report_design_area > [file join $report_dir 3_place_area.rpt]
report_cell_usage -verbose > [file join $report_dir 3_place_cells.rpt]

write_stage 3_place
write_def [file join $build_dir 3_place.def]

# Picture of the placed level
# OpenROAD draws it from the DEF, offscreen.
exec env QT_QPA_PLATFORM=offscreen LEVEL=$level BUILD_DIR=$build_dir \
  openroad -no_init -no_splash -exit [file join $flow_dir picture.tcl] >@ stdout 2>@ stderr

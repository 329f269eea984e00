# Finishing stage: fill, final database, DEF and GDS

set script [file normalize [info script]]

# Picture of the finished level
# OpenROAD draws it from the DEF, offscreen, in a session of its own that runs this
# script again.
if {[info exists ::env(FINISH_PICTURE)]} {
  set layout_only 1
  source [file join [file dirname $script] setup.tcl]
  read_def [file join $build_dir 6_final.def]
  save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file join $report_dir 6_final.png]
  exit
}

source [file join [file dirname $script] setup.tcl]

# Routed database, after the timing ECO where the level has one
set route_result 5_route
if {[info exists ::env(ROUTE_RESULT)] && $::env(ROUTE_RESULT) ne ""} {
  set route_result $::env(ROUTE_RESULT)
}
load_stage $route_result.odb

# Fill
# Plain fillers of each threshold flavour, since a gap takes the implant of its
# neighbours. Decaps carry metal that can break spacing to the finished wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Supplies of every cell, fillers included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 6_final
set final_def [file join $build_dir 6_final.def]
write_def $final_def

# Timing on extracted wires
extract_stage 6_final

set timing_report [file join $report_dir 6_final_timing.rpt]
file delete $timing_report
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing_report
}
set clock_report [file join $report_dir 6_final_clocks.rpt]
file delete $clock_report
foreach corner $corners {
  report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $clock_report
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $clock_report
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $clock_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_final_electrical.rpt]
report_design_area > [file join $report_dir 6_final_area.rpt]
report_cell_usage -verbose > [file join $report_dir 6_final_cells.rpt]
report_power -corner [lindex $corners 0] > [file join $report_dir 6_final_power.rpt]

# Summary
set clock_pins [all_registers -clock_pins]
set worst_clock_slew 0.0
foreach pin $clock_pins {
  set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
set summary {}
foreach corner $corners {
  lappend summary [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
lappend summary [format "register clock slew, worst of corners %.1f ps at %d pins" $worst_clock_slew [llength $clock_pins]]
set handle [open [file join $report_dir 6_final_summary.rpt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

# GDS
# The DEF is streamed with the platform's layer map and merged with the library cells'
# layouts and those of hardened blocks. The kit's memories ship no layout, so their
# cells stay empty, as black boxes.
set lef_files [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
foreach flavour {R L SL} {
  lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set block_gds {}
foreach macro $macro_masters {
  set kit_lef [file join $platform_dir lef $macro.lef]
  if {[file exists $kit_lef]} {
    lappend lef_files $kit_lef
  } else {
    set macro_build [partition_build $macro]
    lappend lef_files [file join $macro_build abstract $macro.lef]
    lappend block_gds [file join $macro_build 6_final.gds]
  }
}
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
set merge [list $python [file join $flow_dir gds_merge.py] \
  --def $final_def \
  --top $design \
  --lyt [file join $platform_dir KLayout asap7.lyt] \
  --lef {*}$lef_files \
  --cells {*}$cell_gds \
  --allow-empty {fakeram.*}]
if {[llength $block_gds] > 0} {
  lappend merge --blocks {*}$block_gds
}
lappend merge --output [file join $build_dir 6_final.gds]
exec {*}$merge >@ stdout 2>@ stderr

# Picture
exec env QT_QPA_PLATFORM=offscreen FINISH_PICTURE=1 LEVEL=$level BUILD_DIR=$build_dir \
  openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr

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

# Each net between a port and its lone buffer is held from here on. Setup repair would
# otherwise take the buffer out or fold it into the logic behind it, and hold repair then
# hangs its own cells on the port's net. The buffer itself can still be resized.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
  if {[llength $cells] == 1 && [get_property $cells is_buffer]} {
    lappend port_nets $net
  }
}
set_dont_touch $port_nets
puts "Port nets held with their buffers: [llength $port_nets]"

# Port buffers beside their ports
# A buffer on a held port net is pulled toward its loads by the timing repairs, and one
# once sat 230 um from its port, so the port saw the whole wire (613 ps of slew). Each
# buffer is set at its port's pin, legalized, and kept there as FIRM.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach net $port_nets {
  set db_net [$block findNet [get_full_name $net]]
  set pin_box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
  set inst [[lindex [$db_net getITerms] 0] getInst]
  set master [$inst getMaster]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
}
detailed_placement
puts "Port buffers set beside their ports: [llength $port_buffers]"

# Spare cells, outside the chains
# Clusters follow the legalized cells, since global placement also puts cells where
# there are no rows, such as the channels between the top's banks.
if {[info exists spare_distance]} {
  source [file join $flow_dir spares.tcl]
}

# A FIRM buffer is not resized either, so a level whose port paths bind (size_port_buffers)
# lets the first repairs size them and fixes them only after that.
proc fix_port_buffers {buffers} {
  foreach inst $buffers {
    $inst setPlacementStatus FIRM
  }
}
if {![info exists size_port_buffers]} {
  fix_port_buffers $port_buffers
}

# Supplies of the cells added since the grid (scan buffers, port buffers)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Repairs
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
if {[info exists size_port_buffers]} {
  fix_port_buffers $port_buffers
  set sized 0
  foreach inst $port_buffers {
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
      incr sized
    }
  }
  puts "Port buffers sized by the repairs: $sized of [llength $port_buffers]"
}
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

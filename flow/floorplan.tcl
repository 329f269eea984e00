# Floorplan stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Die, core and rows
source [file join $level_dir floorplan.tcl]

# Tracks up to the level's top signal layer
# The platform's track file holds the kit's offsets and the M2 pattern. Layers above the
# level's own are left without tracks, so that nothing can be routed there.
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set tracks [open [file join $platform_dir openRoad make_tracks.tcl]]
foreach line [split [read $tracks] \n] {
  if {[regexp {^make_tracks (M\d)\s} $line -> layer]
      && [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
    eval $line
  }
}
close $tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros and pins
source [file join $level_dir macros.tcl]
source [file join $level_dir pins.tcl]

# Rows around macros and taps
# Row pieces shorter than row_min_width are dropped, because the tap cutter leaves them
# without a tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# Scan flops
source [file join $flow_dir scan_swap.tcl]

# Reports
report_design_area > [file join $report_dir 1_floorplan_area.rpt]
report_checks -path_delay max -format full_clock_expanded > [file join $report_dir 1_floorplan_timing.rpt]

write_stage 1_floorplan

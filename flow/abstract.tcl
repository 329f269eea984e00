# Abstract and timing views of a level
#
# With several corners in one session the fast view takes the slow clock-to-output and
# hides hold misses at the next level up, so this script runs itself once for each
# corner, in a session of its own. The views are timed from the level's view SDC, which
# has no driving cells: the clock port's driver would otherwise be counted into every arc.

set script [file normalize [info script]]

if {![info exists ::env(CORNER)]} {
  foreach corner {slow typical fast} {
    exec env CORNER=$corner [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  }
  exit
}

set corners [list $::env(CORNER)]
source [file join [file dirname $script] setup.tcl]

set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# Latest layout of the level
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
} else {
  foreach source_stage {6_final 5_route 4_cts 3_place} {
    if {[file exists [file join $build_dir $source_stage.odb]]} {
      break
    }
  }
}
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
  set ::env(SDC) $::env(VIEW_SDC)
}
load_stage $source_stage.odb

# Parasitics of the stage
# A level that sets open_extraction takes OpenROAD's extractor here too, so that its
# views and hand-off parasitics are those that sign-off times.
if {$source_stage in {5_route 6_final} && [info exists open_extraction] && $open_extraction} {
  extract_stage ${source_stage}_$::env(CORNER)
} elseif {$source_stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file join $build_dir ${source_stage}_$::env(CORNER).spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Views
write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
write_timing_model -corner $::env(CORNER) -library_name ${design}_$::env(CORNER) \
  [file join $abstract_dir ${design}_$::env(CORNER).lib]
puts "Views of $level from $source_stage at the $::env(CORNER) corner in $abstract_dir"

# Technology, libraries and parasitics shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
# A level is one layout of a design: release 1.1's levels carry their design's name, and
# a speed grade's levels add the grade to it, with settings and a build folder of their own.
set level $::env(LEVEL)
set design $level
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
  set design $::env(DESIGN)
}
set level_dir [file join $flow_dir $level]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set lib_dir [file join $platform_dir lib NLDM]

source [file join $level_dir config.tcl]

# Cells of all three threshold flavours, and macros
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

# Build folder of a hardened partition, from the level's own list where it has one
proc partition_build {macro} {
  set partition $macro
  if {[info exists ::partition_levels] && [dict exists $::partition_levels $macro]} {
    set partition [dict get $::partition_levels $macro]
  }
  file join [file dirname $::build_dir] $partition
}

# A kit memory has one typical view, used at every corner. A hardened level brings its own
# abstract, with a view for each corner.
set macro_views [dict create]
set macro_lefs {}
foreach macro $macro_masters {
  set kit_lef [file join $platform_dir lef $macro.lef]
  if {[file exists $kit_lef]} {
    lappend macro_lefs $kit_lef
    dict set macro_views $macro [file join $lib_dir $macro.lib]
  } else {
    set abstract_dir [file join [partition_build $macro] abstract]
    lappend macro_lefs [file join $abstract_dir $macro.lef]
    dict set macro_views $macro [file join $abstract_dir ${macro}_CORNER.lib]
  }
}
foreach lef $macro_lefs {
  read_lef $lef
}

# A picture needs the layout alone.
if {[info exists layout_only]} {
  return
}

# Corners
# A stage that needs one corner alone (the timing views) sets corners before it sources this file.
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_code [dict create slow SS typical TT fast FF]
define_corners {*}$corners

foreach corner $corners {
  set code [dict get $corner_code $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${code}_nldm_$release]
    }
  }
  dict for {macro view} $macro_views {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}

# Cells kept out of repairs, as in the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Parasitics
# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at 19, so clock
# nets are estimated on M5.
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set rcx_rules [file join $platform_dir rcx_patterns.rules]

set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# Timing context
# A database keeps no constraints, so every stage reads the SDC again. The SDC carries
# the clocks, port budgets and derates.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC)
  }
  read_sdc $sdc_file
}

# From the clock tree on, the SDC's port budgets count from the tree's mean arrival, which
# it finds only when clock_tree_built is set before it is read. Tool settings that the flow
# leaves to the build come last, since some of them are kept with the design.
proc load_stage {odb} {
  read_db [file join $::build_dir $odb]
  if {[regexp {^[4-6]_} $odb]} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
  }
}

proc write_stage {name} {
  write_db [file join $::build_dir $name.odb]
}

# Extracted wires of a routed stage, written as NAME.spef and read for every corner
# The kit has one set of extraction rules, which serves both corners. A level that sets
# open_extraction takes them through OpenROAD's extractor on the stage's DEF, as sign-off
# does.
proc extract_stage {name} {
  set spef [file join $::build_dir $name.spef]
  if {[info exists ::open_extraction] && $::open_extraction} {
    set def [file join $::build_dir ${name}_extract.def]
    write_def $def
    exec env PLATFORM_DIR=$::platform_dir EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$::macro_lefs \
      openroad -no_init -no_splash -exit [file join $::flow_dir extract_open.tcl] >@ stdout 2>@ stderr
    file delete $def
  } else {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Self-contained constraints of a level for the hand-off, one file for each sign-off mode
# and corner

set script [file normalize [info script]]
set level $::env(LEVEL)
set design $level
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
  set design $::env(DESIGN)
}
foreach name {SIGNOFF_CONFIG HANDOFF_SDC_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set config $::env(SIGNOFF_CONFIG)
set out_dir $::env(HANDOFF_SDC_DIR)
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file join build $level]
}
set final_odb [file join $::env(BUILD_DIR) 6_final.odb]
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
  set final_odb $::env(FINAL_ODB)
}

# Modes and their files, as sign-off reads them, from the level's configuration and
# the files that it includes
proc read_modes {config} {
  set modes [dict create]
  set mode ""
  set in_mode 0
  set handle [open $config]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*include\s*=\s*(.*)$} $line -> files]} {
      foreach {quoted file} [regexp -all -inline {"([^"]+)"} $files] {
        set modes [dict merge $modes [read_modes $file]]
      }
    } elseif {[regexp {^\s*\[\[mode\]\]} $line]} {
      set mode ""
      set in_mode 1
    } elseif {[regexp {^\s*\[} $line]} {
      set in_mode 0
    } elseif {$in_mode && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> mode]} {
      dict set modes $mode {}
    } elseif {$in_mode && $mode ne "" && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> files]} {
      dict set modes $mode [lmap {quoted file} [regexp -all -inline {"([^"]+)"} $files] {set file}]
    }
  }
  close $handle
  return $modes
}
if {![file readable $config]} {
  error "$config is missing"
}
set modes [read_modes $config]
if {[dict size $modes] == 0} {
  error "$config names no mode"
}
dict for {mode files} $modes {
  if {[llength $files] == 0} {
    error "mode $mode of $level has no SDC"
  }
}
if {[info exists ::env(HANDOFF_MODES)] && $::env(HANDOFF_MODES) ne ""} {
  foreach mode $::env(HANDOFF_MODES) {
    if {![dict exists $modes $mode]} {
      error "$level has no mode $mode"
    }
  }
  set modes [dict filter $modes script {mode files} {expr {$mode in $::env(HANDOFF_MODES)}}]
}

# One session for each mode and corner
# A second SDC read into a session adds to the first, so each mode gets a session of
# its own. The port budgets' reference register is picked from the corners loaded, and
# sign-off loads one corner at a time, so each corner gets a session and a file too.
set handoff_corners {slow typical fast}
if {![info exists ::env(HANDOFF_MODE)]} {
  file mkdir $out_dir
  if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) [thread_count]
  }
  dict for {mode files} $modes {
    foreach corner $handoff_corners {
      exec env HANDOFF_MODE=$mode HANDOFF_CORNER=$corner [info nameofexecutable] -exit -no_init $script \
        >@ stdout 2>@ stderr
    }
  }
  exit
}

set mode $::env(HANDOFF_MODE)
set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname $script] setup.tcl]
set corner_name [dict get $corner_code $::env(HANDOFF_CORNER)]

# Final layout and its parasitics
# Finishing extracts the final database once, with the kit's one set of rules, and
# every corner reads that file.
read_db $final_odb
foreach corner $corners {
  set spef [file rootname $final_odb].spef
  if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
  }
  read_spef -corner $corner $spef
}

# Constraint commands, recorded as the mode's files run them
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
  set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
set calls {}
proc record_call {command_line operation} {
  lappend ::calls $command_line
}
foreach command $sdc_commands {
  if {[llength [info commands ::$command]] > 0} {
    trace add execution ::$command enter record_call
  }
}

# The mode's files find the register that the port budgets count from while they are
# read, at the tree's mean arrival, which they measure only with clock_tree_built set.
# The layout's clocks are propagated.
set procs_before [info procs]
set clock_tree_built 1
foreach file [dict get $modes $mode] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set sdc_procs {}
foreach name [info procs] {
  if {$name ni $procs_before} {
    lappend sdc_procs $name
  }
}

foreach command $sdc_commands {
  if {[llength [info commands ::$command]] > 0} {
    trace remove execution ::$command enter record_call
  }
}

# The same constraints, every object by name
set sdc_file [file join $out_dir ${design}_${mode}_$corner_name.sdc]
set written_file $sdc_file.written
write_sdc -digits 4 $written_file
set handle [open $written_file]
set written [split [read $handle] \n]
close $handle
file delete $written_file

# Objects of a recorded call by name, for constraints that write_sdc leaves out
proc object_search {type} {
  switch $type {
    Pin {return get_pins}
    Port {return get_ports}
    Instance {return get_cells}
    Net {return get_nets}
    Clock {return get_clocks}
    LibertyCell {return get_lib_cells}
    LibertyPort {return get_lib_pins}
  }
  error "a recorded constraint holds an object of type $type"
}
proc named_word {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return [list $word]
  }
  set search ""
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [list $word]
    }
    set item_search [object_search $type]
    if {$search ne "" && $search ne $item_search} {
      error "a recorded constraint mixes [string range $search 4 end] and [string range $item_search 4 end]"
    }
    set search $item_search
    lappend names [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
  }
  set names [lsort -unique $names]
  if {[llength $names] == 1} {
    set names [lindex $names 0]
  }
  return "\[$search [list $names]\]"
}

set written_commands {}
foreach line $written {
  if {[regexp {^\s*([a-z_]+)} $line -> command]} {
    dict set written_commands $command 1
  }
}
set left_out {}
set left_out_commands {}
foreach call $calls {
  set command [lindex $call 0]
  if {![dict exists $written_commands $command]} {
    lappend left_out [join [concat [list $command] [lmap word [lrange $call 1 end] {named_word $word}]]]
    lappend left_out_commands $command
  }
}

# Hand-off file
# A driving cell goes without its library, as the mode's files give it, so that the
# file does not name one corner's library.
set handle [open $sdc_file w]
puts $handle "# $design, $mode mode, $corner_name corner: constraints of the final layout, every object by name"
foreach line $written {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $handle $line
}
if {[llength $left_out] > 0} {
  puts $handle "# Constraints that write_sdc leaves out"
  foreach line $left_out {
    puts $handle $line
  }
}
close $handle

# No call into the checkout
# The file must run without the files that the mode's files source, and without
# the procedures that they define.
set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach name [concat source $sdc_procs] {
  if {[regexp -line "(^|\[\[;\])\\s*[string map {:: {}} $name]\\M" $text]} {
    error "$sdc_file still calls $name"
  }
}
set left_out_commands [lsort -unique $left_out_commands]
puts "Hand-off constraints of $level, mode $mode, corner $corner_name: $sdc_file ([llength $calls] constraint commands read,\
  [llength $left_out] added after write_sdc[expr {[llength $left_out] ? ": $left_out_commands" : ""}])"

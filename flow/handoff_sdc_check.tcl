# Timing of one level under one mode's constraints at one corner, from netlist, Liberty
# and SPEF alone

set started [clock milliseconds]

# A session that cannot time the level stops with its reason and exit status 2,
# apart from a Tcl error, which gives 1.
proc cannot_run {message} {
  puts "HANDOFF SDC CHECK CANNOT RUN: $message"
  exit 2
}

foreach name {CHECK_SOURCE CHECK_SDC CHECK_TOP CHECK_NETLIST CHECK_CORNER CHECK_LIBS CHECK_SPEF CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set source $::env(CHECK_SOURCE)
if {$source ni {handoff repository}} {
  cannot_run "CHECK_SOURCE is $source, not handoff or repository"
}
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

set lefs {}
if {[info exists ::env(CHECK_LEFS)]} {
  set lefs $::env(CHECK_LEFS)
}
set sdc_files $::env(CHECK_SDC)
set inputs [concat $lefs $sdc_files $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]]
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Layout and libraries
# LEF adds no timing, but lets the netlist link as it does in any session that reads it.
foreach lef $lefs {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set cells 0
set unlinked {}
foreach cell [get_cells *] {
  incr cells
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {$cells == 0} {
  cannot_run "$::env(CHECK_TOP) holds no cells"
}
if {[llength $unlinked] > 0} {
  cannot_run "[llength $unlinked] cells have no Liberty view, first [lindex $unlinked 0]"
}

proc read_parasitics {} {
  read_spef -corner $::corner $::env(CHECK_SPEF)
}
read_parasitics

# Constraints
# The searches are wrapped while the SDC is read, because a name that matches
# nothing only gives a warning. The repository's files count their port budgets
# from the propagated tree only with clock_tree_built set, and leave propagation to
# the flow. A load set after the parasitics is timed wrongly until they are read
# again.
set searches {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}
foreach command $searches {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {$source eq "repository"} {
  set clock_tree_built 1
}
puts "HANDOFF SDC CHECK: reading $sdc_files"
set sdc_error ""
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    set sdc_error $message
    break
  }
}
puts "HANDOFF SDC CHECK: read $sdc_files"
foreach command $searches {
  rename ::$command {}
  rename ::check_$command ::$command
}
if {$source eq "repository"} {
  set_propagated_clock [all_clocks]
}
read_parasitics
write_sdc [file join $out_dir resolved.sdc]

# Checks as sign-off makes them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Constraint gaps
# An input port that drives nothing has no path to check.
set setup_report [file join $out_dir check_setup.rpt]
check_setup -verbose > $setup_report
set gaps {}
set unconstrained {}
set unused_inputs 0
set section ""
set handle [open $setup_report]
while {[gets $handle line] >= 0} {
  set text [string trim $line]
  if {[regsub {^Warning: } $text {} warning]} {
    set section other
    if {[regexp {^There (is|are) \d+ unconstrained endpoints?\.$} $warning]} {
      set section unconstrained
    }
    if {$section eq "other"} {
      lappend gaps $warning
    }
    continue
  }
  if {$text eq ""} {
    continue
  }
  switch $section {
    unconstrained {
      set port [get_ports -quiet $text]
      if {$port ne "" && [get_property $port direction] eq "input"
          && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        incr unused_inputs
      } else {
        lappend unconstrained $text
      }
    }
    other {
      lappend gaps "  $text"
    }
    default {
      cannot_run "cannot read $setup_report: $text"
    }
  }
}
close $handle

# Parasitics
set annotation_report [file join $out_dir annotation.rpt]
report_parasitic_annotation > $annotation_report
set unannotated ""
set handle [open $annotation_report]
while {[gets $handle line] >= 0} {
  regexp {^Found (\d+) unannotated drivers} $line -> unannotated
}
close $handle
if {$unannotated eq ""} {
  cannot_run "cannot read $annotation_report"
}

# Worst slack of every endpoint and every port, each side
# With one corner loaded, a port's slack is the worst of the paths that start or end
# there at that corner.
set summary [list source $source sdc $sdc_files corner $corner cells $cells endpoints [sta::endpoint_count] \
  unannotated_drivers $unannotated unused_inputs $unused_inputs]
foreach side {max min} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set handle [open [file join $out_dir endpoints_$side.tsv] w]
  dict for {pin slack} $worst {
    puts $handle "$pin\t$slack"
  }
  close $handle
  set values [dict values $worst]
  lappend summary timed_$side [llength $values]
  lappend summary worst_$side [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]

  set ports 0
  set handle [open [file join $out_dir ports_$side.tsv] w]
  foreach port [get_ports *] {
    puts $handle "[get_full_name $port]\t[get_property $port direction]\t[get_property $port slack_$side]"
    incr ports
  }
  close $handle
  lappend summary ports_$side $ports
}

# Summary
lappend summary seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
set handle [open [file join $out_dir summary.tsv] w]
foreach {key value} $summary {
  puts $handle "$key\t$value"
}
if {$sdc_error ne ""} {
  puts $handle "sdc_error\t[string map {\n { }} $sdc_error]"
}
foreach search $unmatched {
  puts $handle "unmatched\t$search"
}
foreach gap $gaps {
  puts $handle "gap\t$gap"
}
foreach pin $unconstrained {
  puts $handle "unconstrained\t$pin"
}
puts $handle "complete\t1"
close $handle
puts "HANDOFF SDC CHECK: $source constraints timed in [dict get $summary seconds] s"

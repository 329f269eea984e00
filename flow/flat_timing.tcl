# Flat timing of the top with every bank expanded, one mode and one corner a session

set started [clock milliseconds]

# A run that cannot time the whole block stops with its reason and exit status 2,
# apart from a Tcl error, which gives 1.
proc cannot_run {message} {
  puts "FLAT CANNOT RUN: $message"
  exit 2
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LEFS FLAT_LIBS FLAT_OUT TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set sdc_file [file join constraints vlsu_$mode.sdc]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_file $::env(FLAT_SDC)
}
set inputs [list $sdc_file $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF)]
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $inputs] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Cells and the kit memory, without the bank's abstract, so that the bank links
# from its netlist
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}

# Libraries of the corner
# The kit memory has only a typical view, which serves both corners.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both levels' netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier vlsu

# Each bank instance must hold the bank's netlist. The hierarchy gives each
# instance a module of its own, named after the bank's.
set banks {}
foreach instance [get_cells -filter {is_hierarchical == 1} u_bank*] {
  set bank [get_full_name $instance]
  if {[string first / $bank] >= 0 || ![string match vlsu_bank* [get_property $instance ref_name]]} {
    continue
  }
  if {[llength [get_cells -quiet $bank/*]] == 0} {
    cannot_run "$bank holds no cells"
  }
  lappend banks $bank
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  cannot_run "found [llength $banks] bank instances, not 8"
}

# Parasitics
# Each bank instance takes the bank's own extraction under its path. A bank can be
# left out (FLAT_LEAVE_OUT) to show that the annotation check stops the run.
set left_out {}
if {[info exists ::env(FLAT_LEAVE_OUT)]} {
  set left_out $::env(FLAT_LEAVE_OUT)
}
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach bank $::banks {
    if {$bank ni $::left_out} {
      read_spef -path $bank $::env(BANK_SPEF)
    }
  }
}
read_parasitics

# Constraints of the mode
# The port budgets count from the mean arrival of the propagated tree, which the
# SDC measures only with clock_tree_built set. A load set after the parasitics is
# timed wrongly until they are read again.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# The register that the port budgets of clk count from
set clk_reference [get_full_name [lindex [at_mean_arrival clk] end]]

# The banks' kit memories have only a typical view, so they get twice the
# derate, as in the bank's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# The bank's own mode register. The bank holds it by case analysis in the modes
# that fix it, so each bank instance does the same here.
foreach bank $banks {
  set select_pin [get_pins -of_objects [get_cells $bank/mbist_select*] -filter {direction == output}]
  if {[llength $select_pin] != 1} {
    cannot_run "$bank has no single MBIST select register"
  }
  set select_off [string match *QN [get_full_name $select_pin]]
  switch $mode {
    func {
      set_case_analysis $select_off $select_pin
    }
    mbist {
      set_case_analysis [expr {!$select_off}] $select_pin
    }
  }
}

# A shorter clk period, for the self-test
if {[info exists ::env(FLAT_PERIOD_SCALE)] && $::env(FLAT_PERIOD_SCALE) ne ""} {
  set clk [get_clocks clk]
  set period [expr {[get_property $clk period] * $::env(FLAT_PERIOD_SCALE)}]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  puts "clk period scaled to $period"
}

# Checks as sign-off makes them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotation
# Every loaded net inside the banks and at the top must carry extracted wires. A
# driver with no load has nothing to extract, like the unused carry outputs of
# the adders, and is not counted.
set annotation_report [file join $out_dir annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_report
set unannotated {}
set handle [open $annotation_report]
set found 0
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) } $line]} {
    incr found
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter {direction == input}]] > 0} {
    lappend unannotated $name
  }
}
close $handle
if {$found != 2} {
  cannot_run "cannot read $annotation_report"
}
if {[llength $unannotated] > 0} {
  cannot_run "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# Constraint gaps
# An input port that drives nothing has no path to check. Any other unconstrained
# endpoint, and any other warning, means that the mode's constraints do not reach
# part of the block.
set setup_report [file join $out_dir check_setup.rpt]
check_setup -verbose > $setup_report
set unused_inputs 0
set unconstrained {}
set warnings {}
set section ""
set handle [open $setup_report]
while {[gets $handle line] >= 0} {
  set text [string trim $line]
  if {[regsub {^Warning: } $text {} warning]} {
    set section [expr {[regexp {^There (is|are) \d+ unconstrained endpoints?\.$} $warning] ? "unconstrained" : "other"}]
    if {$section eq "other"} {
      lappend warnings $warning
    }
    continue
  }
  if {$text eq "" || $section eq "other"} {
    continue
  }
  if {$section eq ""} {
    cannot_run "cannot read $setup_report: $text"
  }
  set port [get_ports -quiet $text]
  if {$port ne "" && [get_property $port direction] eq "input" \
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    incr unused_inputs
  } else {
    lappend unconstrained $text
  }
}
close $handle

# Reports
# Setup and hold are both reported at each corner, the worst five paths of each
# group with the clock trees of both levels expanded.
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 \
  > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 \
  > [file join $out_dir hold.rpt]

# Paths across the bank boundary, in each direction
set into_banks [get_pins -of_objects [get_cells $banks] -filter {direction == input}]
set into_banks [lsearch -all -inline -not -glob [lmap pin $into_banks {get_full_name $pin}] */clk]
set out_of_banks [lmap pin [get_pins -of_objects [get_cells $banks] -filter {direction == output}] {get_full_name $pin}]
set crossing_report [file join $out_dir crossing.rpt]
file delete $crossing_report
set crossing {}
foreach {direction pins} [list into_banks $into_banks out_of_banks $out_of_banks] {
  foreach side {max min} {
    report_checks -path_delay $side -through [get_pins $pins] -group_path_count 3 -format full_clock_expanded \
      -fields $fields -digits 1 >> $crossing_report
    set worst [lindex [find_timing_paths -path_delay $side -through [get_pins $pins] -sort_by_slack] 0]
    if {$worst eq ""} {
      cannot_run "no timed path $direction"
    }
    dict set crossing ${direction}_$side [get_property $worst slack]
    dict set crossing ${direction}_${side}_path \
      "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  }
}

# Clock insertion
# Each register's arrival is taken midway between early and late, as the port
# budgets take it. The macros' clock pins are left out.
set insertion [dict create top {} bank {}]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set level [expr {[string match u_bank* [get_full_name $pin]] ? "bank" : "top"}]
  dict lappend insertion $level [expr {($late + $early) / 2.0}]
}
proc mean {values} {
  if {[llength $values] == 0} {
    return nan
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set bank_clock {}
foreach bank $banks {
  set pin [get_pins $bank/clk]
  lappend bank_clock [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
report_clock_latency -include_internal_latency -digits 1 > [file join $out_dir clock.rpt]

# Summary
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set peak_kb 0
set handle [open /proc/self/status]
while {[gets $handle line] >= 0} {
  regexp {^VmHWM:\s+(\d+) kB} $line -> peak_kb
}
close $handle
set summary [list \
  mode $mode \
  corner $corner \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
  hold_violations [sta::endpoint_violation_count min] \
  endpoints [sta::endpoint_count] \
  unconstrained [llength $unconstrained] \
  unused_inputs $unused_inputs \
  unannotated [llength $unannotated] \
  banks [llength $banks] \
  clk_reference $clk_reference \
  into_banks_setup_ps [format %.1f [dict get $crossing into_banks_max]] \
  into_banks_hold_ps [format %.1f [dict get $crossing into_banks_min]] \
  out_of_banks_setup_ps [format %.1f [dict get $crossing out_of_banks_max]] \
  out_of_banks_hold_ps [format %.1f [dict get $crossing out_of_banks_min]] \
  into_banks_setup_path [dict get $crossing into_banks_max_path] \
  out_of_banks_setup_path [dict get $crossing out_of_banks_max_path] \
  into_banks_hold_path [dict get $crossing into_banks_min_path] \
  out_of_banks_hold_path [dict get $crossing out_of_banks_min_path] \
  top_insertion_ps [format %.1f [mean [dict get $insertion top]]] \
  bank_insertion_ps [format %.1f [mean [dict get $insertion bank]]] \
  bank_clock_pin_ps [format "%.1f %.1f" [tcl::mathfunc::min {*}$bank_clock] [tcl::mathfunc::max {*}$bank_clock]] \
  seconds [format %.0f $seconds] \
  peak_mb [expr {$peak_kb / 1024}]]
set handle [open [file join $out_dir summary.tsv] w]
foreach {key value} $summary {
  puts $handle "$key\t$value"
}
foreach name $unconstrained {
  puts $handle "unconstrained_endpoint\t$name"
}
foreach warning $warnings {
  puts $handle "constraint_warning\t$warning"
}
close $handle
puts [format "flat %-7s %-4s setup %8s ps  hold %8s ps  endpoints %d  unconstrained %d  %s s  %s MB" \
  $mode $corner [dict get $summary setup_wns_ps] [dict get $summary hold_wns_ps] \
  [dict get $summary endpoints] [llength $unconstrained] [dict get $summary seconds] [dict get $summary peak_mb]]

# scan_en timing in one mode: every sink of the scan-enable tree timed at SS and FF

set corners {slow fast}
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_def $::env(DEF)
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Sinks of the tree
# The walk passes buffers and inverters, so the sinks are the SE pins of the scan flops
# and clock gates and, at the top, the banks' scan_en pins.
set sinks {}
set seen [dict create]
set nets [get_nets -of_objects [get_ports scan_en]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set name [get_full_name $cell]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    } else {
      lappend sinks $pin
    }
  }
}

# Slack at every sink
# An untimed pin reads as infinite slack, which a case analysis on scan_en gives all of them.
set untimed {}
set flops 0
set worst_setup 1e30
set worst_hold 1e30
foreach pin $sinks {
  if {[get_property $pin lib_pin_name] eq "SE" && [regexp {^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr flops
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || abs($setup) > 1e20
      || ![string is double -strict $hold] || abs($hold) > 1e20} {
    lappend untimed [get_full_name $pin]
    continue
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}

set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*"]]
puts "scan_en sinks: [llength $sinks], scan flops among them: $flops of $scan_flops, untimed: [llength $untimed]"
foreach pin [lrange $untimed 0 9] {
  puts "untimed: $pin"
}
if {[llength $untimed] == 0 && [llength $sinks] > 0} {
  puts [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
  report_checks -from [get_ports scan_en] -path_delay max -corner slow -format end
  report_checks -from [get_ports scan_en] -path_delay min -corner fast -format end
}

if {[llength $sinks] == 0 || $flops < $scan_flops || [llength $untimed] > 0} {
  puts "SCAN_EN FAIL"
  exit 1
}
puts "SCAN_EN PASS"

# Setup slack where ECO 2 will gate, and the spare clusters nearest to it
#
# Timed at SS in func mode on the final top with sign-off's own extraction, so that the
# figures are sign-off's and not the flow's.

set corners {slow}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db [file join $build_dir 6_final.odb]
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SIGNOFF_SPEF)

# Endpoint groups
# The parity error enters the completion logic at its error flags and the parity log at
# its count and address registers, and the register file's read data leaves through
# rdata_q. The report gives each group's centre, since the completion logic settles in
# the south strip and the register file in the west region.
set groups {
  "completion error flags" {u_core.u_complete.error*}
  "parity count" {u_csr.parity_count_q*}
  "parity address" {u_csr.parity_addr_q*}
  "register read data" {u_csr.rdata_q*}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cluster centres from their cells
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set centres [dict create]
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[dict size $centres] == 0} {
  error "the top has no spare clusters"
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set report [open $::env(REPORT) w]
puts $report [format "%-24s %5s %10s  %-44s %s" group flops "slack ps" "worst endpoint" "nearest clusters (um)"]
foreach {group pattern} $groups {
  set flops {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] == 0} {
    error "no register matches $pattern"
  }
  set worst_slack Inf
  set worst_pin ""
  foreach flop $flops {
    set pin [get_pins -of_objects $flop -filter "direction == input && name == D"]
    set slack [get_property $pin slack_max]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
  }

  # Centre of the group, and the clusters nearest to it
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set box [[$block findInst [get_full_name $flop]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set group_x [expr {$sum_x / [llength $flops]}]
  set group_y [expr {$sum_y / [llength $flops]}]
  set distances {}
  dict for {cluster centre} $centres {
    lassign $centre x y
    lappend distances [list $cluster [expr {hypot($x - $group_x, $y - $group_y)}]]
  }
  set nearest [lmap entry [lrange [lsort -real -index 1 $distances] 0 2] {
    format "%s %.1f" {*}$entry
  }]
  puts $report [format "%-24s %5d %10.1f  %-44s %s" $group [llength $flops] $worst_slack $worst_pin \
    [join $nearest ", "]]
  puts $report [format "%-24s %5s %10s  centre %.1f %.1f um" "" "" "" $group_x $group_y]
}
close $report
puts [read [open $::env(REPORT)]]

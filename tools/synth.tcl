# Synthesis of one level at the slow corner

set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)

# Libraries, cells first since the first sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, with their own polarity, so that the netlist can be
# checked register by register against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESETS)

# Sources
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SOURCES)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the clocks are
# taken as ideal; an estimated tree would lend input paths its latency
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, the always-enabled ones too
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "Clock gates kept: [llength $gates]"

synthesize -stages $reports/stages

# Reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_check_types -violators > $reports/electrical.txt

# Instances by threshold voltage
array set flavour {}
set macros 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> vt]} {
    incr flavour($vt)
    incr total
  } else {
    incr macros
  }
}
set file [open $reports/vt.txt w]
puts $file [format "%-6s %8s %7s" flavour cells share]
foreach {vt name} {L LVT R RVT SL SLVT SRAM SRAM} {
  set count [expr {[info exists flavour($vt)] ? $flavour($vt) : 0}]
  puts $file [format "%-6s %8d %6.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $file [format "%-6s %8d" cells $total]
puts $file [format "%-6s %8d" macros $macros]
close $file

write_netlist $netlist
write_register_record $reports/registers.tsv

# The first synthesis of a level keeps its counts for the record
set first [file join $reports first]
if {![file exists $first]} {
  file mkdir $first
  foreach name {results.txt cells.txt vt.txt estimate.txt} {
    file copy $reports/$name $first/$name
  }
}

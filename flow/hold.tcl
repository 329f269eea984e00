# Hold repair with a record of the cells that it adds

# Each stage that repairs hold lists the instances that each of its hold repairs added,
# with their cells, so that the hold buffers can be counted in the final layout.
set hold_record [file join $report_dir hold_cells_$stage.tsv]
set hold_repairs 0
set record [open $hold_record w]
puts $record "instance\tmaster\trepair"
close $record

proc repair_hold {args} {
  global hold_record hold_repairs
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold {*}$args
  incr hold_repairs
  set record [open $hold_record a]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$hold_repairs"
      incr added
    }
  }
  close $record
  puts "Hold repair $hold_repairs added $added cells"
}

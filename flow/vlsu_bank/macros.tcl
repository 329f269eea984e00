# Macro placement
#
# Requests enter at the pin edge, pass the slots and the write queue, and reach the
# macros, which stand upright along the back edge (north, toward the block's centre
# line). Macro m serves word index bits [1:0] = m, and they go west to east in that
# order. The west pair turns its pins east and the east pair west, so that every pin
# edge looks into a column of logic: one column in front of each outer macro and a wider
# shared one in the middle.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 4} {
  error "expected four macros in the bank, found [llength $macros]"
}

# Pin edge of the master, from its signal pins
set master [[lindex $macros 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set pin_x 0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
  incr pin_count
}
set pins_on_left [expr {$pin_x / $pin_count < $macro_width / 2}]
if {$pins_on_left} {
  set facing_east MY
  set facing_west R0
} else {
  set facing_east R0
  set facing_west MY
}

# Columns in front of the pin edges
set site_width [expr {round(0.054 * $dbu)}]
set free [expr {$core_right - $core_left - 4 * $macro_width}]
set column [expr {max($free / 4, round($macro_column_min * $dbu))}]
set column [expr {(($column + $site_width - 1) / $site_width) * $site_width}]
set middle [expr {$free - 2 * $column}]
if {$middle < $column} {
  error "bank too narrow for its macro columns: middle column [expr {$middle / double($dbu)}] um"
}

# Places on whole sites, and heights on a common step of rows and M4 tracks (2.16 um),
# so that the macro pins sit on tracks
set x_positions {}
foreach x [list \
  $core_left \
  [expr {$core_left + $macro_width + $column}] \
  [expr {$core_right - 2 * $macro_width - $column}] \
  [expr {$core_right - $macro_width}]] {
  lappend x_positions [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
}
set orientations [list $facing_east $facing_east $facing_west $facing_west]
set y_step [expr {round(2.16 * $dbu)}]
set y [expr {(($core_top - $macro_height) / $y_step) * $y_step}]

foreach entry $macros x $x_positions orientation $orientations {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}
puts [format "Macro columns %.3f, %.3f and %.3f um" [expr {double($column) / $dbu}] [expr {double($middle) / $dbu}] [expr {double($column) / $dbu}]]

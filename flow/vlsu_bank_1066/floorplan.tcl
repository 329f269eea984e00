# Bank outline of the 1066 MHz grade, set to the 933 MHz grade's

set block [ord::get_db_block]
set dbu [$block getDefUnits]

lassign $die_size die_width die_height
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Utilization as the 933 MHz grade's floorplan counts it, with every flop as its scan twin
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFH* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "Bank outline %.3f x %.3f um, cells %.1f um2 with scan, macros %.1f um2, utilization %.3f" \
  $die_width $die_height $cell_area $macro_area [expr {($cell_area + $macro_area) / $core_area}]]

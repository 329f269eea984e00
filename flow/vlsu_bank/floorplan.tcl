# Bank outline from its own cell count

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Cell and macro area, with every flop already counted as its scan twin
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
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

# Core at the target utilization and aspect ratio
# The cell area is grown by what taps and repairs add in placement. Widths step by
# 0.432 um (eight sites, nine M5 tracks) and heights by two rows, so that both die edges
# fall on sites and M5 tracks and the rows come in pairs.
set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $target_utilization}]
set die_width [expr {sqrt($core_area * $aspect_ratio) + 2 * $core_margin}]
set die_height [expr {sqrt($core_area / $aspect_ratio) + 2 * $core_margin}]
set die_width [expr {round($die_width / 0.432) * 0.432}]
set die_height [expr {round($die_height / 0.54) * 0.54}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Bank outline %.3f x %.3f um, cells %.1f um2 with scan, macros %.1f um2" \
  $die_width $die_height $cell_area $macro_area]

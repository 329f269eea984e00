# Top outline from the bank's abstract

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bank size, from the masters of the block instances
set bank_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [$inst getMaster]
  }
}
set bank_masters [lsort -unique $bank_masters]
if {[llength $bank_masters] != 1} {
  error "expected one bank master at the top, found [llength $bank_masters]"
}
set bank_master [lindex $bank_masters 0]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Steps of the outline
# Across, 0.432 um is eight sites and nine M5 tracks, so every bank edge falls on a site
# and its M5 pins on the top's tracks. Up, 0.54 um is a pair of rows, so the rails keep
# their order above and below each bank.
set x_step 0.432
set y_step 0.54
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set west [snap $west_region $x_step]
set east [snap $east_region $x_step]
set gap_x [snap $channel_x $x_step]
set south_strip [snap $south_strip_width $y_step]
set north_strip [snap $north_strip_width $y_step]
set gap_y [snap $channel_y $y_step]
if {$gap_x > $channel_max || $gap_y > $channel_max} {
  error "channels of $gap_x and $gap_y um exceed $channel_max um"
}

set die_width [expr {$west + 4 * $bank_width + 3 * $gap_x + $east}]
set die_height [expr {$south_strip + $north_strip + 2 * $bank_height + $gap_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Top outline %.3f x %.3f um (%.2f:1), banks %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height]
puts [format "West region %.3f, east region %.3f, strips %.3f and %.3f, channels %.3f and %.3f um" \
  $west $east $south_strip $north_strip $gap_x $gap_y]

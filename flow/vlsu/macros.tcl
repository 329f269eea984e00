# Bank placement
#
# Two rows of four banks between the strips. The south row (banks 0 to 3, west to east)
# stands upright with its pins on the south edge; the north row (banks 4 to 7) is mirrored
# about the x axis, so its pins face the north strip and the macros of both rows stand
# back to back along the centre line.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set row_places [list $south_strip [expr {$south_strip + $bank_height + $gap_y}]]
set placed {}
foreach row $bank_rows orientation $bank_orientations y $row_places {
  set column 0
  foreach name $row {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "bank instance $name is missing"
    }
    if {[$inst getMaster] ne $bank_master} {
      error "$name is a [[$inst getMaster] getName], not a [$bank_master getName]"
    }
    set x [expr {$west + $column * ($bank_width + $gap_x)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo

    # place_macro may move a copy onto the tracks; the strips and channels are derived
    # from the places asked for, so any move is an error.
    set box [$inst getBBox]
    set moved [expr {max(abs([$box xMin] - round($x * $dbu)), abs([$box yMin] - round($y * $dbu)))}]
    if {$moved > 0} {
      error [format "%s moved %.3f um off (%.3f, %.3f)" $name [expr {double($moved) / $dbu}] $x $y]
    }
    puts [format "Bank %s at (%.3f, %.3f) %s" $name $x $y [$inst getOrient]]
    lappend placed $name
    incr column
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master && [$inst getName] ni $placed} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "banks without a place: $unplaced"
}

# Channels
# The rows in the channels between the banks of a row are too short to keep, so the tap
# step drops them. The rows of the channel between the bank rows are cut back to the
# regions here. No net needs a buffer between the rows, because both strips are fed
# from the west region, and a blockage there would still hold taps.
set bank_west [expr {round($west * $dbu)}]
set bank_east [expr {round(($west + 4 * $bank_width + 3 * $gap_x) * $dbu)}]
set centre_south [expr {round(($south_strip + $bank_height) * $dbu)}]
set centre_north [expr {round(($south_strip + $bank_height + $gap_y) * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $centre_south || [$box yMax] > $centre_north} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL \
    [expr {($bank_west - $left) / $site_width}] $site_width
  odb::dbRow_create $block ${name}_east $site $bank_east $y $orient HORIZONTAL \
    [expr {($right - $bank_east) / $site_width}] $site_width
  incr cut_rows
}
puts "Channel between the bank rows: $cut_rows rows cut back to the regions"

# Regions and strips as built
set die_top [expr {$south_strip + $north_strip + 2 * $bank_height + $gap_y}]
set die_right [expr {$west + 4 * $bank_width + 3 * $gap_x + $east}]
set bank_right [expr {$west + 4 * $bank_width + 3 * $gap_x}]
set report [open [file join $report_dir 1_floorplan_regions.rpt] w]
puts $report "area          x0        y0        x1        y1"
foreach {name box} [list \
  "west region" [list 0 0 $west $die_top] \
  "east region" [list $bank_right 0 $die_right $die_top] \
  "south strip" [list $west 0 $bank_right $south_strip] \
  "north strip" [list $west [expr {$die_top - $north_strip}] $bank_right $die_top] \
  "centre channel" [list $west [expr {$south_strip + $bank_height}] $bank_right \
    [expr {$south_strip + $bank_height + $gap_y}]]] {
  puts $report [format "%-13s %9.3f %9.3f %9.3f %9.3f" $name {*}$box]
}
close $report

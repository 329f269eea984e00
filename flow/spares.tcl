# Spare cell clusters
#
# A later fix in the metal and via layers alone needs gates already in the base layers.
# Clusters of spare cells are spread over the standard-cell area by where the placed logic
# lies, so that every cell has a cluster within spare_distance. Each cluster is placed in
# one row at the nearest free span and fixed there, and the next legalization moves the
# cells that it covers.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cells of one cluster, in the order they stand in the row, with the tie cell that each
# one's inputs take. NAND, AOI and inverter inputs sit high and the rest low, so that the
# two tie nets carry about the same load.
set spare_cluster {
  dff1 DFFHQNx1 low
  dff2 DFFHQNx1 low
  nand1 NAND2x1 high
  nand2 NAND2x1 high
  nor1 NOR2x1 low
  nor2 NOR2x1 low
  aoi AOI22x1 high
  oai OAI22x1 low
  xor XOR2x1 low
  inv1 INVx2 high
  inv2 INVx2 high
  buf BUFx4 low
  tielo TIELOx1 {}
  tiehi TIEHIx1 {}
}
set spare_flavour R

# Standard cells, counted in bins
set bin_size 2.0
set bin_step [expr {round($bin_size * $dbu)}]
set bins [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_step}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $bin_step}]]
  dict incr bins $key
  incr cell_count
}
set points {}
dict for {key weight} $bins {
  lassign $key bin_x bin_y
  lappend points [list [expr {($bin_x + 0.5) * $bin_size}] [expr {($bin_y + 0.5) * $bin_size}] $weight]
}

# Distance from a point to its nearest centre
proc nearest_centre {x y centres} {
  set best_distance Inf
  set best_index -1
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  list $best_index $best_distance
}

# Centres weighted by the logic around them, a few rounds at a time
proc settle_centres {points centres rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y weight
      set index [lindex [nearest_centre $x $y $centres] 0]
      lassign [lindex $sums $index] sum_x sum_y sum_weight
      lset sums $index [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] \
        [expr {$sum_weight + $weight}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y sum_weight
      if {$sum_weight > 0} {
        lappend moved [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
      } else {
        lappend moved $centre
      }
    }
    set centres $moved
  }
  return $centres
}

proc farthest_point {points centres} {
  set worst {0 0 -1}
  foreach point $points {
    lassign $point x y
    set distance [lindex [nearest_centre $x $y $centres] 1]
    if {$distance > [lindex $worst 2]} {
      set worst [list $x $y $distance]
    }
  }
  return $worst
}

# Cluster count
# The share sets the first count. Centres start from the logic's heaviest bin and then
# the point farthest from those chosen, and settle on the logic. While some cell is still
# beyond spare_distance, a cluster is added there.
set cluster_size [expr {[llength $spare_cluster] / 3}]
set cluster_count [expr {max(1, round($spare_share * $cell_count / $cluster_size))}]
set heaviest [lindex [lsort -integer -decreasing -index 2 $points] 0]
set centres [list [lrange $heaviest 0 1]]
while {[llength $centres] < $cluster_count} {
  lappend centres [lrange [farthest_point $points $centres] 0 1]
}
set centres [settle_centres $points $centres 12]
while {1} {
  set worst [farthest_point $points $centres]
  if {[lindex $worst 2] <= $spare_distance - $bin_size} {
    break
  }
  lappend centres [lrange $worst 0 1]
  set centres [settle_centres $points $centres 4]
}

puts [format "Spare clusters: %d for %d cells, farthest bin %.1f um from a cluster" \
  [llength $centres] $cell_count [lindex $worst 2]]

# Free spans of each row
# A cluster may not cover a fixed cell (taps, macros, port buffers) or a placement
# blockage, nor another cluster.
set masters {}
set cluster_width 0
foreach {role cell tie} $spare_cluster {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the library"
  }
  lappend masters $master
  incr cluster_width [$master getWidth]
}
set rows [dict create]
set rows_at [dict create]
set row_base Inf
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows $row_index [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] {} [$box yMin]]
  dict lappend rows_at [$box yMin] $row_index
  incr row_index
  set row_base [expr {min($row_base, [$box yMin])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spans taken in the rows that a box covers
proc take_box {x_low y_low x_high y_high} {
  upvar #0 rows rows rows_at rows_at row_base row_base row_height row_height
  set row_y [expr {$row_base + max(0, ($y_low - $row_base) / $row_height) * $row_height}]
  for {} {$row_y < $y_high} {incr row_y $row_height} {
    if {![dict exists $rows_at $row_y]} {
      continue
    }
    foreach name [dict get $rows_at $row_y] {
      set entry [dict get $rows $name]
      lassign $entry row row_low row_high
      if {$row_low < $x_high && $row_high > $x_low} {
        dict set rows $name [lreplace $entry 4 4 [concat [lindex $entry 4] [list [list $x_low $x_high]]]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[info exists port_buffers]} {
  foreach inst $port_buffers {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free span to a centre, searched outwards from it in each row near enough
proc find_span {centre_x centre_y width rows row_height} {
  set best {}
  set best_cost Inf
  dict for {name entry} $rows {
    lassign $entry row x_low x_high site blocking row_y
    set row_cost [expr {abs($row_y + $row_height / 2.0 - $centre_y)}]
    if {$row_cost >= $best_cost || $x_high - $x_low < $width} {
      continue
    }
    # The start is the site nearest the centre within the row, so a candidate's distance
    # grows with the step on either side.
    set start [expr {$x_low + round(($centre_x - $width / 2.0 - $x_low) / $site) * $site}]
    set start [expr {min(max($start, $x_low), $x_high - $width)}]
    for {set step 0} {1} {incr step} {
      set candidates {}
      foreach candidate [lsort -unique [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]]] {
        if {$candidate >= $x_low && $candidate + $width <= $x_high} {
          lappend candidates [list $candidate [expr {$row_cost + abs($candidate + $width / 2.0 - $centre_x)}]]
        }
      }
      set candidates [lsort -real -index 1 $candidates]
      if {[llength $candidates] == 0 || [lindex $candidates 0 1] >= $best_cost} {
        break
      }
      set found 0
      foreach entry $candidates {
        lassign $entry candidate cost
        if {$cost >= $best_cost} {
          continue
        }
        set clear 1
        foreach interval $blocking {
          if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $row $candidate]
          set best_cost $cost
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# One cluster at the nearest free span to a centre, its inputs tied
proc place_cluster {centre_x centre_y} {
  upvar #0 block block dbu dbu rows rows row_height row_height cluster_width cluster_width \
    spare_cluster spare_cluster masters masters clock_net clock_net cluster_index cluster_index \
    spare_count spare_count
  set span [find_span [expr {$centre_x * $dbu}] [expr {$centre_y * $dbu}] $cluster_width $rows $row_height]
  if {$span eq ""} {
    error [format "no free row span for a spare cluster near %.1f %.1f um" $centre_x $centre_y]
  }
  lassign $span row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set cluster [format "spare_c%02d" $cluster_index]

  set tie_nets [dict create]
  foreach {kind pin} {low L high H} {
    dict set tie_nets $kind [odb::dbNet_create $block ${cluster}_tie_$kind]
  }
  foreach {role cell tie} $spare_cluster master $masters {
    set inst [odb::dbInst_create $block $master ${cluster}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    incr spare_count
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst getITerm $mterm]
      set pin [$mterm getName]
      if {$role eq "tielo" && $pin eq "L"} {
        $iterm connect [dict get $tie_nets low]
      } elseif {$role eq "tiehi" && $pin eq "H"} {
        $iterm connect [dict get $tie_nets high]
      } elseif {[$mterm getIoType] eq "INPUT" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $tie_nets $tie]
      }
    }
    # Spare gates are held as they stand. Flops stay free of dont_touch, which would keep
    # the tree builder from balancing their clock pins.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {kind net} $tie_nets {
    $net setDoNotTouch 1
  }
  take_box [lindex $span 1] $y [expr {[lindex $span 1] + $cluster_width}] [expr {$y + $row_height}]
  incr cluster_index
}

# Clusters, west to east and south to north
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]
set clock_net [[$block findBTerm clk] getNet]
set cluster_index 0
set spare_count 0
foreach centre $centres {
  place_cluster {*}$centre
}

# Clock ports
# The tree builder puts each clock's root buffer at its port, after the spares. A port
# whose nearest spare ends up beyond spare_distance less one bin gets a cluster of its own.
set spare_points {}
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [lindex [nearest_centre $port_x $port_y $spare_points] 1]
      if {$distance > $spare_distance - $bin_size} {
        puts [format "Clock port %s is %.1f um from a spare, a cluster is added there" \
          [$bterm getName] $distance]
        place_cluster $port_x $port_y
      }
    }
  }
}

# Every input of a spare on a net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare input [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
puts [format "Spare cells: %d in %d clusters, %.2f%% of %d cells" $spare_count $cluster_index \
  [expr {100.0 * $spare_count / $cell_count}] $cell_count]

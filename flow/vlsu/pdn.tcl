# Top power grid
#
# Rails on M1 and M2 and straps on M5 and M6 feed the cells of the strips and regions.
# M7 straps run north-south over the whole block and take vias down to the banks' M6
# supply pins and up to an M8 and M9 mesh, which is fed by bumps on a 50 um pitch. The
# bumps alternate between VDD and VSS along both rows and columns, and each one lands on
# the M9 straps of its own net under its pad.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps, centred on the die
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M8 and M9 straps alternate every 0.1 bump pitches, with VDD straps under every bump
# column, so that a VDD bump covers one VDD strap and a VSS bump the two VSS straps beside
# its centre. pdngen takes the offset to the centre of the first strap.
set top_strap_width 1.6
set top_strap_pitch [expr {0.2 * $bump_pitch}]
set top_strap_gap [expr {$top_strap_pitch / 2 - $top_strap_width}]
set m9_offset [expr {fmod($first_x - $core_left, $top_strap_pitch)}]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps stand at half the bank's pitch, which lowers the drop from the rails of the
# strips and regions up to the mesh.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M8 -width $top_strap_width -spacing $top_strap_gap \
  -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $top_strap_width -spacing $top_strap_gap \
  -pitch $top_strap_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the V6 and V8 cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# The M7 straps cross each bank's M6 supply pins and join them with vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers [list $bank_power_layer M7] -cut_pitch 0.078

# Power sources for sign-off
# Each bump feeds the straps of its net under its pad at points 2 um apart.
set sources [dict create VDD {} VSS {}]
set bump_list {}
set reach [expr {($bump_pad - $top_strap_width) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    lappend bump_list [list $net $x $y]
    set first_strap [expr {$net eq "VDD" ? 0.0 : $top_strap_pitch / 2}]
    for {set strap [expr {$x + $first_strap - $top_strap_pitch}]} {$strap <= $x + $reach} {set strap [expr {$strap + $top_strap_pitch}]} {
      if {abs($strap - $x) > $reach + 1e-6} {
        continue
      }
      for {set offset [expr {-$bump_pad / 2 + 1}]} {$offset <= $bump_pad / 2 - 1 + 1e-6} {set offset [expr {$offset + 2}]} {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $power_pin_layer $strap [expr {$y + $offset}]]
      }
    }
  }
}

set toml [open [file join $build_dir power_sources.toml] w]
puts $toml "# Bumps on a [format %g $bump_pitch] um pitch, [llength $bump_list] in all, each fed over its [format %g $bump_pad] um pad"
foreach entry $bump_list {
  puts $toml [format "# bump %s %.3f %.3f" {*}$entry]
}
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $toml

puts [format "Bumps: %d columns from x %.3f, %d rows from y %.3f, %d VDD and %d VSS" \
  $columns $first_x $rows $first_y \
  [llength [lsearch -all -index 0 $bump_list VDD]] [llength [lsearch -all -index 0 $bump_list VSS]]]

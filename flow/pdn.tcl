# Power grid stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 1_floorplan.odb

source [file join $level_dir pdn.tcl]
pdngen

# Every supply net must reach every cell and macro
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_pdn

# Final netlist of a level, for gate-level simulation and hand-off

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 6_final.odb

# Fill, taps and end caps carry no logic and are left out
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file join $build_dir 6_final.v]

# Bank power grid, as in the 933 MHz grade

source [file join $flow_dir vlsu_bank pdn.tcl]

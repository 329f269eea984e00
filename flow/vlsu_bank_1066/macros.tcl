# Bank macro placement, as in the 933 MHz grade

source [file join $flow_dir vlsu_bank macros.tcl]

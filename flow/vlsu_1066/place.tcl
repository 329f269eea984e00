# Top placement settings, as in the 933 MHz grade

source [file join $flow_dir vlsu place.tcl]

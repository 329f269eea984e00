# Top level settings, 1066 MHz grade
#
# The grade starts from release 1.1's settings, and its own changes follow them.

source [file join $flow_dir vlsu config.tcl]

# The banks are the grade's own partition.
set partition_levels {vlsu_bank vlsu_bank_1066}

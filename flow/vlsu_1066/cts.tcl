# Top clock tree settings, 1066 MHz grade

source [file join $flow_dir vlsu cts.tcl]

# No bound on the distance between tree cells
# Within 60 um the builder laid chains of single-fanout buffers along the strips, 23 to 28
# levels deep, which put the registers 543 to 724 ps behind the clock port. On paths
# between the top's registers and into the banks, 5% of the part that launch and capture
# do not share then cost more than the grade has. Unbounded, the tree was 7 to 10 levels
# and 347 to 504 ps deep, setup after the tree's repairs rose from -88.4 to -5.1 ps and the
# hold repairs added 724 cells instead of 2,086, while the port registers stayed as near
# the mean arrival as in release 1.1 (runs top1066-1 and top1066-2).
unset clock_buffer_distance

# Register clock pins more than 40 um from their leaf get a buffer beside them.
set clock_pin_reach 40

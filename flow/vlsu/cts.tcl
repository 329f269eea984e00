# Top level clock tree settings

# Bank clock pins
# The banks' clock pins lie a bank width apart along the strips. The builder has driven two
# of them from one leaf cell 47 and 69 um away, and single ones from cells 75 um off.
# Routed, that shared leaf gave 78 ps of slew at slow where 52 ps was estimated, while pins
# within 31 um of their leaf cell stayed under 40 ps.
set macro_clock_reach 40

# Spares in a level whose settings give no spare_distance, as in the 933 MHz grade
# expect: spares
# def: spares.def
# settings: toy.tcl

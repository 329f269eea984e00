# The bank's utilization band on the small level, which is far below it
# expect: utilization
# def: good.def
# settings: toy.tcl
set utilization_band {0.49 0.57}

# A band that the small level's 1.40:1 outline misses
# expect: aspect
# def: good.def
# settings: toy.tcl
set aspect_band {1.0 1.2}

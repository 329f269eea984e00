Top placement
=============

Run top-place-1 placed the top at 492.5 x 194.9 um with the banks from their
placed abstract. Placed WNS was -523 ps against a goal of about -54 ps, with
global routing estimated free of overflow.

``scan_en -> scan enables``  -523 ps
   The layout's SDC gave scan_en half of the functional period, a budget no
   sign-off mode has, since every mode holds scan_en or shifts at 100 MHz.
   The layout now times scan_en and the chain pins over nine functional
   cycles.

``bank st_credit -> store queue``  -366 to -395 ps, about 1,500 endpoints
   The credits enter the dispatch decision in the same cycle, as the
   four-cycle credit loop requires, and the decision enabled every flop of a
   store queue that shifted its 20 entries on each dispatch.

``fault address``  -420 ps
   About 30 levels of logic between the held fault and the completion
   register.

``st_req_valid, ld_req_* -> input buffers``  -348 to -422 ps
   Lane adders and checks ahead of the first register, with the input-buffer
   flops pulled up to 370 um along the strips by the store data they feed.

``return head -> ld_rsp_data, cpl_address -> port``  -206 ps
   Output registers placed in the west region beside their sources.

Fences for the store queue and the return path moved unfenced logic up to
419 um and made timing worse (-1,388 ps), and a placement density of 0.70
was worse than 0.55, so neither was kept.

The fixes went into the RTL. The store queue became a ring written once at
its tail, with its five oldest entries copied into window registers for
dispatch and the hazard check. The fault's element and address are formed a
cycle after the fault from each port's recorded check. The input buffers
became write-once rings with the store data in a plain port register, and the
return buffer releases per entry. Completions are copied to the port a cycle
after they are recorded, which the interface allows.

========================  ===========  ===========
run                       WNS          TNS
========================  ===========  ===========
top-place-1               -523.2 ps    -1,545 ns
top-place-2 (part done)   -334.5 ps    -112 ns
top-place-3               +16.4 ps     0
========================  ===========  ===========

Run top-place-2 already had the chains stitched through the banks and the
scan pins timed over the shift period. The remaining worst paths at
top-place-3 are the load ring's read pointer into the bank load valids
(+16.4 ps) and the ports into the input rings (+28 ps).

Bank to GDS
===========

Run bank-route-1 took the placed bank through clock tree, routing and finish.

==========================  ========  ========  ========  ========
step                        SS setup  SS hold   FF setup  FF hold
==========================  ========  ========  ========  ========
after the tree              +8.8 ps   +26.7 ps  +200 ps   +10.2 ps
global route, repaired      +5.5 ps   +30.8 ps  +197 ps   +11.5 ps
extracted, final            +11.9 ps  +31.2 ps  +204 ps   +10.3 ps
==========================  ========  ========  ========  ========

The tree has 56 buffers for 2,838 sinks, 122 to 161 ps of latency at SS and
11 ps of skew; the macro clocks, behind their clock gates, arrive with the
registers. Global routing started at 82 tracks of overflow and ended at 0;
detailed routing left no violations. A partial sign-off run (layout, timing,
drc and lvs) passed every check but ``electrical``: 228 ports reached logic
without a buffer. Placement now buffers every port; a trial with the buffers
routed clean with +21.8 ps setup and +13.0 ps hold.

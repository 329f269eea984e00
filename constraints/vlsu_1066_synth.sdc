# Top level, 1066 MHz grade, synthesis: the layout's constraints with the
# request and register ports 50 ps later
#
# Synthesis times the input paths against ideal clocks. After the tree, the
# input buffer's registers clock up to 46 ps ahead of the budgets' reference
# register, and the 5% derate takes some 50 ps more between the two, so the
# routed top missed by 5.4 ps on ld_req_base[15] through the index adder into
# the input buffer (run top1066-5). The later inputs make synthesis build
# these cones for the time that the layout leaves them.
source constraints/vlsu_1066.sdc
set_input_delay {*}$at_clk -max [expr {$request_delay + 50}] $request_in
set_input_delay {*}$at_clk -max [expr {$csr_delay + 50}] $csr_in

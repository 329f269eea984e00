# Bank partition, 933 MHz grade: functional period and port budgets (ps)
set func_period 1071.8

# Cycle 3 of the load pipeline carries the requests from the top's dispatch
# registers along the row into this bank. The farthest bank sits about 360 um
# from them, which takes some 300 ps of clock-to-output and repeated wire at
# SS, so the strip gets 550 ps and the bank keeps the rest for its slot
# allocation.
set request_budget 550

# Cycle 6 carries the response word up to 400 um to the return crossbar, and
# the credits go straight into the next dispatch decision in the west region,
# so the top gets 700 ps.
set response_budget 700

# The reset fans out to every flop here, so it gets more of the cycle inside
# the bank.
set reset_budget 500

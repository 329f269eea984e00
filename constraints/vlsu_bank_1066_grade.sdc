# Bank partition, 1066 MHz grade: functional period and port budgets (ps)
set func_period 938.1

# The top's share of cycle 3 (clock-to-output and up to 360 um of repeated
# wire) does not shrink with the period. In release 1.1's flat timing it took
# 460 ps from the bank's clock to the nearest bank and 650 ps to the farthest,
# and the bank's own part of the slowest request pin (st_valid through the slot
# allocation into the store slots' enables) needs about 290 ps. Release 1.2 gave
# the request pins 600 ps and left the top 38.9 ps of them in flat timing. With
# the spares in, st_valid missed by 4.6 ps in the bank at 600 ps, as its
# capture registers clocked 30 ps ahead of the reference register, so the pins
# now get 580 ps and the top keeps about 19 ps.
set request_budget 580

# Responses and credits leave from registers through one inverter and the
# output buffer (about 210 ps in release 1.1), so the top keeps its 700 ps.
set response_budget 700

# The reset keeps the 933 MHz grade's budget, which leaves 408 ps for its
# tree in the bank.
set reset_budget 500

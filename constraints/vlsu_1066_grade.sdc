# Top level, 1066 MHz grade: functional period and port budgets (ps)
# The core runs on the same clock, so each port budget keeps its share of the
# period.
set func_period 938.1
set request_budget 420
set csr_budget 376
set east_budget 468

# Top level, 933 MHz grade: functional period and port budgets (ps)
set func_period 1071.8
set request_budget 480
set csr_budget 430
set east_budget 535

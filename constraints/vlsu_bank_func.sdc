# Bank partition, functional mode
set mode func
source constraints/vlsu_bank_common.sdc

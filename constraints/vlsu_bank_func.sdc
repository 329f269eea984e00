# Bank partition, functional mode
set mode func
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

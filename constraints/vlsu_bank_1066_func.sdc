# Bank partition, 1066 MHz grade, functional mode
set mode func
source constraints/vlsu_bank_1066_grade.sdc
source constraints/vlsu_bank_common.sdc

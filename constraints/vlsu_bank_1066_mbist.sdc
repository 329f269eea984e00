# Bank partition, 1066 MHz grade, MBIST mode
set mode mbist
source constraints/vlsu_bank_1066_grade.sdc
source constraints/vlsu_bank_common.sdc

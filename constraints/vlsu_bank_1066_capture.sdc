# Bank partition, 1066 MHz grade, scan capture
set mode capture
source constraints/vlsu_bank_1066_grade.sdc
source constraints/vlsu_bank_common.sdc

# Bank partition, 1066 MHz grade, scan shift
set mode shift
source constraints/vlsu_bank_1066_grade.sdc
source constraints/vlsu_bank_common.sdc

# Bank partition, scan shift
set mode shift
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

# Bank partition, MBIST mode
set mode mbist
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

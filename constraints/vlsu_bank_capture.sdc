# Bank partition, scan capture
set mode capture
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

# Bank partition, scan capture
set mode capture
source constraints/vlsu_bank_common.sdc

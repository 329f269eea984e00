# Bank partition, layout: functional clock with scan_en and test_mode free
set mode flow
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

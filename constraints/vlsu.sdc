# Top level, layout: functional clocks with scan_en and test_mode free
set mode flow
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

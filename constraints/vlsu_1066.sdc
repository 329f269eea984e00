# Top level, 1066 MHz grade, layout: functional clocks with scan_en and
# test_mode free
set mode flow
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

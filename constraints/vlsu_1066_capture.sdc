# Top level, 1066 MHz grade, scan capture
set mode capture
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

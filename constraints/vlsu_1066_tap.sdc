# Top level, 1066 MHz grade, TAP mode
set mode tap
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

# Top level, 1066 MHz grade, scan shift
set mode shift
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

# Top level, 1066 MHz grade, MBIST mode
set mode mbist
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

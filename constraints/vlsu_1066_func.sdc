# Top level, 1066 MHz grade, functional mode
set mode func
source constraints/vlsu_1066_grade.sdc
source constraints/vlsu_common.sdc

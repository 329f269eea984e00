# Top level, functional mode
set mode func
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

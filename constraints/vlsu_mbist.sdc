# Top level, MBIST mode
set mode mbist
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

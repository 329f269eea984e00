# Top level, scan capture
set mode capture
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

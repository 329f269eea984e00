# Top level, scan shift
set mode shift
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

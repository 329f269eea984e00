# Top level, TAP mode
set mode tap
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

# Top level, timing views: the layout's mode without port drivers
set mode flow
set views 1
source constraints/vlsu_grade.sdc
source constraints/vlsu_common.sdc

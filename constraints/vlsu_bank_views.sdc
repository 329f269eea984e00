# Bank partition, timing views: the layout's mode without port drivers,
# since a view would count the clock driver into every arc
set mode flow
set views 1
source constraints/vlsu_bank_grade.sdc
source constraints/vlsu_bank_common.sdc

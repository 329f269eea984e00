# Layout constraints with a port name that matches nothing
source constraints/vlsu_bank.sdc
set_false_path -from [get_ports rsp_valid_old]

# Layout constraints with the output delay of wq_empty taken away
source constraints/vlsu_bank.sdc
unset_output_delay -clock clk [get_ports wq_empty]

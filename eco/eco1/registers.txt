# Registers whose next state the ECO changes
u_csr.parity_addr_q*

source constraints/dfe_func.sdc

# the address pin keeps its worst setup path from the collar select, so only the lost
# path from the launch register shows the exception
set_false_path -setup -from [get_cells {u_rbuf.launch_addr[8][0]$_DFF_P_}] \
  -to [get_pins {u_rbuf.u_rbuf_check.u_macro/addr_in[0]}]

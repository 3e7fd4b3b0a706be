source constraints/dfe_func.sdc

set_multicycle_path -setup 2 -from [get_cells u_rbuf.u_rbuf_data5.u_macro]
set_multicycle_path -hold 1 -from [get_cells u_rbuf.u_rbuf_data5.u_macro]

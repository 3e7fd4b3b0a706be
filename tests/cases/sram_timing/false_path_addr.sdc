source constraints/dfe_func.sdc

set_false_path -to [get_pins {u_wbuf.u_wbuf_data3.u_macro/addr_in[2]}]

# placement
# the integration notes bound each reset from its port to its first synchronizer flop at
# 200 ps: both first stages get a buffer of their own at the port, and the fabric reset's
# synchronizer, which the placer pulls east towards its loads, is held beside its pin
set port_synchronizers {rst_n u_reset_sync.meta* hresetn u_ahb_regs.u_cdc.u_fabric_reset_sync.meta*}
set synchronizer_regions {hresetn u_ahb_regs.u_cdc.u_fabric_reset_sync.*}
set synchronizer_reach 8.0

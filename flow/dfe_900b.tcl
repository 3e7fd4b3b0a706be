# power grid
# The M5 straps widen to 0.312 um on the release's centres, because they and the stacks
# below and above them carry most of the drop. The width is one of M5's listed widths, an
# odd multiple of 24 nm, and gives three columns of cuts in each M5 to M8 stack.
set m5_strap_width 0.312
set m5_strap_spacing 0.408
set trim_bar_end_vias 1

# placement
# the reset synchronizers as in the grade
set port_synchronizers {rst_n u_reset_sync.meta* hresetn u_ahb_regs.u_cdc.u_fabric_reset_sync.meta*}
set synchronizer_regions {hresetn u_ahb_regs.u_cdc.u_fabric_reset_sync.*}
set synchronizer_reach 8.0

First synthesis
===============

The whole RTL was synthesized at ``QUEUE_DEPTH`` 24 at the SS corner with the
functional constraints (commit 30fac04, run 1).

::

   cells 87906, logic cells as sign-off counts them 87700
   registers 19370
   worst slack -161 ps (wires by fan-out)
   Endpoint u_axi_write.write_idle   Startpoint axi_awvalid      -91.6 .. -161
   Endpoint u_be_link.cmd_addr[0]    Startpoint be_cmd_ready     -76.0
   Endpoint u_sched_main/conflict_q  Startpoint u_axi_write.done_head  -64

The count is 1.75 times the planned 50,000. Per unit it came to about 15,200 cells for
each scheduler copy, 11,400 for the back-end link, 7,200 for the write side, 7,600 for
the write buffer and 5,100 for the merge. About 15,800 cells are inverters on the
inverted outputs of the flops, which same-polarity mapping needs with the kit's scan
flops.

The three failing path groups were RTL structure, not cell choice:

* The write side's idle flag was formed from next-state values that depend on
  ``axi_awvalid`` and ``axi_bready``, so a port with 500 ps outside drove 52 loads and
  five gate levels. The flag is now formed from the state of the cycle before. This is
  safe because BIST hold stops every new request, so an empty write side stays empty.
* ``be_cmd_ready`` selected a shift of the command skid through an arithmetic slot
  index. Both next values of each entry are now formed ahead of it, and the port only
  selects between them.
* The write insert request went from the completion FIFO's read mux through the
  lockstep select into the 34-bit compare against every entry. It now leaves a
  register.

``QUEUE_DEPTH`` was then set to 16, the accepted depth nearest 50,000: 77,907 cells
(commit 64cc3f2), with a worst synthesis slack of -69 ps in the scheduler's
eligibility path.

First full pass to GDS
======================

The depth-16 netlist of commit 2f0d1eb went through the whole flow in 5 minutes on
four threads (eight for routing): clock tree with a 40 ps skew bound, routing on M2 to
M7, final reports, GDS merge and the timing views (run 5).

::

   worst slack max 111.31   (routed, extracted, SS, func)
   worst slack min 10.63    (FF)
   Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Number of violations = 0.
   Total wire length = 649629 um.
   Percentage drop  : 3.28 %   (the flow's own estimate at SS, default activity)

The whole sign-off run on that layout was stopped after these checks had reported,
because the RTL had to change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, equiv, macros, lvs, bench, coverage, electrical, parasitics, corners, slack, gatesim, power
     - pass
   * - structure
     - fail: ``ahb_htrans[0]`` is read by nothing
   * - crossings
     - fail: handshake crossings not listed, ``rst_n`` reaching 4,929 flops, ``hresetn`` judged as a synchronizer at every fabric flop
   * - mutants
     - error: with no mutant on, the ``ecc`` run failed on the RTL as the mutant flow reads it

Three causes and fixes followed (commits a3dfa64 and bb52e5c):

* The handshakes inside the AXI and back-end units were formed from the gated port
  signals, so the raw ``rst_n`` reached every flop behind a handshake. They now use the
  registers, and ``rst_n`` reaches only the port gates and the reset synchronizer.
* The ECC injection's flip of a data word used a part select with a computed base. The
  mutant flow's reading of the RTL dropped it, so INJECT_ECC targets 0 to 7 did nothing
  there, while both simulators and synthesis kept it. It is now a loop over the lanes.
* ``ahb_htrans[0]`` is listed as an unread input (SEQ and NONSEQ are handled alike), and
  the crossing list names the handshake synchronizers, the held data and the reset
  synchronizers, with the ``hresetn`` entry limited to its core synchronizer.

With the fixed RTL the mutant check passed its bars (commit a3dfa64, ``--only
mutants``), with seven survivors, which were then given tests.

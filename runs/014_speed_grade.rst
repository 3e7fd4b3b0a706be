The 900 MHz speed grade
=======================

The grade ``dfe_900`` takes release 1.1's sources (the released RTL with ECO 1's patch)
through the whole flow again with ``clk`` at 1.111 ns, on release 1.0's floorplan
scripts, macro places and pins (specification, section Speed grade ``dfe_900``). Three
runs decided its layout. The flow and its settings were the release's in runs 16 and
17, and run 18 added the grade's own settings for the two reset synchronizers.

Run 16: where the period stands
-------------------------------

``make grade-place`` at 4419526: synthesis at 1.111 ns, floorplan, scan swap, grid,
placement and stitching, with ideal clocks and the placement estimate. ``make
grade-slack`` then grouped the failing endpoints::

   slack groups: 22 failing setup endpoints at the slow corner, placement estimate
   worst -73.9 ps, total -498.4 ps, through a macro pin 0 (worst 0.0 ps)
   start unit -> end unit               endpoints   worst ps   total ps  worst path
   u_rbuf -> u_axi_read                       22      -73.9     -498.4  u_rbuf.beat1_data[209]$_DFFE_PP_/QN to u_axi_read.event_log[2]$_DFFE_PP_/D
   watched u_axi_write.aw_full*         -> u_axi_write.free_line* 153.5 ps
   watched u_sched_main.grant_buf_q*    -> u_be_link.cmd_mask*    224.2 ps
   macro inputs: 458.6 ps, u_wbuf.g_collar[7].u_collar.select$_SDFF_PP0_/QN to u_wbuf.u_wbuf_data7.u_macro/wd_in[9]
   macro outputs: 397.8 ps, u_rbuf.u_rbuf_data4.u_macro/rd_out[3] to u_rbuf.g_collar[4].u_collar.fail$_SDFFE_PP0P_/D
   cells 88568, SLVT 3348 (3.8%)

The one failing group decodes a word's syndrome in the read buffer and classifies its
error into the read port's log. Its worst path starts in lane 3 (x 371 um, y 73 um) and
ends at x 246 um in the read-buffer row, north of the macros, so it crosses two
columns. Its first gates are RVT, and the placer had not yet repaired setup. Nothing
through a macro pin or a collar register failed, and the two paths that were short at
1.25 ns were not short here. The levers were therefore taken in order: the flow's own
repair after the tree and on the global routes, with every threshold allowed, before
any placement or RTL change.

Run 17: the release's flow at the grade's period
------------------------------------------------

``make grade`` to GDS at 75576e3, with the release's scripts unchanged. Setup repair
after the tree took the worst slack from -108.5 ps (propagated clocks, before repair)
to +39.2 ps, and global route read -24.1 ps before its repair and +38.1 ps after it,
with no overflow. The router left no marker. Every own check passed but one. A trial
sign-off (``signoff run signoff/dfe_900.toml``, not a record) passed every timing,
layout and deck check, with setup +80.8 ps and hold +9.1 ps, and failed in two ways:

* ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on ``+test=reset_fabric``::

     MISMATCH at 7134.842 ns on CONFIG: expected 0x02, since hresetn fell 0.278 ns after
     the first data-phase cycle of the write, before the next clk edge, seen 0x00000007

  The bench's clock waits ``clk_period / 2`` between edges, and at a 1 ps precision
  555.5 ps rounds to 556 ps, so after 6,400 cycles the clock is 6.4 ns behind the edge
  times that the bench computes, and the run cut its writes on the other side of an
  edge. The grade's design description now gives the bench a 100 fs precision, and
  all 16 bench items passed with it. The testbench is locked and was not changed.
* ``record``: the record had no row for the grade yet.

``make views-check`` failed the integration notes' bound on the fabric reset::

   FAIL hresetn reset: 215.9 ps from the port to the synchronizer, over 200

The timing-driven placer had put the fabric reset's core synchronizer at x 141.5 um,
where the release has it at x 9.8 um, next to its loads. A region at the pin fixed it
(100.1 ps), but the next layout moved the fault to the core reset::

   FAIL rst_n reset: 270.2 ps from the port to the synchronizer, over 200

Setup repair had rebuffered the ``rst_n`` tree for the handshake gates and left the
synchronizer's data pin at the end of a chain of eight cells, the last two RVT
inverters of 45 and 91 ps. Neither bound is a sign-off check (sign-off bounds both
resets by the crossing's path delay), but the timing model cannot carry them, so the
integration notes hold the block to them.

Run 18: the grade's layout
--------------------------

The grade's settings (``flow/dfe_900.tcl``) give the first stage of each reset
synchronizer a branch of its own from the port, a copy of the port buffer and of the
inverters that synthesis put in front of the flop, held from repair, and hold the
fabric reset's synchronizer in a 16 um region at its pin. The release reads neither
setting, and its routed DEF is unchanged (SHA-256 5847055c...).

``make grade-views`` and the own checks at 2787125, then ``signoff run -j 8
signoff/dfe_900.toml --record`` on that build, with no input changed while it ran
(19:42 to 20:12 UTC)::

   PASS utilization  52.8% of a 403.9 x 98.5 um core, 52% +/- 4 allowed
   PASS lockstep     1867 and 1867 cells, 18.04 um apart, regions u_sched_check INCLUSIVE, u_sched_main INCLUSIVE, sync_hresetn INCLUSIVE
   PASS slvt         865 of 95020 cells (0.9%), at most 32%
   PASS scan         48 chains, 17572 flops, longest 373
   PASS scan shift: 48 chains and 17572 flops of 6_final.v shift, 1 s
   rst_n    reset             -      112.1       limit 200
   hresetn  reset             -       64.8       limit 200
   PASS views slow: every port group within 2 ps or 1%, resets within 200 ps
   PASS views fast: every port group within 2 ps or 1%, resets within 200 ps
   PASS  frozen       4 of 4 items passed, 248 s
   PASS  slack        54 of 54 items passed, 516 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1547 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe_900: 31 passed; not applicable: antenna, levels, record

The worst setup path at SS is ``u_axi_write.aw_head[0]`` to ``free_line[1]`` (+35.3 ps),
in the family of release 1.0's worst path. The worst output path in ``func`` and
``mbist`` at SS is ``rst_n`` to ``axi_wready`` (+80.4 ps), so every output, fault and
BIST outputs included, keeps its budget with the propagated tree (design review, T2). No endpoint fails at global
route, and the group of run 16 closed by repair (T3). The frozen check found no change
to ports, pins, pin order or outline against release 1.0's routed DEF, and the
abstract and both pin orders equal the committed ones byte for byte.

The two paths known to be short, each level's routed database read by ``make
grade-slack``'s script with the flow's extraction (T5):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0, 1.25 ns
     - ECO 1, 1.25 ns
     - Grade, 1.111 ns
   * - ``u_axi_write.aw_full`` to ``free_line``
     - +102.3 ps
     - +102.3 ps
     - +55.2 ps
   * - ``u_sched_main.grant_buf_q`` to ``u_be_link.cmd_mask``
     - +151.8 ps
     - +167.2 ps
     - +84.0 ps

ECO 1's sign-off figure of +59.8 ps belongs to another path, ``u_lockstep.env_lfsr_q[7]``
to ``u_sched_main.eligible_q[2]``, and sign-off gives the second path above +182.2 ps.
This record first compared the two as one path; run record 016 takes the flow and
sign-off apart path for path.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (trial sign-off, 75576e3)
     - Run 18 (record, 2787125)
   * - Worst setup slack at SS, ``func`` and ``mbist``
     - +80.8 ps
     - +35.3 ps
   * - Worst hold slack at FF, at SS
     - +9.1 ps
     - +11.3 ps, +33.1 ps
   * - Scan shift setup slack at SS
     - 
     - +810.9 ps
   * - Clock skew, insertion at SS, slew at TT
     - 
     - 46 ps, 275 ps, 43.4 ps
   * - Port skew on ``clk``, ``func`` at SS
     - 
     - 15.3 ps (55.6 ps allowed)
   * - Power at TT on the workload, in the macros
     - 152.3 mW
     - 152.4 mW, 113.6 mW
   * - Static IR drop at TT, ``VDD`` and ``VSS``
     - passed
     - 1.13% and 1.13%
   * - IR drop at SS, flow estimate, every M9 pin shape fed
     - 2.57% and 2.79%
     - 2.68% and 2.72%
   * - Cell area, placed cells, utilization
     - 13,927 um2
     - 14,033 um2, 95,020, 52.8%
   * - SLVT cells (floorplan check)
     - 1,274 (1.4%)
     - 865 (0.9%)
   * - Reset from port to first synchronizer flop at SS, ``rst_n`` and ``hresetn``
     - 37.3 ps, 215.9 ps
     - 112.1 ps, 64.8 ps
   * - Router markers, judged DRC markers (default draw)
     - 0, 0
     - 0, 0 (69,703 in stock rules)
   * - Mutants, coverage
     - not judged (bench failed)
     - 93%, 95% control; 99.5% and 99.2%

The SLVT share stayed far under 32%: synthesis at 1,111 ps and the repairs reached the
period with RVT and LVT cells, so the threshold lever was available but hardly drawn
on. The grade's setup margin at sign-off is +35.3 ps, against +114.2 ps for release 1.0
at 1.25 ns. The further levers of the plan (useful skew, placement of the worst group,
retiming) were not needed and were not tried.

Not run
-------

* Mutant seeds 1 and 2 and DRC seeds beyond the default draw of 91 windows, on the
  grade.
* The fault campaign, because the grade's RTL is ECO 1's (``make eco-fault-campaign``,
  run record 012).
* ``make bench`` in the simulator passes 11 of 12 runs on the grade, and ``mbist`` fails
  for four of six seeds on the bench's own precondition (``tools/README.rst``). The
  testbench is locked, so the miss stays listed.

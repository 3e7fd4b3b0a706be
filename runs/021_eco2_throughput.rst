ECO 2: the write path's throughput
==================================

The requirement asks for one line every two core cycles, reads and writes combined, in any
mix. Until this change the bench measured it on its mixed workload alone (1.481 cycles a
line on every level), and write streams missed it. ECO 2 (level ``dfe_900b_eco2``, not yet
released) now carries the mend (specification, section ECO 2 on revision B, Write-path
throughput), and its layout is made again from its synthesis on revision B's floorplan.
The order of the work: the bench's throughput runs on the RTL before the mend, two mends
of the RTL, the layout, a trial sign-off (run 25, 029dbdd), a fault in the bench's model
and an undecided proof found beside it, and the record (run 26, a691dd8).

Before the mend
---------------

The bench gained a ``throughput`` test with four mixes, each 1,200 requests with a back
end that takes every command and beat at once and returns each read line 20 cycles after
its command, measured from the 10th to the 90th percentile of the back-end commands. A
figure above 2.0 fails the run. On ECO 2's RTL before the mend (the same on every level,
``make throughput-mixes``):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles per back-end transfer
     - Verdict
   * - ``test=throughput,mix=reads``
     - 2.000
     - pass
   * - ``test=throughput,mix=full_writes``
     - 3.000
     - fail
   * - ``test=throughput,mix=partial_writes``
     - 6.000
     - fail
   * - ``test=throughput,mix=three_writes_one_read``
     - 2.250
     - fail
   * - ``test=workload``
     - 1.481
     - pass

Reads alone cannot fail: each line takes two beats on the back-end and AXI read channels
alike. The master presents a W beat with hold 0 at once and with hold N only N cycles after
the AW handshake, so the throughput test sets the master's ``hold_w`` on each falling edge,
to present W from the cycle after its own AW's handshake. To keep twelve runs, six of the
older tests run in pairs (``+then=``), with both resets and a new model between them.

The mend
--------

The first mend decoded the new beats at steps 4 and 5 and kept two new-word registers and
the merge's read one cycle after the old line's last beat. It reached 2.000 in every mix,
but its 19,075 ``clk`` flops need 48 chains of at most 400 beside the ``hclk`` chain, one
more than the 48 scan ports allow, and placement stopped::

   Error: place.tcl, 154 49 chains of at most 400 flops are needed for hclk 75, clk 19075, and 48 exist

The second keeps revision B's decode at steps 5 and 6 and one new-word register, reads the
write buffer in the cycle of the old line's last beat, and takes every event's address
from the two old-line buffers, not from registers of its own. It has 18,774 ``clk`` flops,
which fit 47 chains of at most 400 (the longest holds 400), and reaches the same figures.

.. list-table::
   :header-rows: 1

   * - Run, cycles per back-end transfer
     - Before
     - After
   * - Reads alone
     - 2.000
     - 2.000
   * - Full-line writes alone
     - 3.000
     - 2.000
   * - Partial-line writes alone
     - 6.000
     - 2.000
   * - Three full writes to one read
     - 2.250
     - 1.500
   * - Mixed workload
     - 1.481
     - 1.035

``scripts/eco_cones.py`` on revision B's synthesis and ECO 2's (run by hand with ECO 2's
register list of f34e91d, since the ECO target is gone) finds 2,513 registers whose cones
differ in random patterns, 1,290 new and 44 removed, against the list's 181, so the change
is not made on revision B's routed database. The level goes through the whole flow with
revision B's floorplan settings.

Run 25, the bench's model and the proof
---------------------------------------

Run 25 (``signoff run -j 8 signoff/dfe_900b_eco2.toml --record`` at 029dbdd, 00:12 UTC)
was the first sign-off of the new layout. While it ran, two problems showed outside it:

* In the simulator, ``test=reset_core,then=reset_fabric`` failed for seed 5 of six (71 of
  72 runs passed), on its last check of the error log::

     MISMATCH at 15588.536 ns on ERR_INFO: expected  {line 0x166f6ee40, CE, word 0, syndrome 0x87, source 1} after end of run, seen ERR_ADDR 0x00000001_66f6ee40 ERR_INFO 0x80000087

  A read of the line was issued before a partial write to it, and both saw the same
  corrected word. The block logged the read's event after the merge's, as it decoded
  them. The model took the read's event at its R beat and the merge's at the merged
  line's ``be_w`` beats, which came later, so it expected the merge's. The same stimulus
  passes on the RTL before the mend, whose merge takes its old lines at other times. The model in
  ECO 2's bench now gives each group the interval from its first back-end beat to its
  port beat, and leaves any group whose interval overlaps a later one among the log's
  options. With it the bench passes 120 of 120 runs on seeds 1 to 10.
* The project's own proof of the routed netlist against the RTL (``make
  eco2-equivalence``) ended undecided after 717 s, where revision B's takes 36 s::

     Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

  The link's six FIFO entries are addressed by three-bit pointers. A pointer of six or
  seven, which no state from reset holds, reads an undefined entry in the RTL, so no
  relation between the two designs' registers holds from every start. With eight entries
  the proof of the synthesized netlist passed in about 3 minutes, and with the pointer
  past the last entry writing nothing and reading entry 0 it passed too, with no flop
  added. The second is the RTL now.

Run 25 passed every check that it reached, so its layout and RTL were replaced, not
mended. Its record in ``runs/signoff.csv`` was not kept.

Layout
------

``make eco2`` (THREADS=4, ROUTE_THREADS=8) took the patched copies through the whole flow
with revision B's floorplan settings in 4 min 48 s. Global routing ended with 1,146 tracks
over on 955 gcell edges and none short of tracks, the detailed route with 0 violations, and
the flow's final report gives +33.7 ps of setup at SS and +11.1 ps of hold. The floorplan
and scan check passed with revision B's grid (299 M5 straps 0.312 um wide, 48 chains of
18,849 flops, longest 400, SLVT 0.8% of 96,807 cells), and so did the scan shift through
every chain, the four-state reset check, the capture check, the self-test bench, the window
check, the SRAM path check, the views' check (every port group within 2 ps or 1%, resets
71.9 ps and 62.1 ps at SS, limit 200 ps) and the hand-off SDC check. ``make
eco2-equivalence`` proved the routed netlist equal to the RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

``make supply-feed`` gives 1.94% on ``VDD`` and 2.13% on ``VSS`` at SS with the SoC's grid
landing at 21.6 um (goal 2.25%; revision B 1.83% and 1.88%), since the block draws more
power. ``make reset-path`` times ``rst_n`` to its first synchronizer flop at 86.2 ps.

.. image:: ../doc/img/dfe_900b_eco2_route.png

Run 26: the record
------------------

``signoff run -j 8 signoff/dfe_900b_eco2.toml --record`` at a691dd8, with no input changed
while it ran (00:52 to 01:32 UTC)::

   PASS  frozen       4 of 4 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  bench        16 of 16 items passed, 452 s
   PASS  drc          3 of 3 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 1996 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       16 of 16 items passed, 381 s
   figures: bench_cycles_per_line=1.035 bench_alarm_cycles=2 bench_bist_cycles=2105 synth_cells=84170 die_area_um2=41445 core_area_um2=39806 cell_area_um2=14749 wire_length_um=8.8891e+05 power_mw=158.39 period_ns=1.111 setup_slack_ns=0.051831 hold_slack_ns=0.010905 timed_endpoints=1.1918e+05 exceptions=16 excepted_endpoints=378 max_delays_ns=3.611
   SIGNOFF PASS dfe_900b_eco2: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 on revision B's routed database (run 24)
     - ECO 2 laid out again (run 26)
   * - Setup at SS, hold at FF
     - +78.6 ps, +10.4 ps
     - +51.8 ps, +10.9 ps
   * - Worst mix, cycles per back-end transfer (``bench_max_cycles_per_line``)
     - 1.481 (the workload, the only throughput run)
     - 2.000
   * - Power at TT on the workload
     - 153.0 mW
     - 158.4 mW, 113.6 mW in the macros
   * - Static drop at TT, each rail
     - 0.60%
     - 0.61%, 0.60%
   * - Cells after synthesis, placed
     - 79,738, 93,524
     - 84,170, 96,807
   * - Coverage, lines and branches
     - 99.5%, 99.2%
     - 99.5%, 99.1%
   * - Mutants, default draw
     - 93% (28 of 30), 95% (19 of 20)
     - 93% (28 of 30), 95% (19 of 20)
   * - DRC, default 91 windows
     - 0 judged markers
     - 0 judged markers, 190,772 in rules that stock blocks break too

Of the six branches that the bench leaves, one is new: the read of entry 0 for a FIFO
pointer past the last entry, which no state from reset reaches. The mutant survivors are the three of
run 24 under new numbers: 6 (a strobe check bit of write-buffer line 60, which is never
allocated), 101 (an arbitration term of the read path) and 18 (the reset of
``test_done_q`` removed). The worst mix is now a bound met exactly: reads alone and the
write streams sit at 2.000.

Not checked
-----------

* The comparator campaign has not run on this synthesis or on the routed netlist. Its last
  figures are from the synthesis of f34e91d (run record 020).
* Mutants ran on the default draw only, and DRC on the default 91 windows.
* The released levels keep their RTL and benches. Their throughput per mix is measured
  outside sign-off by ``make throughput-mixes``, with ECO 2's bench on each level's RTL.

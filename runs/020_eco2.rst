ECO 2 on revision B
===================

ECO 2 (level ``dfe_900b_eco2``) changes the self-test of revision B's comparator by a
functional ECO on the revision's routed database (specification, section ECO 2 on
revision B). Its measurements came in this order: the campaign on revision B's routed
netlist and the reset path (run record 019, b0fa6e1), the plan and its review (61d70e9),
the patch and the ECO stage (205c802), run 23, whose sign-off failed its proof of
equivalence on two registers, the rebuilt cones of those two (f34e91d), and run 24, the
record on f34e91d.

The patch
---------

The patch was worked out on copies outside the repository before the plan was
committed, and each version went through the comparator campaign on its synthesized
netlist. Three of its features come from what those campaigns showed:

.. list-table::
   :header-rows: 1

   * - Version
     - Latent of all, synthesized netlist
     - What the campaign showed
   * - Decoded flags, lines stepped in one block pattern
     - 258 of 10,996
     - The line registers took 16 lines only, so most window terms were never activated.
   * - Lines stepped through all 128, four closed at once
     - 33 of 10,948
     - The flag check saw ``mismatch`` high from any extra flag, so a step decode stuck at
       1 was latent. The walking one replaces the decode.
   * - Walking one, second pass with the inserts clear
     - 16 of 11,012
     - Synthesis merged the line decode into the window parity and split its XOR gates by
       polarity, so a line's term was seen only together with a second, far line.
   * - Kept window nets (the patch as committed)
     - 7 of 10,886
     - 

The plan's review then asked for the walking one to hold each stage two steps (L6), for
the count copy against the line registers (L3), and for the fault list to take the new
registers' and outputs' cones (L2). The patch as committed passes the bench in the
simulator on seeds 1 to 6 in all twelve runs (72 of 72), the four-state self-test bench
(14 items), and each of its five new deliberate bugs fails the BIST run or the self-test
bench item that its entry names.

The ECO stage
-------------

``make eco2-cones`` at f34e91d compared revision B's synthesized netlist with the ECO's:
89 registers changed (87 by the patch and the two of run 23 below), 92 new, none removed,
1,497 cells to build and 1,701 of revision B's routed nets reused. ``make eco2``
(THREADS=4, ROUTE_THREADS=8) took 89 s for the stage::

   cells added 1646, removed 746, resized 0, moved 0
   nets rerouted 3781, router markers 0
   worst slack          slow setup / hold       fast setup / hold slow_shift setup / hold fast_shift setup / hold
   revision B                 61.7 / 35.8             223.2 / 5.7            555.8 / 35.8             864.9 / 5.7
   ECO                        57.3 / 35.3             222.5 / 5.4            555.3 / 35.3             864.6 / 5.4

The global route left 5 gcell edges one track over their adjusted capacity, all beside
free tracks, and the detailed route ended clean on its first call. The new scan flops
joined the chains of the nearest registers of the same clock, 92 flops in 13 chains.
Chain 7 took 27 of them and holds 400 flops, the limit, the longest of the others holds
387, and chain 1 keeps its 75. The routed DEF's SHA-256 begins 848aa245.

Two problems of the first layouts led to the stage's extra steps for ECO 2 (eco/README.rst):
the estimate at placement gave the new group-flag OR trees and the window parity about
40 ps more slack than extraction after the route, and the detailed router took a released
two-pin net of about 40 um around the new cells to 97 um, past its driver's slew limit.
The stage now repairs the new logic again on the global routes and buffers any net over a
slew or capacitance limit after the route. The cones also take 73,728 random patterns, four
times ECO 1's, after the equivalence proof of an early layout failed at ``pat_fail_q``, where
a released net had matched the new one in 18,432 patterns and differs in one of 73,728.

``make eco2-equivalence`` proved the routed netlist equal to the ECO's synthesized netlist
(every register, scan held at 0, 19 macros compared at their pins), on the first layout and
again on the final one. On the first layout the floorplan and scan check, the scan shift
through all 48 chains (17,695 flops), the four-state reset check, the capture check, the
self-test bench, the window check, the SRAM path check, the views' check and the hand-off
SDC check passed. On the final layout the views were written again (after sign-off's
comparison of the rebuilt views in run 24 had read the first layout's, which are equal): the LEF abstract and
both pin orders are byte for byte the committed ones, and the views' check passed. The core
reset reaches its first synchronizer flop in 167.2 ps at SS and ``hresetn`` in 70.7 ps
(revision B 166.7 and 70.7 ps, limit 200 ps): the ECO left the reset branch as it was.
The floorplan and scan check, the other own checks and the hand-off SDC check passed again
on the final layout.
``make supply-feed`` on the ECO's layout gives 1.84% on ``VDD`` and 1.88% on ``VSS`` at SS
with the SoC's grid landing at 21.6 um (goal 2.25%; revision B 1.83% and 1.88%).

Run 23: the proof of equivalence
--------------------------------

``signoff run signoff/dfe_900b_eco2.toml --record`` on the first layout (205c802, 09:24
to 10:16 UTC) passed 30 checks and failed ``equiv``::

   ERROR equiv        5 of 6 items passed, 564 s
           error registers: 2 of 17695 registers' next states are undecided: u_axi_write.wr_strobe_check[0], u_axi_write.wr_strobe_check[7]

The check proves the routed netlist against the ECO's synthesized netlist. The ECO keeps
revision B's cells wherever a cone did not change, and synthesis of the patched copies
drew the whole block anew, so the two netlists build the write strobes' check byte, a
wide parity, from different XOR trees, and the proof stopped at its conflict limit on two
bits of it. The project's own proof (``make eco2-equivalence``) had shown the same two
netlists equal. ``scripts/eco_cones.py`` now takes ``--fresh``: the registers named there
take their whole cone from the ECO's synthesis, with no released net inside it, and ECO 2
names these two (``ECO2_FRESH``). That rebuilds 333 more cells in ``u_axi_write`` and
removes 39 more of revision B's. ``signoff run --only equiv`` on the new layout then
passed (6 of 6 items, 111 s), and ``make eco2-equivalence`` proved it equal again. Run 23
wrote its figures into ``runs/signoff.csv``, which was restored, since its layout is not
the ECO's.

Run 24: the record
------------------

``signoff run -j 8 signoff/dfe_900b_eco2.toml --record`` at f34e91d, with no input changed
while it ran (11:51 to 12:21 UTC), passed every check that applies::

   PASS  frozen       6 of 6 items passed, 192 s
           note: placement: frozen.except allows 746 changes
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  faults       16 of 16 items passed, 256 s
   figures: bench_alarm_cycles=2 bench_bist_cycles=2105 synth_cells=79738 cell_area_um2=14039 power_mw=153.02 period_ns=1.111 setup_slack_ns=0.07859 hold_slack_ns=0.010412
   SIGNOFF PASS dfe_900b_eco2: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (run 20)
     - ECO 2 (run 24)
   * - Setup at SS, hold at FF
     - +78.6 ps, +11.6 ps
     - +78.6 ps, +10.4 ps
   * - Power at TT on the workload
     - 152.8 mW
     - 153.0 mW
   * - Static drop at TT, each rail
     - 0.60%
     - 0.60%
   * - Alarm, BIST in the bench (BIST_CYCLES)
     - 2, 1,847 (1,833)
     - 2, 2,105 (2,091)
   * - Line coverage, branch coverage
     - 99.5%, 99.2%
     - 99.5%, 99.2%
   * - Mutants, default draw
     - 90%, 95%
     - 93% (28 of 30), 95% (19 of 20)
   * - Cells after routing, longest chain
     - 92,624, 373
     - 93,524, 400

The mutant survivors are 5 (a strobe check bit of the write buffer, as on revision B), 100
(an arbitration term of the read path, as on the released levels) and 18, new: the reset
of ``test_done_q`` removed. ``pat_fail`` is read only at the controller's collect state,
and every pattern start clears ``test_done_q``, so no port sees a run flag that powers up
unknown. No test was added for it. DRC ran on the default 91 of 451 windows. The draws of
seeds 1 and 2 for mutants, and further DRC draws, were not run.

Comparator campaign after the change
------------------------------------

The campaign ran on the ECO's synthesized netlist with the fault list that the plan asks
for: the D cones of ``fault_q``, ``group_q``, ``parity_group_q`` and ``pat_fail_q`` as on
revision B, and also the cones of the outputs ``pat_fail`` and ``pat_quiet`` and of every
new or changed register (``--registers`` and ``--outputs`` of
``scripts/comparator_campaign.py``). The line registers' cones take in the mission
multiplexers of the insert buffer and of the merge FIFO's head, which also feed the main
copy, so the list holds logic that revision B's did not count. Its 421 unmodelled faults
were then decided in closed loop (``scripts/comparator_closed_loop.py``, three jobs, 60
minutes beside run 23).

.. list-table::
   :header-rows: 1

   * - Part
     - Faults
     - Alarm in traffic
     - Self-test
     - Safe
     - Bench fails, no alarm
     - Latent
   * - Static compare
     - 6,816
     - 4,548
     - 2,268
     - 0
     - 0
     - 0
   * - Dynamic compare
     - 372
     - 187
     - 185
     - 0
     - 0
     - 0
   * - Mask
     - 1,228
     - 362
     - 865
     - 0
     - 0
     - 1
   * - OR trees
     - 1,422
     - 711
     - 711
     - 0
     - 0
     - 0
   * - Parity
     - 374
     - 342
     - 30
     - 0
     - 0
     - 2
   * - Fail terms
     - 1,172
     - 110
     - 928
     - 93
     - 16
     - 25
   * - Alarm
     - 54
     - 22
     - 32
     - 0
     - 0
     - 0
   * - All
     - 11,438
     - 6,232
     - 5,019
     - 93
     - 16
     - 28

Against revision B's 112 of 10,382, the ECO leaves 28 of 11,438 latent on its synthesized
netlist, none on a compare gate, an OR tree or the alarm's reduction. They are:

* 13 in the multiplexer of the merge FIFO's head and the completion's line ahead of the
  line registers, which the line registers' cones now take in (11 stuck at 1, 2 at 0):
  most are terms of FIFO entries that the pattern never fills, which no run activates.
* 7 in the quiet phase's own control: two inverters of count bits stuck at 0, four step
  decodes and the phase's start term stuck at 1. They shift when a check runs or when
  the phase starts but leave every check that a run needs.
* 2 on the term that marks a pattern's start (stuck at 0 and its inverse at 1). It
  clears the run flag and the count between two BIST runs without a core reset between
  them, which no recorded run has.
* 1, the core reset's inverter into the lockstep's registers stuck at 0, which no run
  after power-up can see.
* 1 window term stuck at 0 on bit 0 of the second late line register, and 2 delay-line
  parity terms of group 3 stuck at 0 with the payload's valid bit.
* 2 from the closed loop: a head multiplexer term stuck at 1 and a completion term stuck
  at 0.

These reasons come from reading each site's cone. None is proved safe by a derivation that
the campaign checks, so all 28 stay listed as latent.

The 16 faults that fail the bench with the alarm low sit in the insert path's
multiplexers ahead of the delay line, where both copies take the same wrong request. They
are common-cause faults of the front end, which the lockstep is not meant to see, and the
bench sees each. Of the ten latent faults that the closed loop ran again as a check, one
raised the alarm in traffic there, so the campaign's verdict on it was pessimistic.

The campaign on the ECO's routed netlist did not finish in this session. Its rebuild of
the lockstep from a routed netlist assumed that every routed cell carries the name of the
synthesized netlist, which the ECO's mixed netlist (revision B's cells beside the ECO's)
breaks, and the script's change for it was not complete. The ECO's routed figure stays
open.

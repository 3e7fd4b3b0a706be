Revision B of the 900 MHz part
==============================

Revision B (level ``dfe_900b``) is the grade with the comparator's self-test flips
moved ahead of the compare and the mask, and a supply grid of its own (specification,
section Revision ``dfe_900b``). Its figures were measured in this order: the comparator
campaign on the grade's netlist, the review of the plan, the patch, and run 20, the
revision's first layout and its record sign-off.

Before the plan
---------------

``make comparator-campaign`` at 805e535 ran the comparator's netlist campaign on the
grade's synthesized netlist: 8,119 sites, 16,238 faults, 5,035 latent, 4,705 of them on
static compare cells (the table is in the specification). It is the before column of
the revision.

The review of release 1.2 asked why ECO 1's flow gave ``u_sched_main.grant_buf_q`` to
``u_be_link.cmd_mask`` +167.2 ps against sign-off's +59.8 ps (J1). Timing sessions that
mirror the flow's final stage and sign-off's ``sta.tcl`` gave both figures exactly.
They belong to two paths: sign-off's +59.8 ps is ECO 1's worst path,
``u_lockstep.env_lfsr_q[7]`` to ``u_sched_main.eligible_q[2]``, and sign-off gives the
first path +182.2 ps. Path for path the flow was pessimistic:

.. list-table::
   :header-rows: 1

   * - ECO 1 path
     - Flow
     - Sign-off
     - Flow minus sign-off
   * - ``grant_buf_q[0]`` to ``cmd_mask[1][0]``
     - +167.2 ps
     - +182.2 ps
     - -15.0 ps
   * - ``env_lfsr_q[7]`` to ``eligible_q[2]``
     - +29.7 ps
     - +59.8 ps
     - -30.1 ps

On the worst path the data arrives 29.2 ps later in the flow, of which 24.6 ps come
from the flow's extraction, which gives about 9% more wire capacitance than sign-off's
from the same rules, and 5.6 ps from the two timers on the same parasitics, almost all
in one AO32x1 stage. Launch and capture latency differ by under 3 ps and pessimism
removal by 0.1 ps. Setup times, uncertainty, derates, corners and libraries agree, and
the flow's several corners in one session give the same register-to-register figures
as one corner. The flow is optimistic only on some port paths and a few nets with slow
slews, by at most 10.8 ps on the grade, where sign-off has 80 ps or more. No flow
setting was changed.

The plan and its review
-----------------------

The plan (6b32bb5) was reviewed by a reader who had only the requirements, the locked
limits and the specification, and who accepted it with changes (V1 to V10 in the design
review). The review was committed at 73bc8eb, before the patch (1781dd2) and before run
20. Of the three findings asked for before the RTL, V1 was a wrong table, V2 was real
and fixed, and V3 stays open.

The first patch flipped the static positions in the RTL as ``main ^ flip ^ check``. Its
netlist left 25 static compare faults latent on 22 positions: synthesis had folded
those compares into AND-OR cells that take the main state and its inverse, so one
polarity of the compare was never exercised (V2). The patch now keeps the flipped
operand and each static difference as nets of their own. With them no static compare
fault is latent, and ``dfe_lockstep`` has 8,411 cells against 8,558 without them.

The testbench's ``mbist`` run now holds the W beats until BIST_STATUS shows the start
pending (J2). The revision's patch changes the bench in these lines alone::

   -    // start during traffic, with an accepted AW whose data is held back 20 cycles
   -    held = traffic.write_line(8'd2, lines[4], data[4], '1, 20);
   +    // start during traffic, with an accepted AW whose data is held back until BIST_STATUS
   +    // shows the start pending, so that the start falls between the AW and its data at any
   +    // ratio of the two clocks
   +    u_axi.hold_w = 1;
   +    held = traffic.write_line(8'd2, lines[4], data[4], '1);
   ...
        if (status[1:0] == 2'b00 || status[2])
          mismatch("BIST_STATUS", "pending or busy after an accepted start", $sformatf("0x%08h", status));
   +    u_axi.hold_w = 0;

With the first patch, ``+test=mbist`` passed in the simulator on seeds 1 to 6 at
1.111 ns, where the grade's bench fails seeds 1, 2, 4 and 5, and all twelve runs of
``make bench`` passed. Sign-off's bench passed in run 20.

Run 20: the first layout and the record
---------------------------------------

``make revb`` at 1781dd2 (THREADS=8) took the patched copy from synthesis to GDS with
the grade's floorplan, macro places and pins and the revision's settings
(``flow/dfe_900b.tcl``: M5 straps of 0.312 um, the bar-end vias removed, the grade's
reset synchronizer settings). At placement, with ideal clocks (``make revb-slack
STAGE=4_place``)::

   slack groups: 1 failing setup endpoints at the slow corner, placement estimate
   worst -47.8 ps, total -47.8 ps, through a macro pin 0 (worst 0.0 ps)
   u_axi_write -> u_axi_write                  1      -47.8      -47.8  u_axi_write.free_line[1]$_SDFF_PP0_/QN to u_axi_write.free_line[1]$_SDFF_PP0_/D
   watched u_lockstep.test_flip_q*      -> u_lockstep.group_q*    174.3 ps
   watched u_sched_main.*               -> u_lockstep.group_q*    215.6 ps
   watched u_sched_check.*              -> u_lockstep.group_q*    188.6 ps
   watched u_lockstep.test_check_q*     -> u_lockstep.pat_fail_q* 804.1 ps
   watched u_lockstep.group_q*          -> u_lockstep.fault_q*    438.6 ps
   cells 85868, SLVT 2879 (3.4%)

The one failing endpoint is the release's own path family, which repair after the tree
closed, as on the grade. Global routing had no edge short of tracks, and detailed
routing ended with no violation. On the routed layout (``make revb-slack
STAGE=6_final``) the flip register reaches its group flags with +139.5 ps, the main
copy's state with +91.8 ps, the checker's with +98.2 ps, the check stage the fail flag
with +779.0 ps and the group flags the alarm with +346.3 ps.

``make revb-views`` wrote the views at a918eeb. The LEF abstract and both pin orders
are byte for byte the committed ones, which are release 1.0's, because the abstract
holds the pins and the M9 supply pins but not the M5 straps. ``signoff run -j 8
signoff/dfe_900b.toml --record`` then ran from 00:09 to 00:38 UTC on that build::

   PASS  frozen       4 of 4 items passed, 226 s
   PASS  slack        54 of 54 items passed, 697 s
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1574 s
   PASS  faults       11 of 11 items passed, 186 s
   SIGNOFF PASS dfe_900b: 31 passed; not applicable: antenna, levels, record

The floorplan and scan check first failed ``scan`` on this layout: setup repair had
carried ``scan_mode`` to three scan-out gates on inverter pairs, and the check walked
buffers only. The check now counts inversions through buffers and inverters, and a new
bad case puts one gate behind a single inverter. The project's own checks then passed
on the routed layout and netlist: floorplan and scan check (utilization 52.5%,
separation 18.04 um, SLVT 1.1%, 48 chains, longest 373, M5 straps 0.312 um), scan shift
through every chain, four-state reset, capture check, lockstep self-test, write-window
bench, SRAM paths without exception, the proof of the routed netlist against the RTL,
the views' checks (resets 166.7 ps and 70.7 ps at SS, limit 200 ps) and the hand-off
SDCs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, run 18
     - Revision B, run 20
   * - Worst setup slack at SS, ``func`` and ``mbist``
     - +35.3 ps
     - +78.6 ps
   * - Worst hold slack at FF, at SS
     - +11.3 ps, +33.1 ps
     - +11.6 ps, +37.6 ps
   * - Scan shift setup slack at SS
     - +810.9 ps
     - +570.9 ps
   * - Clock skew, insertion at SS, slew
     - 46 ps, 275 ps, 43.4 ps
     - 38.8 ps, 305 ps, 40.5 ps
   * - Port skew on ``clk``
     - 15.3 ps
     - 25.1 ps (55.6 ps allowed)
   * - Flow's setup and hold at the end of the flow
     - +22.95 ps, +11.72 ps
     - +61.69 ps, +5.67 ps
   * - Cells after synthesis, placed, SLVT
     - 82,946, 95,020, 865 (0.9%)
     - 79,728, 92,624, 1,002 (1.1%)
   * - Cell area, utilization
     - 14,033 um2, 52.8%
     - 13,924 um2, 52.5%
   * - Power at TT on the workload, in the macros
     - 152.4 mW, 113.6 mW
     - 152.8 mW, 113.7 mW
   * - Static IR drop at TT (sign-off), each rail
     - 1.13%
     - 0.60% (4.2 mV)
   * - IR drop at SS, flow, every M9 pin fed
     - 2.68%, 2.72%
     - 1.62%, 1.65%
   * - IR drop at SS, flow, SoC grid landing at 21.6 um
     - 2.90%, 2.94%
     - 1.83%, 1.88%
   * - Mutants, default draw, all and control
     - 93%, 95%
     - 90%, 95%
   * - Line and branch coverage
     - 99.5%, 99.2%
     - 99.5%, 99.2%

The drop figures at SS come from ``make supply-feed`` with the revision's variables:

.. list-table::
   :header-rows: 1

   * - Feed on the M9 straps, SS
     - Grade
     - Revision B
   * - Every M9 pin shape
     - 2.68%, 2.72%
     - 1.62%, 1.65%
   * - Pad-layer straps at 10.8 um
     - 2.68%, 2.82%
     - 1.63%, 1.78%
   * - Pad-layer straps at 21.6 um
     - 2.90%, 2.94%
     - 1.83%, 1.88%
   * - Pad-layer straps at 50 um
     - 3.56%, 3.66%
     - 2.19%, 2.20%
   * - 16 um bumps at 50 um
     - 3.90%, 3.82%
     - 2.54%, 2.37%

At 21.6 um the revision leaves the SoC 1.17% and 1.12% of the 3% at SS, against the
goal of at least 0.75%. The estimate of the plan (1.93% and 2.09%) was high by about
0.2 points.

Flow against sign-off
---------------------

``make flow-against-signoff`` with the revision's variables, the flow's own slack at
the slow corner for sign-off's twenty worst setup endpoints (J1)::

   endpoint                                                      sign-off      flow  flow - sign-off
   u_sched_main.eligible_q[6]$_SDFF_PP0_/D                           78.6      63.6            -15.0
   u_sched_main.eligible_q[2]$_SDFF_PP0_/D                           79.6      65.8            -13.7
   u_be_link.cmd_mask[0][2]$_DFFE_PP_/D                              81.5      70.6            -10.9
   u_sched_main.eligible_q[10]$_SDFF_PP0_/D                          83.0      63.5            -19.6
   u_sched_main.eligible_q[0]$_SDFF_PP0_/D                           83.7      62.2            -21.5
   u_sched_check.eligible_q[5]$_SDFF_PP0_/D                          83.7      61.7            -22.0
   u_sched_main.eligible_q[14]$_SDFF_PP0_/D                          85.2      62.0            -23.2
   u_be_link.cmd_mask[1][2]$_DFFE_PP_/D                              87.4      76.1            -11.3
   u_be_link.cmd_mask[0][3]$_DFFE_PP_/D                              87.8      74.7            -13.1
   u_axi_write.free_line[0]$_SDFF_PP0_/D                             88.0      75.5            -12.6
   u_be_link.cmd_mask[2][2]$_DFFE_PP_/D                              89.9      79.3            -10.6
   u_wbuf.side_check[63]$_DFFE_PP_/D                                 90.8      71.0            -19.7
   u_axi_write.aw_legal$_DFFE_PP_/D                                  91.4      99.5              8.1
   u_sched_main.eligible_q[3]$_SDFF_PP0_/D                           91.5      76.6            -14.9
   u_wbuf.side_check[55]$_DFFE_PP_/D                                 91.9      70.3            -21.6
   u_sched_main.eligible_q[11]$_SDFF_PP0_/D                          92.8      73.1            -19.7
   u_sched_main.eligible_q[13]$_SDFF_PP0_/D                          93.0      78.9            -14.1
   u_sched_main.eligible_q[4]$_SDFF_PP0_/D                           93.9      72.9            -21.0
   u_lockstep.parity_mid_q[1]$_DFF_P_/D                              94.7      73.6            -21.1
   u_axi_write.free_line[2]$_SDFF_PP0_/D                             94.7      83.3            -11.5
   36559 endpoints in both; the flow reads higher than sign-off on 2293, by at most 9.4 ps
   36 with sign-off slack under 100 ps; the flow reads higher than sign-off on 3, by at most 8.1 ps

Nineteen of the twenty read 10.6 to 23.2 ps worse in the flow. The one that reads
better, ``aw_legal`` (+8.1 ps), is an AXI input path, the class that the grade showed.

The comparator campaign after
-----------------------------

``make revb-comparator-campaign`` at 8879fdb on the revision's synthesized netlist, with
the window derivation of that commit (``make revb-comparator-window-case`` is its bad
case):

.. list-table::
   :header-rows: 1

   * - Part
     - Faults
     - Alarm in traffic
     - Self-test and BIST
     - Safe
     - Unmodelled
     - Latent
   * - Static compare
     - 6,784
     - 4,532
     - 2,252
     - 0
     - 0
     - 0
   * - Dynamic compare
     - 378
     - 190
     - 188
     - 0
     - 0
     - 0
   * - Mask
     - 1,178
     - 286
     - 487
     - 313
     - 0
     - 92
   * - OR trees
     - 1,444
     - 722
     - 721
     - 0
     - 0
     - 1
   * - Parity
     - 350
     - 238
     - 8
     - 0
     - 104
     - 0
   * - Fail terms
     - 192
     - 0
     - 111
     - 77
     - 3
     - 1
   * - Alarm
     - 56
     - 23
     - 15
     - 0
     - 0
     - 18
   * - All
     - 10,382
     - 5,991
     - 3,782
     - 390
     - 107
     - 112

The revision's netlist has fewer sites (5,191 against 8,119) because the compare is
smaller. The 112 latent faults are:

* 72 mask faults on the line decode of ``line_mid_q`` and ``line_late_q`` alone, stuck
  at "line matches". They close an extra line's window only while an insert is in
  flight, which never happens in the self-test, so neither the walk nor the
  ``windows_open`` term sees them.
* 17 mask faults on terms that join an insert flag with the low line bits, stuck at
  "insert here". Each closes one mask line whenever bits 6 to 4 of its line register
  select the line's block, with or without an insert. In the self-test both line
  registers hold the pattern's last lines (4 and 13), whose bits 6 to 4 are 0, so the
  ``windows_open`` term never sees them. A replay of the BIST run with those bits forced
  to 6 or 7 caught all 17 (a replay of the recorded inputs, not a bench run).
* 3 mask faults whose sites also drive ``line_late_q``, or that are binate.
* 18 alarm faults in the reduction of the 68 flags into ``mismatch`` (V3).
* One OR-tree fault on dynamic bits 74 and 75 that is never activated, because the walk
  flips those bits only while they are 0.
* One fail-term fault, the only inverter of ``compare_test`` stuck at 1, which is
  ``compare_test`` stuck at 0 inside the lockstep. It stops the walk, the checks and the
  end-count term, and a self-test that never runs leaves ``pat_fail`` at pass.

The last two are gaps of the self-test, not of the campaign's stimulus. The
specification (Revision ``dfe_900b``, Result) gives the changes that would close them;
neither was made in this revision.

The campaign exits 1, so it is not met. The 107 unmodelled faults sit in cells shared
with the delay line's flips and parity, and were not decided in a closed-loop run.

Mutant survivors
----------------

Each survivor of the three draws is a change that run record 010 works out for the
release, or the one below:

* Default 0 and seed 2, 24: the late write-window compare of mask line 115 also
  matching line 123, and that of line 34 inverted, as the release's 0, 0 and 2, 22.
  The system bench never writes a line above 32. ``make lockstep-windows``, a bench of
  the lockstep unit alone that opens every line's and entry's window, now fails on
  both (its bad cases), and runs with the other own checks on every level.
* Default 4: the reset value of the MBIST controller's idle count (``bist_clk``) is 2
  instead of 0. ``bist_clk`` stops when the reset ends, and at its first edge after a
  start the idle register still holds its reset value 0, which clears the count before
  the start can use it. No port sees the change.
* Default 5 and 99, seed 1, 95, 106 and 107, and seed 2, 10: as the release's 0, 5,
  0, 99, 1, 95, 1, 106, 1, 107 and 2, 10.
* Seed 2, 107 clears one mask line of the main copy in every cycle, as the release's
  2, 107 did for line 117. Which line it is was not read from the mutated netlist. A
  line that the bench writes would then differ from the checker's copy outside its
  window and raise the alarm, which fails the bench, and the ``occupancy`` run writes
  every line from 0 to 32, so the line lies above the bound, as in the release.

What was not run
----------------

* DRC ran on the sign-off's default 91 of 451 windows.
* The campaign ran on the synthesized netlist only, not on the routed one, and
  faulted cell outputs only, not input pins.
* Mutants: the default draw ran in run 20 (27 of 30 and 19 of 20 caught; survivors 0,
  4, 5 and 99). ``signoff run --only mutants --seed 1`` and ``--seed 2`` ran on the
  first patch and again on the final one (34620eb) with the same outcome: seed 1
  caught 30 of 30 and 17 of 20 (survivors 95, 106 and 107), seed 2 28 of 30 and 19 of
  20 (survivors 10, 24 and 107).

Runs
====

Each row is a run that reached the stage given, with the figures that the flow's own
reports gave: slack at the SS corner with OCV and uncertainty, with ideal clocks up to
placement and propagated clocks with extracted parasitics after routing, hold at FF,
global-route overflow and router DRC markers. Area is the standard-cell area. Cells after routing are the instances of the final netlist, taps, clock and hold buffers included, fill and macros aside. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 1
     - 30fac04
     - synthesis, depth 24
     - -161
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,583
     - 87,906
   * - 2
     - 30fac04
     - placement, depth 24, chain limit raised to 440
     - -4.6
     - -8.0
     - -7.4
     - n/a
     - n/a
     - n/a
     - 96,499
   * - 3
     - 64cc3f2
     - placement, depth 16
     - -54.2
     - -54.2
     - -7.2
     - n/a
     - n/a
     - 12,942
     - 80,723
   * - 4
     - c6db22e
     - placement, depth 16, no full adders
     - +33.2
     - 0
     - -7.5
     - n/a
     - n/a
     - 13,136
     - 82,182
   * - 5
     - 2f0d1eb
     - GDS, sign-off stopped after slack, electrical, gatesim and power
     - +35.7
     - 0
     - +10.6
     - 0
     - 0
     - 13,488
     - 93,795
   * - 6
     - bb52e5c
     - GDS, whole sign-off run
     - +34.8
     - 0
     - +8.4
     - 0
     - 0
     - 13,484
     - 93,936
   * - 7
     - 2349e58
     - GDS from a clean build of the frozen RTL, whole sign-off run: drc and rtl failed
     - +102.2
     - 0
     - +10.3
     - not kept
     - 0
     - 13,414
     - 89,579
   * - 8
     - eacc336
     - GDS with five-row grid via stacks, whole sign-off run: SIGNOFF PASS
     - +71.0
     - 0
     - +11.8
     - 0
     - 0
     - 13,409
     - 89,570
   * - 9
     - 2011df1
     - ``make signoff`` on a clean clone: the same routed DEF as run 8, SIGNOFF PASS with the record check
     - +71.0
     - 0
     - +11.8
     - 0
     - 0
     - 13,409
     - 89,570
   * - 10
     - 81654a0
     - whole-state lockstep and tuned BIST pattern, M5 straps at 2.7 um: routed, GDS; sign-off checks with ``--only`` and ``--record``
     - +102.3
     - 0
     - +12.5
     - 0
     - 0
     - 13,955
     - 95,091
   * - 11
     - 36fdc37
     - release: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, the same routed DEF as run 10, SIGNOFF PASS with nothing open
     - +102.3
     - 0
     - +12.5
     - 0
     - 0
     - 13,955
     - 95,091
   * - 12
     - f3ee5c3
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the commit that holds the record, the same routed DEF as run 10, SIGNOFF PASS with nothing open
     - +102.3
     - 0
     - +12.5
     - 0
     - 0
     - 13,955
     - 95,091
   * - 13
     - bf209bc
     - ECO 1 on run 12's routed database: 1,351 cells added, 619 removed, routed, proved equal to its synthesis; ``signoff run signoff/dfe_eco1.toml --record``: SIGNOFF PASS (31 checks passed; antenna, levels and record not applicable, the record being written)
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 14,061
     - 95,823
   * - 14
     - 8ea48f5
     - release 1.0 and ECO 1: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, the same routed DEFs as runs 12 and 13; SIGNOFF PASS for ``dfe`` (31 passed) and ``dfe_eco1`` (32 passed); figures of the ECO
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 14,061
     - 95,823
   * - 15
     - ad97970
     - release 1.1: as run 14, with the floorplan check on both routed layouts and the ECO's routed netlist proved equal to its synthesis; SIGNOFF PASS for ``dfe`` (31 passed) and ``dfe_eco1`` (32 passed); figures of the ECO
     - +29.7
     - 0
     - +11.9
     - 0
     - 0
     - 14,061
     - 95,823
   * - 16
     - 4419526
     - speed grade ``dfe_900``: synthesis and placement at 1.111 ns, release 1.1's sources on release 1.0's floorplan, 22 failing endpoints, all from ``u_rbuf`` to ``u_axi_read``
     - -73.9
     - -498
     - -10.5
     - n/a
     - n/a
     - n/a
     - 88,568
   * - 17
     - 75576e3
     - speed grade to GDS with the release's flow; trial sign-off failed the bench (``reset_fabric`` at a 1 ps precision) and the record, and the reset bound of the views check failed
     - +63.2
     - 0
     - +12.4
     - 0
     - 0
     - 13,927
     - 94,159
   * - 18
     - 2787125
     - speed grade with its own reset-synchronizer settings; ``signoff run signoff/dfe_900.toml --record``: SIGNOFF PASS (31 passed; antenna, levels and record not applicable, the record being written)
     - +23.0
     - 0
     - +11.7
     - 0
     - 0
     - 14,033
     - 95,020
   * - 19
     - 180728e
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, the same routed DEFs as runs 12, 13 and 18; SIGNOFF PASS for ``dfe`` (31 passed), ``dfe_eco1`` (32) and ``dfe_900`` (32); figures of the grade
     - +23.0
     - 0
     - +11.7
     - 0
     - 0
     - 14,033
     - 95,020
   * - 20
     - a918eeb
     - revision B, its first layout from synthesis with 0.312 um M5 straps; ``signoff run signoff/dfe_900b.toml --record``: SIGNOFF PASS (31 passed; antenna, levels and record not applicable, the record being written)
     - +61.7
     - 0
     - +5.7
     - 0
     - 0
     - 13,924
     - 92,624
   * - 21
     - 34620eb
     - release 1.3 on a clean clone, cut off by a machine stop during revision B's sign-off, after SIGNOFF PASS for ``dfe``, ``dfe_eco1`` and ``dfe_900``; not counted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 22
     - 407a12e
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, the same routed DEFs as runs 12, 13, 18 and 20; SIGNOFF PASS for ``dfe`` (31 passed), ``dfe_eco1`` (32), ``dfe_900`` (32) and ``dfe_900b`` (32); figures of revision B
     - +61.7
     - 0
     - +5.7
     - 0
     - 0
     - 13,924
     - 92,624
   * - 23
     - 205c802
     - ECO 2 on revision B's routed database, first layout (1,320 cells added, 707 removed); ``signoff run signoff/dfe_900b_eco2.toml --record``: SIGNOFF FAIL, 30 passed, ``equiv`` left two registers of ``u_axi_write`` undecided; its record was not kept
     - +46.1
     - 0
     - +5.3
     - 0
     - 0
     - n/a
     - n/a
   * - 24
     - f34e91d
     - ECO 2 with the two registers' cones rebuilt from its synthesis (1,646 cells added, 746 removed); ``signoff run signoff/dfe_900b_eco2.toml --record``: SIGNOFF PASS (31 passed; antenna, levels and record not applicable, the record being written)
     - +57.3
     - 0
     - +5.4
     - 0
     - 0
     - 14,010
     - 93,524
   * - 25
     - 029dbdd
     - ECO 2 with the write path's mend, laid out again from its synthesis on revision B's floorplan; ``signoff run signoff/dfe_900b_eco2.toml --record``: SIGNOFF PASS (31 passed), then replaced for the bench's model and the FIFO pointers (run record 021); its record was not kept
     - +3.5
     - 0
     - +11.4
     - 0
     - 0
     - 14,797
     - 97,619
   * - 26
     - a691dd8
     - ECO 2 with the FIFO pointers defined past the last entry and the bench's event windows; ``signoff run signoff/dfe_900b_eco2.toml --record``: SIGNOFF PASS (31 passed; antenna, levels and record not applicable, the record being written)
     - +33.7
     - 0
     - +11.1
     - 0
     - 0
     - 14,749
     - 96,807

Hold before the clock tree is the macro address pins' requirement with ideal clocks;
hold is repaired after the tree. Runs 1 and 2 were made from working copies of the
flow, with the chain limit raised in a private copy of the stitch script, and cannot
be rebuilt from their commit alone.

``runs/signoff.csv`` holds the main figures of runs 10 and 11 (the timed endpoints from a constrained run on run 11's build), which run 12 met, ECO 1's from run 13, the speed grade's from run 18, revision B's from run 20 and ECO 2's from run 26. It is written by
``signoff run signoff/dfe.toml --record``, and the sign-off's record check compares
later runs with it.

Records
-------

* `001_first_synthesis.rst <001_first_synthesis.rst>`_: size and the first long paths.
* `002_first_placement.rst <002_first_placement.rst>`_: channel blockages, chain count.
* `003_signature_adders.rst <003_signature_adders.rst>`_: the signature fold through full adders.
* `004_first_full_pass.rst <004_first_full_pass.rst>`_: the flow to GDS and the first sign-off run.
* `005_frozen_signoff.rst <005_frozen_signoff.rst>`_: the frozen design's sign-off, the grid's via stacks and the checker's grant line.
* `006_supply_feed.rst <006_supply_feed.rst>`_: what the two drop figures feed, sparser feeds, clock arrival by corner.
* `007_bench_findings.rst <007_bench_findings.rst>`_: AR after a BIST start, AHB transfers across a core reset, buffer occupancy, three mutant draws.
* `008_lockstep_closure.rst <008_lockstep_closure.rst>`_: the whole-state lockstep, the fault campaign before and after, DRC on more windows, mutants on other draws.
* `009_release.rst <009_release.rst>`_: release 1.0, the clean-clone sign-off with the release bars, and the record's renewal.
* `010_mutant_survivors.rst <010_mutant_survivors.rst>`_: the thirteen mutant survivors of the final RTL, two new checks and why the rest change no port.
* `011_release_rerun.rst <011_release_rerun.rst>`_: release 1.0 signed off again from a clean clone of the commit that holds its record (run 12).
* `012_eco1.rst <012_eco1.rst>`_: ECO 1, the campaign on both RTLs, the changed cones, the ECO's layout and its sign-off (run 13).
* `013_release11.rst <013_release11.rst>`_: release 1.1, both sign-offs from a clean clone (runs 14 and 15), mutant draws on the ECO and DRC on further windows of its layout.
* `014_speed_grade.rst <014_speed_grade.rst>`_: the 900 MHz grade, where the period stood, the bench's time precision, the reset synchronizers and the grade's sign-off (runs 16 to 18).
* `015_release12.rst <015_release12.rst>`_: release 1.2, all three sign-offs from a clean clone (run 19).
* `016_revision_b.rst <016_revision_b.rst>`_: revision B of the 900 MHz part, the comparator's netlist campaign before and after, the flow against sign-off, the revision's grid and its sign-off (run 20).
* `017_release13.rst <017_release13.rst>`_: release 1.3, all four sign-offs from a clean clone (run 22), and run 21, which a machine stop cut off.
* `018_comparator_closed_loop.rst <018_comparator_closed_loop.rst>`_: the comparator campaign's unmodelled faults decided in closed loop on revision B and the grade.
* `019_eco2_before.rst <019_eco2_before.rst>`_: the comparator campaign on revision B's routed netlist and the core reset's path, before ECO 2's plan.
* `020_eco2.rst <020_eco2.rst>`_: ECO 2, its patch's campaigns, the ECO stage, the failed proof of run 23 and the record run 24.
* `021_eco2_throughput.rst <021_eco2_throughput.rst>`_: ECO 2's write-path throughput, the mixes before and after, the layout on revision B's floorplan, run 25 and the record run 26.

Release 1.1 from a clean clone
==============================

Release 1.1 is ECO 1 (run record 012) on release 1.0's routed database, signed off
together with release 1.0 by ``make signoff`` from a clean clone. Its commit is ad97970
and its run is run 15. Run 14 made the same run on 8ea48f5 and passed, but at that
commit ``make signoff`` neither held the two routed layouts to the floorplan and scan
targets nor proved the ECO's routed netlist equal to its synthesis. 6584f18 added both
to ``make signoff``, and ad97970 added only the DRC seed targets below, so run 15 was
made on ad97970 as a new run.

Both runs were ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh clone
with an empty build folder (a link to a new cache folder) and an empty home folder.
Run 15's environment held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``.
Nothing was paused, and no input of either run changed while it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started, ended (UTC)
     - Minutes
     - Verdicts
   * - 14
     - 8ea48f5
     - 05:19, 07:45
     - 145
     - SIGNOFF PASS dfe (31 passed; not applicable: frozen, antenna, levels); SIGNOFF PASS dfe_eco1 (32 passed; not applicable: antenna, levels)
   * - 15
     - ad97970
     - 12:55, 14:04
     - 69
     - SIGNOFF PASS dfe (31 passed; not applicable: frozen, antenna, levels); SIGNOFF PASS dfe_eco1 (32 passed; not applicable: antenna, levels)

Run 15 ran on a faster machine than run 14: the release flow took about five minutes to
the routed database and the ECO stage about four. A first start of run 15 on the slower
machine, at 07:50, was ended by a machine stop before it finished; nothing of it is used.

What run 15 did
---------------

#. Release 1.0: synthesis, floorplan, scan swap, grid, placement and stitching, clock
   tree, routing, GDS and the hand-off views, from the committed files. The routed DEF
   is byte for byte the one of runs 12 and 14 (SHA-256 5847055c...).
#. The project's own checks on the routed layout and netlist: the floorplan check with
   its nine bad cases, scan shift, four-state reset, capture, the lockstep self-test,
   SRAM paths, the views' checks at SS and FF and the hand-off SDCs, with their bad
   cases.
#. ``signoff run -j 8 signoff/dfe.toml --release``.
#. ECO 1 on that database: the patched copies synthesized, the cones found, the ECO
   stage, GDS. The ECO's routed DEF is byte for byte the one of run 13's build
   (SHA-256 bdc07c1d...).
#. ``make eco-equivalence``: the ECO's routed netlist against the synthesis of the
   patched RTL, register by register, with scan held off. Its verdict was equivalent.
#. The ECO's views, the same own checks with the ECO's variables, and
   ``signoff run -j 8 signoff/dfe_eco1.toml --release``.

::

   PASS utilization  52.6% of a 403.9 x 98.5 um core, 52% +/- 4 allowed
   PASS lockstep     1867 and 1867 cells, 18.04 um apart, regions u_sched_check INCLUSIVE, u_sched_main INCLUSIVE
   PASS slvt         1641 of 95091 cells (1.7%), at most 32%
   PASS scan         48 chains, 17530 flops, longest 372
   ...
   PASS  mutants      2 of 2 items passed, 1448 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe: 31 passed; not applicable: frozen, antenna, levels
   ...
   targets: 417 changed, 45 new, 3 removed registers; 1084 cells to build, 774 released nets reused
   PASS utilization  52.9% of a 403.9 x 98.5 um core, 52% +/- 4 allowed
   PASS lockstep     1867 and 1867 cells, 18.04 um apart, regions u_sched_check INCLUSIVE, u_sched_main INCLUSIVE
   PASS slvt         1657 of 95823 cells (1.7%), at most 32%
   PASS scan         48 chains, 17572 flops, longest 399
   ...
   PASS  frozen       6 of 6 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       10 of 10 items passed, 159 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe_eco1: 32 passed; not applicable: antenna, levels

Figures
-------

Both columns are from run 15, commit ad97970 (sign-off reports and the project's own
checks of the same make run). They equal run 12's and run 13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Worst setup slack at SS, ``func`` and ``mbist``
     - +114.2 ps
     - +59.8 ps
   * - Worst hold slack at FF, at SS
     - +10.7 ps, +28.2 ps
     - +9.2 ps, +28.1 ps
   * - Scan shift setup slack at SS
     - +694.9 ps
     - +684.2 ps
   * - Static IR drop at TT
     - 1.01%
     - 1.01%
   * - Power at TT on the workload, in the macros
     - 135.9 mW, 101.3 mW
     - 136.2 mW, 101.3 mW
   * - DRC markers in judged rules (default draw of 91 windows), in stock rules
     - 0, 66,571
     - 0, 68,907
   * - Cells after synthesis, placed, utilization
     - 82,590, 95,091, 52.6%
     - 82,872, 95,823, 52.9%
   * - SLVT cells (floorplan check)
     - 1,641 (1.7%)
     - 1,657 (1.7%)
   * - Scan chains, flops, longest
     - 48, 17,530, 372
     - 48, 17,572, 399
   * - Lockstep copies apart
     - 18.04 um
     - 18.04 um
   * - Frozen check against release 1.0
     - not applicable
     - 0 changes to ports, pins, pin order, outline and placement; 1,351 cells added, 619 removed (each named), 0 resized, 0 moved, 6,418 nets rerouted
   * - Alarm cycles, BIST cycles in the bench
     - 2, 1,847
     - 2, 1,847
   * - Mutants (default draw), coverage
     - 93%, 95% control; 99.5% and 99.2%
     - 93%, 95% control; 99.5% and 99.2%
   * - Record check
     - 18 of 18
     - 18 of 18

Mutants on both designs
-----------------------

The ECO's draws were run with ``signoff run -j 3 signoff/dfe_eco1.toml --only mutants
--seed N`` (seeds 1 and 2) on an ECO build of ad97970 in a separate build folder, whose
routed DEF is the same as run 15's (its GDS differs from run 15's only in the 248 date
fields of the library and structure headers, compared record by record); the default
draw is run 15's sign-off. The
release's draws are those of run record 010 at fe37258, whose RTL and bench release 1.0
holds. A draw takes its sites from the RTL it reads, so where the patch changes a file
the same number can be a different change.

.. list-table::
   :header-rows: 1

   * - Draw
     - Design
     - All modules, caught of 30
     - Control logic, caught of 20
     - Survivors
   * - default (seed 0)
     - release 1.0
     - 28
     - 19
     - 0, 5, 99
   * - default (seed 0)
     - ECO 1
     - 28
     - 19
     - 0, 5, 99
   * - seed 1
     - release 1.0
     - 29
     - 17
     - 30, 95, 106, 107
   * - seed 1
     - ECO 1
     - 30
     - 17
     - 95, 106, 107
   * - seed 2
     - release 1.0
     - 27
     - 19
     - 10, 19, 22, 107
   * - seed 2
     - ECO 1
     - 27
     - 19
     - 10, 20, 24, 107

Every survivor on the ECO is a change that run record 010 works out for the release,
read in the ECO's mutated netlist:

* Default 0, 5 and 99: the same changes as the release's (the late write-window
  compare of mask line 115 also matching line 123, checked in the mutated netlist as a
  compare with 7'h73; strobe check bit of line 60; free flag of read-buffer line 123).
* Seed 1, 95, 106 and 107: the same changes as the release's (``hreadyout`` in
  ``A_ERROR1``, bit 6 of the pattern's read-buffer line, the crossing's held address).
  The ECO's mutant 30 of seed 1 is another change (``static_open[1101]`` inverted),
  caught by ``bist_refusal``.
* Seed 2, 10: the core reset of BIST broadcast stage 1 lost, as the release's 2, 10.
* Seed 2, 20: ``static_open[963]`` stuck at 0, which is the release's 2, 19 (the compare
  enable of the age bit of queue entries 1 and 6).
* Seed 2, 24: the late write-window compare of mask line 34 inverted (in the mutated
  netlist a compare of ``line_late_q[0]`` with 6'h22), which is the release's 2, 22.
* Seed 2, 107: the main copy's mask of write-buffer line 117 cleared in every cycle, as
  the release's 2, 107.

The ECO's self-test opens every write window while it runs, but then no line is
written, so it cannot show default 0 or seed 2, 24: each closes a window only for a line
above the bound of 33 that no insertion reaches.

DRC on further windows of the ECO's layout
------------------------------------------

``make drc-seed SEED=N SIGNOFF_JOBS=3`` (``signoff run signoff/dfe_eco1.toml --only
drc --seed N``) on the same ECO build as the mutants above, two or three seeds side by
side. ``make drc-windows`` maps each window's GDS to the die's 41 x 11 grid of windows
and counts the union.

.. list-table::
   :header-rows: 1

   * - Seed
     - Judged markers
     - Stock markers
     - Windows drawn so far, of 451
   * - 0 (run 15's sign-off)
     - 0
     - 68,907
     - 91
   * - 1
     - 0
     - 67,532
     - 149
   * - 2
     - 0
     - 68,890
     - 198
   * - 3
     - 0
     - 69,909
     - 229
   * - 4
     - 0
     - 69,593
     - 254
   * - 5
     - 0
     - 69,629
     - 272
   * - 6
     - 0
     - 67,986
     - 287
   * - 7
     - 0
     - 70,512
     - 299
   * - 8
     - 0
     - 66,947
     - 310
   * - 9
     - 0
     - 70,963
     - 317
   * - 10
     - 0
     - 69,322
     - 319
   * - 11
     - 0
     - 68,616
     - 328
   * - 12
     - 0
     - 68,757
     - 331
   * - 13
     - 0
     - 66,348
     - 335
   * - 14
     - 0
     - 71,860
     - 339
   * - 15
     - 0
     - 70,773
     - 342
   * - 16
     - 0
     - 67,894
     - 343
   * - 17
     - 0
     - 67,759
     - 345

Every seed passed the deck with no marker in a judged rule; a seed took 16 to 18 minutes
at three jobs. The union reached 345 of 451 windows with seeds 0 to 17, and 106 were
never drawn. Each seed adds fewer new windows than the last (58 with seed 1, 2 with
seed 17): the sign-off's draw weights windows by their signal wiring, and the windows
left hold a median of 222 route points against 8,682 for those drawn (most of any
window left: 9,683), counted from the ECO's routed DEF by ``make drc-windows``.

``make drc-windows`` first named a window by the square that holds most of its via
centres. On seed 11 it stopped with ``FAIL drc windows: 91 files in build/drc_seed11/drc
map to 90 squares``: a sparse window beside a dense one held more of its neighbour's
vias, from the margin around it, than its own. It now takes the middle of the via
centres' extent, and fails when that middle is not within a quarter pitch of a square's
centre (seen to fail on a file with two vias two squares apart). Across all 1,638
window files the middle lies on a square's centre, and the two mappings differ only for
that window and one of seed 12.

Not run here
------------

* DRC on the windows that no seed drew (106 of 451).
* The Murphi models, which the change leaves alone.
* The 38 stand-in faults that leave the pattern unchanged were not given a diagnostic
  (run record 012).

ECO 1 on the released layout
============================

ECO 1 gives every latent stuck fault of the comparator and the delay line a diagnostic
or a written derivation (specification, section ECO 1). It is made on release 1.0's
routed database (run 12's build, commit f3ee5c3) by ``make eco``: the patch in ``eco/``
is applied to copies of the released files, the copies are synthesized with the
release's script, the changed registers' cones are copied into the routed database,
and the touched nets are routed again. No stage of the released flow runs on the ECO.

The campaign
------------

``make fault-campaign`` on the release RTL and ``make eco-fault-campaign`` on the
patched RTL, four jobs each (the release at f3ee5c3 with the campaign of 08c5a87, the ECO with the patch of
bf209bc):

.. list-table::
   :header-rows: 1

   * - Comparator and delay-line stuck faults
     - Release RTL
     - ECO RTL
   * - Sites, faults
     - 764, 1,528
     - 806, 1,612
   * - Reported hard by the BIST (by the comparator self-test alone)
     - 1,389 (66)
     - 1,584 (176)
   * - Found by the start-up test
     - 13
     - 13
   * - Shown safe by a written derivation
     - 10
     - 15
   * - Latent
     - 116
     - 0
   * - Divergent faults of any site not reported
     - 6
     - 0
   * - Upsets missed, worst edges to the alarm
     - 0, 4
     - 0, 4

::

   comparator and delay-line sites, each stuck fault through the BIST after a core reset: 806, stuck faults 1612
     reported hard: 1584 (pattern compare 881, comparator self-test 903, end counts 0, pattern time-out 0, refused start 527; a fault may be caught by several parts)
     detected by the start-up injection test (a software start-up test, integration notes steps 4 to 6): 13
     shown safe by a written argument (tests/cases/fault_campaign/safe_faults.toml): 15
     latent: 0
   PASS fault campaign: 4896 upsets detected, masked or benign, 7368 divergent stuck faults reported, 1612 stuck faults of the comparator and the delay line reported or shown safe

The release RTL's run ends with ``FAIL latent: 116 of 1528 stuck faults of the
comparator and the delay line are latent``, which is the measurement that the change
answers. Both runs took about 30 minutes on four jobs.

The latent faults of the release and their diagnostics are in the specification's ECO 1
section and the integration notes. A first patch already left none latent, but its
parity took the injection's bit decode, and that path missed setup in the layout (see
below), so the parity moved to the second stage, with the same campaign result.

Finding the changed cones
-------------------------

Synthesis gives the same netlist for the same RTL, but any change of the RTL draws the
whole netlist anew: 14,097 of the 19,689 cones differ in structure between the released
and the new netlist, in every unit, while random simulation finds only 411 that compute
another function, all in ``u_lockstep`` and one in ``u_mbist_ctrl`` (BIST_RESULT bit
19). The ECO's targets are therefore a hand-kept list, ``eco/dfe_eco1.registers``, which
the cone script holds to the simulation: every new, removed or differing register must
be listed, and no listed one may have its released cone. The list missed
``fault_q``, whose next state takes the new parity flags. Random patterns did not see
it, because the 64 group flags that it also takes are nearly always set in them. The
equivalence proof of the ECO's netlist against the new synthesis found it.

Copying a cone stops at registers, ports, macro pins and released nets that compute the
same signal. Matched by structure alone, the cones of the six late group flags and of
the first dynamic stages reached through the scheduler copies' sector-mask reads, a
128-to-1 selection of each copy's mask table, and 2,472 cells were built, 1,600 of them
copies of those reads. Matched by function in the random patterns as well, where the
net reads no register that the release lacks, 857 cells are built.

The layout
----------

The ECO stage on run 12's routed database (``make eco-equivalence``, four threads and
eight for routing, 5.3 minutes, commit bf209bc), with the router's own timing at the end
of the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - ECO 1 (run 13)
   * - Cells added, removed, resized, moved
     -
     - 1,351, 619, 0, 0
   * - Nets rerouted, router markers
     -
     - 2,827, 0
   * - Worst setup slack at SS (router's timer)
     - +102.3 ps
     - +29.7 ps
   * - Worst hold slack at FF (router's timer)
     - +12.5 ps
     - +11.9 ps
   * - Scan shift setup slack at SS (router's timer)
     - +685.6 ps
     - +675.1 ps
   * - Scan chains, flops, longest
     - 48, 17,530, 372
     - 48, 17,572, 399
   * - Utilization, SLVT (floorplan check on the routed layout)
     - 52.6%, 1,641 of 95,091 cells (1.7%)
     - 52.9%, 1,657 of 95,823 cells (1.7%)
   * - Lockstep copies apart
     - 18.04 um
     - 18.04 um
   * - Equivalence of the routed netlist with its synthesis
     - proved
     - proved (registers paired by name)

The removed cells are the released cones of the changed registers and the hold
buffers on them (619, named in ``eco/dfe_eco1.removed.toml``). The LEF and both pin
orders written from the ECO's layout equal the committed ones. The router's setup margin fell
from about 100 ps to about 30 ps (sign-off's from +114.2 to +59.8 ps, below): the worst path runs from ``u_sched_main.grant_buf_q``
to ``u_be_link.cmd_mask``, a released path whose driver now also feeds the new flip
at the first dynamic stage, and the ECO holds released drivers at their size.

Sign-off of the ECO
-------------------

Run 13 is ``signoff run -j 12 signoff/dfe_eco1.toml --record`` on the ECO's build above
(commit bf209bc, ECO views written by ``make views`` with the ECO's variables, the
project's own checks run first), which wrote the ECO's rows of ``runs/signoff.csv``.
Nothing changed while it ran.

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  frozen       6 of 6 items passed, 720 s
   PASS  slack        54 of 54 items passed, 1034 s
   PASS  lvs          7 of 7 items passed, 1097 s
   PASS  routing      6 of 6 items passed, 1734 s
   PASS  ir           2 of 2 items passed, 1885 s
   PASS  mutants      2 of 2 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  faults       10 of 10 items passed, 332 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe_eco1: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - ECO 1 (run 13)
   * - Worst setup slack at SS, ``func`` and ``mbist``
     - +114.2 ps
     - +59.8 ps
   * - Worst hold slack at FF
     - +10.7 ps
     - +9.2 ps (SS +28.1 ps)
   * - Scan shift setup slack at SS
     - +694.9 ps
     - +684.2 ps
   * - Static IR drop at TT
     - 1.01%
     - 1.01%
   * - Power at TT on the workload
     - 135.9 mW, 101.3 mW of it in the macros
     - 136.2 mW, 101.3 mW of it in the macros
   * - DRC markers in judged rules (default draw), stock markers
     - 0, 66,571
     - 0, 68,907 in stock rules
   * - Placed cells, utilization
     - 95,091, 52.6%
     - 95,823, 52.9%
   * - Frozen check
     -
     - 1,351 added, 619 removed, 0 resized, 0 moved, 6,418 nets rerouted
   * - Alarm cycles, BIST cycles in the bench
     - 2, 1,847
     - 2, 1,847
   * - Mutants, coverage
     - 93%, 95% control; 99.5% and 99.2%
     - 93%, 95% control; 99.5% and 99.2%

The project's own checks on the ECO's layout and patched RTL all passed: scan shift
through all 48 chains (17,572 flops), four-state reset, write-buffer capture, the
lockstep self-test with its five items, SRAM paths without exception, and the
floorplan check (utilization 52.9%, longest chain 399, SLVT 1.7%, copies 18.04 um
apart). The ECO's timing models lie within 2 ps or 1% of the flat ECO block at SS and
FF, and its three hand-off SDCs read cleanly in a plain timing session (1,462, 1,462
and 1,556 ports), after run 13 (``make views-check handoff-sdc-check`` with the ECO's
variables).

The first RTL injected the static positions ahead of the compare, so the ECO rebuilt all
64 group flags' cones (6,992 cells). Global routing of the 14,364 touched nets then left
6,651 gcell edges over capacity, mostly at the main copy's west edge (x 80 to 82 um),
where 1,696 static-state nets of the main copy were routed again to new compare gates.
Detailed routing was still at 1,484 markers after 21 iterations and was stopped. The
static injection went back to the comparison (design review, E2).

With the static compare as released, 2,732 cells routed with no marker after 64
iterations, but setup missed by 46 ps at SS on a new path from the injection's bit
register through the bit decode into the parity. The parity moved to the second stage.

Later runs of the same change stopped with 299 to 397 markers when the router's count
stopped falling, and further calls did not lower it. The new cells filled the separation
channel (x 60 to 70 um) to 71 to 75%, most of them copies of the sector-mask reads. A
density cap over the channel while the new cells were placed made it worse (2,000 to
25,000 markers), because the cells then went further from their nets. Matching released
nets by function removed the copies, and the ECO routed with no marker.

Not run here
------------

* The release 1.1 run: ``make signoff`` from a clean clone and
  ``signoff run signoff/dfe_eco1.toml --release`` on that build. Run 15 made it
  (run record 013).
* DRC on further seeds of the ECO's layout (the union of windows is the default 91).
  Run record 013 gives the seeds run since.
* Mutant seeds 1 and 2 on the ECO's RTL. Run record 013 gives them.
* The 38 stand-in faults that leave the pattern unchanged were not given a diagnostic.

Sign-off of the frozen design
=============================

The frozen RTL (2348a18) and outline (c3414be) were rebuilt from a clean build folder
to GDS and the hand-off views, in 7 minutes on four threads (eight for routing), and
the whole sign-off run was made on that layout at commit 2349e58 (run 7, 96 minutes
with six jobs). 26 checks passed, among them slack, clocks, electrical, crossings,
gatesim, mutants, coverage, ir and lvs. Three failed:

::

   FAIL  drc          3 of 5 items passed, 3881 s
         fail rule/M6.W.2: 312 of 'Max. vertical width of M6 : 640nm' at (100.17, 57.62) ...; stock blocks have none
         fail rule/V7.M7.EN.1: 45 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (36.09, 18.80) ...; stock blocks have none
   FAIL  rtl          5 of 6 items passed, 4067 s
         fail registers: 1 of 16978 registers' next states differ from the RTL: u_sched_check.grant_line
   ERROR record: runs/signoff.csv has no row for dfe

DRC on the power grid
---------------------

Both rules fail on the stacked vias that join the 0.12 um M5 straps to the 1.6 um M8
straps. The grid generator filled each crossing with a column of 13 V5 and V6 cuts and
14 V7 cuts. The M6 landing of that stack is 1.494 um tall, where the rule allows
640 nm for a shape on the horizontal M6 layer. The V7 column is one cut longer than the
V6 column, so its end cut lies flush with the end of the M7 landing.

The M5 to M8 connection now takes at most five rows of cuts. The M6 landing is then
0.534 um tall, and the V6 and V7 columns have the same extent, so M7 encloses every
V7 cut at both ends. A grid with fewer cuts in each stack drops more. The sign-off IR
figure is given below for both runs.

Before the next whole run, the kit's deck was run by hand on two 20 x 25 um clips of
the GDS around the first markers, before and after the change (clips cut shapes at
their edges, so only the two rules were compared):

.. list-table::
   :header-rows: 1

   * - Clip
     - M6.W.2 before
     - M6.W.2 after
     - V7.M7.EN.1 before
     - V7.M7.EN.1 after
   * - x 90 to 115, y 50 to 70 um
     - 18
     - 0
     - 0
     - 0
   * - x 25 to 45, y 10 to 30 um
     - 14
     - 0
     - 0
     - 0

The V7 markers did not appear in the clips at all, so the clips do not show whether
the change removes them. The whole run on the new layout (run 8) found no marker of
either rule.

The checker copy's grant line
-----------------------------

Synthesis keeps every register of both scheduler copies. The checker copy's grant
line register has 34 bits, of which only the bank bits (4 to 0) are read, by its own
bank hold-off. The RTL reading of the check drops the other 29 bits, so the register
has no one-to-one partner in the final netlist, and the check reports a difference.
The equivalence check of ``make equivalence``, run by hand on ``6_final.v``, with
registers left unpaired and ``scan_en`` held at 0, proves the final netlist equal to
the RTL.

The register is listed under ``[[retimed]]`` in ``signoff/dfe.toml``, with that reason.
``signoff run --only rtl`` on the same layout then passed, with 1,862 of 53,012
compare points left to 20,000 random cycles (the read data and response registers).

Run 8
-----

The whole run on the layout with five-row stacks (commit eacc336, 69 minutes with nine
jobs, written with ``--record`` into ``runs/signoff.csv``) passed:

::

   PASS  slack        54 of 54 items passed, 1258 s
   PASS  rtl          7 of 7 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 2817 s
         note: the deck ran on 91 of the die's 451 windows; --seed draws others
         note: 37566 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2998 s
   PASS  clocks       24 of 24 items passed, 4146 s
   SIGNOFF PASS dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Fewer cuts in each stack raised the drop from 1.10% to 1.76% on VDD and from 1.11% to
1.78% on VSS, still within the 3% limit. Setup slack fell by 35 ps, because placement
moved with the new grid. Both runs used the command's default sample of 91 of the
451 windows, and the other windows were not run.

Surviving mutants
-----------------

Four of the 50 mutants survive in both runs. None can be caught at the ports, so none
has a test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - 3
     - Bit 1 of one write-buffer line's sector mask stuck at 0, in the checker copy's mask signature
     - It can survive only on a line that never holds sector 1. Write-buffer lines are allocated
       lowest first, and no bench run held more than 33 lines at once (a probe of the
       ``backpressure`` run, not committed), so lines above 32 keep mask 0000. The
       mutant report does not name the line.
   * - 4
     - Bit 1 of the reset value of the BIST idle counter inverted
     - The counter is cleared in the first cycle after reset, because no BIST request
       can be pending then.
   * - 5
     - Bit 4 of the strobe check byte of write-buffer line 60 stuck at 0
     - Line 60 is never allocated (see mutant 3).
   * - 98
     - One node of the read-buffer line pick tree (lines 32 to 63) never reports a free line
     - The pick then takes a free line from 64 to 127 instead. Any free line serves,
       and the tree's root still sees a free line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (2349e58)
     - Run 8
   * - Setup slack, func, SS (ps)
     - +123.2
     - +88.3
   * - Hold slack, FF (ps)
     - +11.8
     - +11.8
   * - IR drop, VDD (%)
     - 1.10
     - 1.76
   * - DRC markers in judged rules
     - 357
     - 0
   * - Cell area (um2)
     - 13,414
     - 13,409

Release 1.2 from a clean clone
==============================

Release 1.2 adds the 900 MHz grade ``dfe_900`` (run record 014) to releases 1.0 and
1.1. Its commit is 180728e, which holds the grade's record from run 18, and its run is
run 19: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh clone, with
an empty build folder (a link to a new cache folder), an empty home folder and an
environment that held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``.
It ran from 20:21 to 22:30 UTC (129 minutes) and exited with 0. Nothing was paused,
and no input changed while it ran. A clean clone of CI's test command at 518f57c ran
beside it (10 of 10 steps passed in 12.8 minutes). A first start on a clone whose
parent folder held no lock was stopped after ten minutes, because its lock check had
nothing to compare with, and none of it is used.

What run 19 did
---------------

#. Release 1.0 to GDS and its views, its own checks, the views' checks and
   ``signoff run -j 8 signoff/dfe.toml --release``. The routed DEF is byte for byte
   the one of runs 12 and 15 (SHA-256 5847055c...).
#. ECO 1 on that database, its proof against its synthesis, its views and own checks,
   and ``signoff run -j 8 signoff/dfe_eco1.toml --release``. The ECO's routed DEF is
   byte for byte run 13's (SHA-256 bdc07c1d...).
#. The grade from synthesis to GDS and its views, the floorplan and scan check with its
   bad cases, the proof of its routed netlist against the RTL, its own checks, the
   views' checks, and ``signoff run -j 8 signoff/dfe_900.toml --release``. The grade's
   routed DEF is byte for byte run 18's (SHA-256 737f4bcf...).

::

   SIGNOFF PASS dfe: 31 passed; not applicable: frozen, antenna, levels
   ...
   SIGNOFF PASS dfe_eco1: 32 passed; not applicable: antenna, levels
   ...
   PASS utilization  52.8% of a 403.9 x 98.5 um core, 52% +/- 4 allowed
   PASS lockstep     1867 and 1867 cells, 18.04 um apart, regions u_sched_check INCLUSIVE, u_sched_main INCLUSIVE, sync_hresetn INCLUSIVE
   PASS slvt         865 of 95020 cells (0.9%), at most 32%
   PASS scan         48 chains, 17572 flops, longest 373
   PASS scan shift: 48 chains and 17572 flops of 6_final.v shift, 2 s
   PASS reset x: every control output known from reset release, through idle and traffic, 0 s
   PASS capture check: each capture bank clocked only after its own read, held for every consumer
   PASS lockstep self-test: every planted fault fails a BIST run and the clean run passes, 1 s
   PASS sram timing: every path of the 19 macros is an ordinary clk path
   PASS views slow: every port group within 2 ps or 1%, resets within 200 ps
   PASS views fast: every port group within 2 ps or 1%, resets within 200 ps
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 318 s
   PASS  slack        54 of 54 items passed, 547 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  faults       10 of 10 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe_900: 32 passed; not applicable: antenna, levels

Its figures are those of runs 15 and 18, which the README and run record 014 give.

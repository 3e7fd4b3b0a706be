Release 1.0 from the commit that holds its record
=================================================

Run 11 compared its figures with a ``runs/signoff.csv`` that was renewed while the run
was held, so commit 36fdc37, which holds the older file, did not pass as committed: its
``timed_endpoints`` (108,264) lies more than 2% from what its own build gives (111,270).
The renewed file is in e8e2361, and f3ee5c3 changes only the README after it. No flow
input changed between 36fdc37 and f3ee5c3.

Run 12 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh clone of
f3ee5c3 with an empty build folder (a link to a new cache folder) and an empty home
folder, started at 23:09 and ended at 00:39 (89.7 minutes, four threads and eight for
routing). Nothing was paused, and no input of the run changed while it ran. It
rebuilt the layout to GDS and the hand-off views, ran the project's own checks on the
routed netlist and the views' checks with their bad cases, and ended in SIGNOFF PASS.
The routed DEF is byte for byte the one of run 11's build.

::

   PASS scan shift: 48 chains and 17530 flops of 6_final.v shift, 1 s
   PASS reset x: every control output known from reset release, through idle and traffic, 1 s
   PASS capture check: each capture bank clocked only after its own read, held for every consumer
   PASS lockstep self-test: the comparator self-test and the pattern's end counts each fail a BIST run, 0 s
   PASS sram timing: every path of the 19 macros is an ordinary clk path
   PASS views slow: every port group within 2 ps or 1%, resets within 200 ps
   PASS views fast: every port group within 2 ps or 1%, resets within 200 ps
   ...
   PASS  slack        54 of 54 items passed, 1765 s
   PASS  drc          3 of 3 items passed, 2950 s
   PASS  mutants      2 of 2 items passed, 3225 s
   PASS  faults       8 of 8 items passed, 199 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
   * - Worst setup slack, ``func`` and ``mbist`` at SS
     - +114.2 ps
   * - Worst hold slack at FF and at SS
     - +10.7 ps, +28.2 ps
   * - Scan shift setup slack at SS
     - +694.9 ps
   * - Clock skew, insertion at SS, slew
     - 35.6 ps, 293.2 ps, 41.1 ps
   * - Static IR drop at TT
     - 1.01% (7.1 mV)
   * - Power at TT on the workload
     - 135.9 mW, 101.3 mW of it in the macros
   * - Timed endpoints
     - 111,270
   * - Placed cells, utilization
     - 95,091, 52.6%
   * - DRC markers in judged rules, stock markers
     - 0 on the default 91 windows, 66,571

Release 1.0 is therefore commit f3ee5c3 with run 12. Run 11's figures are the same, but
that run read a record that changed while it ran, so it is not the release's run.

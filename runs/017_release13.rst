Release 1.3 from a clean clone
==============================

Release 1.3 adds revision B of the 900 MHz part, ``dfe_900b`` (run record 016), to
releases 1.0, 1.1 and 1.2. Its commit is 407a12e, which holds revision B's record from
run 20 and its mutant draws; the commits after 34620eb change documents only. Its run
is run 22: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh clone
under ``/work``, beside the lock, with an empty build folder (a link to a new cache
folder), an empty home folder and an environment that held only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. It ran from 03:19 to 06:14 UTC
(175 minutes) and exited with 0. Nothing was paused, and no input changed while
it ran. CI's test command on a clean clone of the same commit, with an empty home
folder, ran beside it and passed 11 of 11 steps in 12.7 minutes (03:20 to 03:32).

Run 21, the same command on a clean clone of 34620eb, was cut off when its machine was
stopped, after SIGNOFF PASS for ``dfe`` (31 passed), ``dfe_eco1`` (32) and ``dfe_900``
(32) and with revision B's sign-off at its routing check. Its four routed DEFs had the
SHA-256 sums that run 22 gives below. It is not counted as a release run.

What run 22 did
---------------

#. Release 1.0 to GDS and its views, its own checks, the views' checks and
   ``signoff run -j 8 signoff/dfe.toml --release``. The routed DEF is byte for byte
   the one of runs 12, 15 and 19 (SHA-256 5847055c...).
#. ECO 1 on that database, its proof against its synthesis, its views and own checks,
   and ``signoff run -j 8 signoff/dfe_eco1.toml --release``. The ECO's routed DEF is
   byte for byte run 13's (SHA-256 bdc07c1d...).
#. The grade from synthesis to GDS and its views, its checks and
   ``signoff run -j 8 signoff/dfe_900.toml --release``. The grade's routed DEF is
   byte for byte run 18's (SHA-256 737f4bcf...).
#. Revision B from its patched copies to GDS and its views, the floorplan and scan
   check with its bad cases, the proof of its routed netlist against the RTL, its own
   checks, the views' checks and ``signoff run -j 8 signoff/dfe_900b.toml --release``.
   Its routed DEF is byte for byte run 20's (SHA-256 14a2640e...).

::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dfe_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dfe_900: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dfe_900b: 32 passed; not applicable: antenna, levels

Revision B's release bars gave the figures of its record run 20, now with the record
check applicable and passed (18 of 18 items): setup +78.6 ps at SS in ``func`` and
``mbist`` and +570.9 ps in ``shift``, hold +11.6 ps at FF and +37.6 ps at SS, clock
skew 38.8 ps, port skew 25.1 ps, 152.8 mW at TT on the workload (113.7 mW in the
macros), static drop 0.604% on ``VDD`` and 0.602% on ``VSS`` at TT, and mutants 27 of
30 and 19 of 20 caught on the default draw (survivors 0, 4, 5 and 99, as in run 20).
Its sign-off took 1,897 s, of which drc 1,632 s and mutants 1,804 s ran side by side.

The released levels' own checks now include the write-window bench of the lockstep
unit, and their floorplan and scan check follows ``scan_mode`` through inverters as
well as buffers. Both passed on every level. Revision B's DEF was also rebuilt at four
threads before the run, in a folder of its own, and equalled run 20's, which was made
at eight: the flow gives the same layout at either count.

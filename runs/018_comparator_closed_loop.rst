Comparator faults decided in closed loop
========================================

The comparator campaign (specification, Revision ``dfe_900b``, Campaign) stops
following a fault at the first edge at which it changes an output of ``dfe_lockstep``
other than the alarm and ``pat_fail``: from then on the checker copy's inputs differ
from the recorded ones, and the fault is listed as unmodelled. These faults sit in the
delay line's parity and flips, in the self-test injection and in a few fail terms.
Run record 016 left 107 of them undecided on revision B, and the grade's campaign 213.

``scripts/comparator_closed_loop.py`` decides them in closed loop: the whole bench runs
in the simulator with ``dfe_lockstep`` taken from the synthesized netlist (each cell by
its RVT twin) and the fault's net forced from the start, traffic runs first and the
BIST and start-up runs for a fault that traffic did not catch. The classes and the
check are in the specification. Both levels ran at commit 68d30fb on this machine with
four jobs, beside release run 22, from netlists that ``make revb-synth`` and
``make grade-synth`` rebuilt in a working folder (revision B's gave 79,747 cells with
the macros, as in the specification's synthesis table). The campaigns were run again first, and gave their record's figures (revision B 112
latent and 107 unmodelled of 10,382; the grade 5,035 and 213 of 16,238).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Unmodelled
     - Alarm in traffic
     - Self-test
     - Bench fails, no alarm
     - Latent
     - Checks agreeing
     - Time
   * - Revision B (``make revb-comparator-closed-loop``)
     - 107 (104 parity, 3 fail terms)
     - 99
     - 8
     - 0
     - 0
     - 30 of 30
     - 281 s
   * - Grade (``make comparator-closed-loop``)
     - 213 (104 parity, 103 injection, 4 fail terms, 2 static compare)
     - 148
     - 62
     - 0
     - 3
     - 30 of 30
     - 796 s

How the faults were caught, revision B: 96 in a ``workload`` run, 2 in ``order`` and
1 in ``backpressure``, each by the bench's own report of ``fault_lockstep`` high with
no flip armed; in the BIST run 5 by that report, 1 by the ``pat_fail`` value at
COLLECT and 1 by a run that ended before COLLECT; 1 by a start-up run that ended before
its start request. On the grade 145, 2 and 1 in the same traffic runs, and in the BIST
run 46 by ``pat_fail`` at COLLECT and 15 by the alarm, and 1 in the start-up run.

The grade's three latent faults, from its summary::

    latent: _13346_/Y stuck at 1 (static compare): every run passes, no unarmed alarm, self-test events as fault-free
    latent: _16187_/Y stuck at 1 (static compare): every run passes, no unarmed alarm, self-test events as fault-free
    latent: _17679_/Y stuck at 1 (injection): every run passes, no unarmed alarm, self-test events as fault-free

With them the grade leaves 5,038 of 16,238 comparator faults latent, 4,707 on static
compare cells, and revision B 112 of 10,382, none on a compare gate. Neither level has
an undecided fault.

The check and the cases
-----------------------

Ten faults of each class that the campaign decided (alarm in traffic, self-test,
latent), picked at even steps through its list, ran again in closed loop and came out
in the campaign's class on both levels, 30 of 30 each. ``make
revb-comparator-closed-loop-case`` and ``make comparator-closed-loop-case`` passed: on
each level the first fault that the campaign catches in traffic gave exit 0, and the
first latent one (``_05234_/Y`` at 1 on revision B, ``_11102_/Y`` at 0 on the grade)
made the decider fail with exit 1 and list it as latent.

While the decider was written, a monitor of its own that sampled ``fault_lockstep``
just before each edge missed an alarm that the bench reported: with the netlist's
flops, the bench's monitor reads the output after the flop has taken the edge, and the
run ends at the bench's first mismatch. The decider therefore takes the unarmed alarm
from the bench's own report, and samples ``pat_fail`` and the alarm at a start request
just after each edge.

What was not run
----------------

* The closed loop ran on the synthesized netlists of the lockstep alone, with the rest
  of the block as RTL, not on the routed netlist.
* It decided the campaign's unmodelled faults and the 60 check faults only; the other
  faults keep the campaign's open-loop classes.

Mutant survivors of the final RTL
=================================

Run record 008 left thirteen survivors over the three mutant draws of the final RTL.
Each was worked out from the RTL and the mutated netlist. Two change what a port shows
and are now caught by new checks, each on a rule that the interface document now
gives. The other eleven change nothing that a port, a register or the lockstep alarm
can show, for the reasons below. The RTL is unchanged, so every draw holds the same
mutants as before. The draws were run with ``signoff run signoff/dfe.toml --only
mutants -j 4`` and ``--seed 1`` and ``--seed 2``, each with an output folder of its
own.

Two new checks
--------------

Seed 2's mutant 0 holds the insert select of the lockstep unit at read first, so a
write that waits together with reads enters the queue only once no read waits. The
document left the order of a waiting write and read open. It now gives the order that
the select implements: the kind other than the last AXI request inserted goes first,
and the write after a core reset. The ``order`` run fills the queue with reads held by
their bank, adds a write and four reads on free banks, releases the bank and checks
that the write reaches the back end before the read that waited with it (ea59f55):

::

   MISMATCH at 5216.250 ns on be_cmd: expected the write that waited for a queue of reads ahead of the read that waited with it, seen write at 4090, read at 4083

Seed 1's mutant 16 holds the core end's copy of ``hresetn`` in the register crossing
high. A CONFIG write cut by ``hresetn`` was allowed to take effect or not, so no check
could tell the two apart. In the design the core end samples the request and
``hresetn`` at the same ``clk`` edges, so a write cut before the first ``clk`` edge
after its first data-phase cycle never takes effect. The mutant takes it, because the
core end ignores the reset and sees the request once it has risen. The document now
states that rule. The ``reset_fabric`` run sets ``hclk`` to exactly twice the ``clk``
period at three phases, cuts six isolated CONFIG writes halfway between the end of
their first data-phase cycle and the next ``clk`` edge, and reads the old value
back (fe37258):

::

   MISMATCH at 7638.438 ns on CONFIG: expected 0x07, since hresetn fell 0.468 ns after the first data-phase cycle of the write, before the next clk edge, seen 0x00000002

Both checks pass on the design in Verilator (the sign-off's bench) and in the
simulator (``make bench``, 12 of 12 runs).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Outcome
   * - 0, 0
     - The late write-window compare of an RMW completion for mask line 115 also matches line 123 (bit 3 of the compared line stuck at 0)
     - Survives. Line 123 is never the line of an RMW completion in the main copy, because the write buffer holds at most 33 lines and takes the lowest free one, and the pattern's writes use lines 0 to 32. INJECT_LOCK changes only the checker's request and the comparator's delayed copy of the main state, never the main copy's completions.
   * - 0, 5
     - Bit 4 of the strobe check byte of write-buffer line 60 stuck at 0
     - Survives. Line 60 is above the bound of 33 and is never written or read.
   * - 0, 99
     - The free flag of read-buffer line 123 stuck at 0 in the pick-tree node over lines 122 and 123
     - Survives. The pick changes only when lines 0 to 122 are all taken, and the read buffer holds at most 50 lines.
   * - 1, 16
     - The core end's copy of ``hresetn`` in the register crossing stuck at 1
     - Caught by ``reset_fabric`` from fe37258 on.
   * - 1, 30
     - The core reset of the pattern's end-count fail flag lost
     - Survives. The flag is cleared in the first cycle of every pattern and reaches BIST_RESULT only in the collect state after the pattern, and BIST_RESULT is cleared when a run takes effect.
   * - 1, 95
     - In ``A_ERROR1`` the AHB slave's ``hreadyout`` takes its ``A_IDLE`` value
     - Survives. The two differ only if ``ahb_hready`` is high in the first error cycle. The slave is then in its data phase, so AHB-Lite returns its own ``hreadyout``, which is low, as ``ahb_hready``.
   * - 1, 106
     - Bit 6 of the pattern's read-buffer line inverted
     - Survives. Both copies receive the same line. The scheduler only stores a read's buffer line, the pattern completes RMW reads by the lines of writes, and the back-end link is held during the pattern, so neither the comparison, the end counts nor a port sees it.
   * - 1, 107
     - The crossing's held address loads in every ``hclk`` cycle, ``hresetn`` or not
     - Survives. The data-phase address changes only when the slave accepts an address phase in ``A_IDLE`` or ``A_ERROR2``. No request is outstanding then, and the core end has taken every earlier request before its acknowledge, so the core always loads the address that the design loads.
   * - 2, 0
     - The insert select held at read first from the first insertion on
     - Caught by ``order`` from ea59f55 on.
   * - 2, 10
     - The core reset of broadcast stage 1 of the BIST bus lost
     - Survives. Stage 1 loads stage 0 at every ``bist_clk`` edge, stage 0 takes the reset, and ``bist_clk`` runs while the core reset is asserted. From the second reset edge on, stage 1 therefore holds zeros in its select, clear, enable and write bits. ``rst_n`` is low for at least 4 ``clk`` cycles, which gives 4 reset edges. Only a reset of one edge during the march could leave a command in the stage, and the document does not allow it.
   * - 2, 19
     - The compare enable of the age bit of queue entries 1 and 6 stuck at 0
     - Survives. An age bit is written only by an insertion into one of its entries, in the slot that the valid flags select. It can differ between the copies only after their valid flags have differed, and the valid flags are dynamic state, compared in every cycle with no window and no later than the age bit. The alarm holds until a core reset, so the age bit is never the first difference seen.
   * - 2, 22
     - The late write-window compare of an inserted line inverted for mask line 34
     - Survives. Line 34 is above the bound, so no insertion writes it in the main copy, and the mutant only closes its compare in the late cycle of insertions to other lines. The checker copy writes mask line 34 only if INJECT_LOCK flips the buffer line of a write to line 2 or 32, and the buffer-line field of that entry then differs too and is compared in the same cycle.
   * - 2, 107
     - The main copy's mask of write-buffer line 117 cleared in every cycle
     - Survives. Line 117 is never inserted in either copy, since it is above the bound and no single-bit flip of lines 0 to 32 reaches it, so its mask keeps its reset value in the design too.

Run 008 described 0, 0 as closing another line for one cycle that a fault planted in
one copy could show, and 2, 19 and 2, 22 likewise. Worked out with the mutated
netlist, the lines involved are above the bound (115 and 123, 34) and the age bit
follows the valid flags, so no planted divergence shows them either. The table of run
008 also gave 2, 107 as the reset value of both copies' tables, and it is the main
copy's line 117 alone.

Draws before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit
     - All modules, caught of 30
     - Control logic, caught of 20
     - Survivors
   * - default (seed 0)
     - f3ee5c3
     - 28
     - 19
     - 0, 5, 99
   * - seed 1
     - f3ee5c3
     - 28
     - 17
     - 16, 30, 95, 106, 107
   * - seed 2
     - f3ee5c3
     - 26
     - 19
     - 0, 10, 19, 22, 107
   * - default (seed 0)
     - fe37258
     - 28
     - 19
     - 0, 5, 99
   * - seed 1
     - fe37258
     - 29
     - 17
     - 30, 95, 106, 107
   * - seed 2
     - fe37258
     - 27
     - 19
     - 10, 19, 22, 107

Mutants that the sign-off proved equivalent or set aside were redrawn and are not
counted. Every draw passes both bars (26 and 14).

Bench time
----------

In the sign-off's Verilator build at fe37258 the twelve runs took 2.6 s of wall time
together, as before. ``order`` grew from 5,732 to 5,977 core cycles and
``reset_fabric`` from 6,146 to 6,642. ``signoff run signoff/dfe.toml --only
design,bench,coverage -j 4`` passed (16 of 16 bench items, 99.5% of lines and 99.2% of
branches).

Not run
-------

Only the design, bench, coverage and mutants checks were run. The bench change
touches no input of the flow, so the layout was not rebuilt.

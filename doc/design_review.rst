Design review
=============

The plan was reviewed before design work by readers who had only the requirements
and the plan. Each finding below is a failing case that was worked through the plan
step by step. The table gives its severity, the fix that the specification now holds
(or the reason for none), and the bench run, assertion or flow run that covers it.
Bench runs are named by their ``+test`` argument (``tb/dfe_tb.sv``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A BIST start closed every AXI port while waiting for idle. An AW accepted just before the start never got its W beats, the queue never emptied and BIST never began.
     - high
     - A start stops only new AW and AR. W, B and R go on. Idle is defined, and the 3,000 cycles count from the start taking effect.
     - ``mbist``: an AW accepted, its W held back 20 cycles, the start written in between.
   * - R2
     - Toggle crossings reset by their own domains replayed an injection after a core reset, loaded the command register's reset value after a fabric reset, and lost the configuration.
     - high
     - Configuration, logs and BIST control live once, in the core domain. AHB accesses cross as request and acknowledge handshakes, and both ends are held in reset while either domain is.
     - ``reset_core``, ``reset_fabric``
   * - R3
     - Valid and ready outputs from synchronously reset registers completed handshakes after ``rst_n`` fell. The AHB slave dropped the first transfer after ``hresetn`` rose.
     - medium
     - Every core valid and ready output is gated by the raw ``rst_n``. ``hresetn`` is used directly by the AHB slave.
     - ``reset_core`` (``rst_n`` dropped at random points), ``reset_fabric`` (access in the first ``hclk`` cycle)
   * - R4
     - The strobe word had no check bits, so one flipped strobe merged a stray byte and stored it with valid check bits.
     - medium
     - A (72,64) check byte per line for the strobe word, in flops, checked at the merge.
     - ``ecc``: single and double flips of the strobe word through INJECT_ECC.
   * - R5
     - The march tests only the macros, so BIST passed with a stuck scheduler flop and a hard fault was classed as soft.
     - medium
     - A scheduler pattern phase after the march, with its own result bit.
     - ``mbist``: persistent INJECT_LOCK after a core reset sets result bit 19.
   * - R6
     - A read-modify-write counted as issued after its read, so a younger partial write to the same word read the same old line.
     - high
     - A read-modify-write entry blocks younger requests to its line until its final write is granted.
     - ``order``, and the scheduler pipeline model (``make model``).
   * - R7
     - Under full-rate writes the merge never found a free write-buffer slot.
     - high
     - The merge has priority for one line time once it holds an old line. Throughput counts a read-modify-write as two transfers.
     - ``order``: full-rate writes with a partial write and a dependent read, completion bound.
   * - R8
     - Eligibility registered a cycle ahead missed the current grant: a read sent twice, credit overdrawn, a busy bank granted.
     - medium
     - The grant clears the next eligibility of its entry, credit is reserved at the grant, and recently granted banks are masked.
     - ``backpressure``: one command per request, credit run with ``be_wready`` low; the scheduler pipeline model.
   * - R9
     - Injection into the main copy corrupted a live request.
     - low
     - Injection flips the checker copy's input or the main copy's signature register input.
     - ``lockstep``: injection during a write stream, back-end memory equal to the model.
   * - R10
     - The lane channel could not hold capture and launch registers, collars and hold buffers.
     - high
     - The channel holds only address and control launch registers, collar muxes and hold buffers. Data registers and the BIST compare sit in the bands. Columns of 47 um with a 14 um channel.
     - Placement run: channel fill and overflow at the channel mouths (``runs/``).
   * - R11
     - The area budget left out hold and scan buffers and the true macro area.
     - medium
     - Cell area about 10,100 um2 after layout, macros 6,862 um2, core about 362 x 90 um, derived again from the first full pass.
     - First full pass: utilization from ``scripts/check_floorplan.py``.
   * - R12
     - Holding the collar select in ``func`` by case analysis would be a timing exception on functional SRAM paths.
     - medium
     - ``func`` holds nothing on the collar select. Only ``mbist`` holds it at BIST.
     - Sign-off's exception list in ``func``.
   * - R13
     - An illegal read had no place in the R order, and a WRAP burst starting at word 4 broke the slot mapping.
     - low
     - An illegal read is issued as a read of its aligned line and answered with ``arlen``\ +1 SLVERR beats. Only aligned WRAP is legal.
     - ``illegal``
   * - R14
     - An uncorrectable old word was poisoned even where the new strobes replaced it whole.
     - low
     - A word replaced whole takes the new data.
     - ``ecc``: double error in a fully strobed word.
   * - R15
     - Exclusive fences left no room for clock, ``scan_en`` or repeater cells crossing them.
     - low
     - One inclusive region per copy.
     - Placement run and the separation check in ``scripts/check_floorplan.py``.

Second review of the plan
-------------------------

The following cases were found by a second reading of the plan and the requirements.
Each held for the plan, so the specification was changed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A partial write waits for its old line while two bits of a new word flip in the write buffer. The merge re-encodes the wrong bytes with valid check bits, and a later read returns them with OKAY. A double error in the strobe word selects wrong bytes in every word.
     - high
     - A merged word that takes any byte of an uncorrectable new word is poisoned, logged and flagged. An uncorrectable strobe word poisons all eight words. INJECT_ECC can flip two bits.
     - ``ecc``: double flips of a data word and of the strobe word before a partial write.
   * - S2
     - BIST after a lockstep alarm hangs (a flipped valid bit keeps the queue from emptying) or reports a soft fault as hard (the copies still differ at the pattern phase).
     - high
     - A start is refused with ERROR while ``fault_lockstep`` is high. The documented sequence is: read the logs, reset the core with its NoC port and back-end link, then start BIST.
     - ``mbist``: start refused after an alarm, then core reset and a passing run.
   * - S3
     - A fault that writes the same value into the wrong queue line leaves two differences that cancel in an XOR-folded signature. The alarm comes only when the line is granted, far beyond six cycles.
     - medium
     - The fold weights each entry's and each line's parity with its own position code, and each entry's valid bit stands in a group of its own, so a write to the wrong line or entry always changes a signature.
     - Unit bench of the scheduler (``make sched-signature``, in CI): a mask written to the wrong line, and a request stored in the wrong entry, in one of two copies on equal inputs, for every pair of lines and of entries, changes a signature; a copy with a plain XOR fold is its bad case and fails. The top-level bench cannot plant this fault from the ports.
   * - S4
     - A fabric reset while a configuration write crosses clears the held address and data, and the core then writes zero into register 0.
     - medium
     - The held address, data and control registers of each crossing have no reset and load only for a new request while both ends are out of reset.
     - ``reset_fabric``: ``hresetn`` during a CONFIG write leaves the old or the new value.
   * - S5
     - Write addresses sent before their data fill the queue, and the reads that the data depends on are never accepted.
     - high
     - Accepted write addresses wait in a four-entry FIFO. A write enters the queue only when its data is complete, and B follows that insertion.
     - ``order``: 24 write addresses whose data waits for later reads; the message model (``make model``).

Changes after the first full pass
---------------------------------

The first sign-off runs of the routed design found the following cases in the
design itself. Each changed the architecture, so each was worked through like the
rows above before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The reset synchronizer's scan bypass was mapped by synthesis in a hazard-free form whose extra term keeps a path from ``rst_n`` with ``scan_mode`` low. The raw reset then reached the logic of 1,389 registers asynchronously in functional mode.
     - medium
     - The bypass is removed. Both synchronizer stages are scan flops, so the chains control the core reset in test.
     - Sign-off crossings check (reset scheme), ``scan-shift``.
   * - D2
     - The AXI and back-end units formed their handshakes from the ports gated by ``rst_n``, so the raw reset reached 4,929 registers. A reset falling near an edge could leave them metastable for the two cycles before the synchronous reset.
     - medium
     - Handshakes inside the units use the valid and ready registers. What they take while ``rst_n`` is low is cleared by the synchronous reset, and the ports still show no handshake.
     - Sign-off crossings check, ``reset_core``.
   * - D3
     - The ECC injection of a data word used a part select with a computed base, which one reading of the RTL dropped. Injection into data words then did nothing there, while the simulators and synthesis kept it.
     - low
     - The flip is written as a loop over the four lanes.
     - ``ecc``, sign-off mutants check (its run with no mutant on).

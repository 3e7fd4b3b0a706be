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
     - At the time, a unit bench of the scheduler's signatures. The signatures were later replaced by the whole-state comparison (F1, F2), and the unit bench with them; the fault campaign (``make fault-campaign``) now plants such faults through the insert-select and RMW-done vectors of each entry.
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

Review of the frozen design
---------------------------

The frozen design (RTL at 2348a18) was read again as a block owner's reviewer would:
floorplan, constraints, run records, layout, the RTL of the safety mechanisms and the
sign-off report. The cases below are faults that no run of the frozen design could
show. The RTL freeze was reopened for them alone, and the outline stayed frozen. Each
was first shown on the frozen design by the test named, then fixed, then passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The comparator saw the signatures and the grant's valid, write and entry fields only. An upset in the grant payload, the credit counters or the bank history raised no alarm, or one long after a pick differed. Bit 20 of the main copy's grant line flipped as a full write was granted sent the line to a wrong DRAM row with no alarm.
     - high
     - The comparator checks every register of a copy, and the outputs that the copy decodes from them (plan, section Lockstep). Every scheduler register has a reset.
     - Fault-injection campaign (``make fault-campaign``): every register bit of both copies, the delay line and the comparator flipped for one cycle; ``lockstep``.
   * - F2
     - Each entry added the parity of a field group to a signature, so two divergent bits in one group cancelled. A transient on ``rmw_read[5]`` of the main copy flipped ``partial_q[5]`` and ``merging_q[5]`` and changed no signature, and entry 5 could never complete in the main copy.
     - high
     - No signatures remain: state is compared bit for bit.
     - Fault-injection campaign: every bit of the copies' grant, RMW, leave, insert-select and RMW-done vectors forced for one cycle.
   * - F3
     - The write buffer captured every macro output in every cycle and relied on the macro holding it between reads, which the macro family does not promise: its models change the output on every enabled access and make it unknown when not enabled. At full rate the check macro was written between its read and beat 1, and beat 1 left with another line's check bytes.
     - high
     - The bench's and sign-off's macro model behaves as the family's (old contents on a write, unknown when idle, pseudo-random in two-state simulation). Each write-buffer macro has a capture bank clocked only in the cycle after its own read (plan, section Read capture).
     - Every bench run with traffic failed on the new model before the fix (``workload``: wrong check byte of word 4 on ``be_w``); ``make capture-check``.
   * - F4
     - The BIST pattern inserted no partial write, held every bank ready, returned credits at once and never completed an RMW. With ``merging_q[3]`` of the main copy stuck at 0, traffic raised the alarm, BIST passed and the fault was reported soft.
     - high
     - The pattern adds partial writes with their completions, busy banks, hold-off, the bank hint, credit droughts to zero and a check of its own end counts, and the comparator tests itself after it (plan, section MBIST).
     - Fault-injection campaign, stuck-at phase: every stuck fault that makes the copies diverge in traffic must set BIST result bit 19; ``mbist``.
   * - F5
     - ``axi_arready`` was registered from the BIST hold, while AW was gated at once, so an AR could complete in the cycle after a BIST start while STATUS read pending.
     - low
     - AR is gated by the hold register at once, as AW is.
     - ``bist_refusal``: no AR handshake from the edge that sets pending (one before the fix).
   * - F6
     - An AHB transfer waiting when ``rst_n`` falls could end OKAY, while the interface document promised ERROR.
     - low
     - The race is stated in the interface document: the core can still complete the access in the two ``clk`` edges of the reset synchronizer, so such a transfer can end OKAY within two ``clk`` and five ``hclk`` cycles of ``rst_n`` falling, and a write is then undone by the reset. Closing it in the RTL would delay every register access.
     - ``reset_core``: 40 CONFIG writes cut at offsets of 0 to 19.5 ns, held to that bound.

Review of the change plan
-------------------------

The plan for F1 to F4 was reviewed before its RTL by a reader who had
only the requirements and the plan. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Finding
     - Severity
     - Outcome
     - Covered by
   * - P1
     - Only registers were compared, so a fault in logic that the main copy decodes from its state without writing state (ready when the queue is full, the grant's sector mask) was never seen.
     - blocking
     - ``ins_ready``, occupancy, empty and the grant sector mask are compared with the dynamic state. Logic outside the copies (insert select, acknowledges, link valid) is single-copy and is listed in the integration notes' safety table.
     - Fault-injection campaign; integration notes, section Safety.
   * - P2
     - A stuck XOR or OR leaf of the comparator hides its bit for good, and unreset delay stages could raise a false alarm after reset.
     - blocking
     - Every BIST run ends with a comparator self-test that walks a one through all 30 bit positions of all 64 group flags. The alarm is armed from the third cycle after reset.
     - Campaign stuck-at phase on the group flags; ``mbist`` (every run includes the self-test).
   * - P3
     - The compared set was not shown to be complete, and the grant register's width was miscounted.
     - should fix
     - The grant register holds 66 bits (its entry field is 5 bits wide). Completeness is checked by the campaign, whose fault list is taken from the elaborated RTL and which shows no miss.
     - Fault-injection campaign.
   * - P4
     - The claim that masked bits of empty entries are never read was not shown.
     - should fix
     - Superseded: every scheduler register has a reset and no bit is masked.
     - ``reset_x``, campaign.
   * - P5
     - The odd-weight fold of the sector-mask table lets four aligned lines cancel.
     - should fix
     - Superseded: the table is compared bit for bit outside the write window of each line.
     - Fault-injection campaign.
   * - P6
     - The pattern never turned the bank hint off, its reach into every entry and pair was not shown, and a fault in the pattern's stand-in for the back end would bring F4 back unseen.
     - should fix
     - The hint is off for 32 of every 128 cycles. Illegal reads with random lengths were already in the pattern. The stand-in's end counts (merges, full-queue cycles and the sum of the grants' pattern cycles) are checked, and the pattern's lines were spread over all 32 banks and the 33 usable write-buffer lines after the campaign's first run. Reach is measured by the campaign's stuck-at phase.
     - Campaign stuck-at phase; ``mbist``.
   * - P7
     - Holding a capture until the next read of the same macro is not enough if a consumer still needs it.
     - should fix
     - See F3.
     - See F3.
   * - P8
     - The flop share and the utilization margin were misstated.
     - should fix
     - Comparing static state in place removed 3,400 of the planned delay flops. Synthesis gives 82,161 cells (77,536 before) and 11,384 um2 of standard cells (10,995 before).
     - Run record of the closure.
   * - P9
     - The fallback pipeline stage would put the table's alarm at the sixth edge.
     - note
     - The group flags are part of the design and the worst case is the fourth edge.
     - ``lockstep`` (alarm cycles), campaign (edges to the alarm).
   * - P10
     - Logic ahead of the copy split is outside the lockstep, and dropping the per-sector signatures departs from the requirements' wording.
     - note
     - The integration notes list the single-copy logic. The comparator compares the state that the signatures summarized, so every divergence that a signature could show is shown.
     - Integration notes, section Safety.
   * - P11
     - The campaign needs a defined scope and cost.
     - note
     - Scope and run time are in the integration notes and the run record.
     - ``make fault-campaign``.

Review of release 1.0
---------------------

Release 1.0 was read as a block owner's hand-off: README, run records, sign-off
configuration, constraints, floorplan script, layout pictures, integration and safety
notes. Each case was first shown by the run named, on the release.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release run's record check compared its figures with a ``runs/signoff.csv`` that was renewed while the run was held. The commit named as the release holds the older file, whose timed endpoints its own build misses by more than 2%.
     - high
     - The release is the commit that holds the record it was compared with, and its run is a new one from a clean clone. A sign-off run's inputs never change while it runs.
     - Run 12 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of f3ee5c3), run record 011.
   * - G2
     - 310 comparator stuck faults were never run through the BIST, and 8 divergent stuck faults of the checker's delay line were not reported. Run through the BIST after a core reset, 116 of the comparator's and the delay line's 1,528 stuck faults are latent on the release RTL.
     - high
     - ECO 1 (plan, section ECO 1): self-test through the delay stages and ahead of the compare, parity of the delay line, one BIST fail register.
     - ``make fault-campaign``, stuck phase over every comparator and delay-line site, on the release RTL and on the ECO's.
   * - G3
     - Thirteen mutant survivors over three draws got no better test.
     - medium
     - Tests that plant a divergence through the injection registers, or derivations that nothing can show a survivor.
     - ``--only mutants`` on the default draw and seeds 1 and 2, on the release (run record 010) and on ECO 1 (run record 013): every survivor on the ECO is one that run record 010 works out.
   * - G4
     - DRC judged 255 of the die's 451 windows, and 196 were never run.
     - medium
     - Further seeds on the layout that is handed off, until the union covers every window or the number reached is stated.
     - Seeds 0 to 17 on ECO 1's layout, no marker in a judged rule: 345 of 451 windows drawn, 106 not (run record 013). Open.
   * - G5
     - The README listed the size as open, although ``QUEUE_DEPTH`` is at its floor and the plan's estimate was corrected.
     - low
     - The specification gives the corrected estimate with its breakdown, and the README lists the size as corrected.
     - ``make size-breakdown`` (specification, section Size).

Review of the ECO 1 plan
------------------------

The plan of ECO 1 was reviewed before its RTL by a reader who had only the requirements
and the plan. The reader rejected the first version, with E1, E2, E3 and E5 blocking.
The specification's section ECO 1 holds the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Finding
     - Severity
     - Outcome
     - Covered by
   * - E1
     - The undoing flip sits between ``delay_out_q`` and the checker's inputs, outside a parity that ends at ``delay_out_q``. Its output stuck at 1 on a bank-ready bit makes the checker believe the bank ready with no parity difference and no self-test fail, which is the released latent fault again. An INJECT_LOCK flip gate there behaves alike.
     - high
     - Fixed. The undoing flip moves ahead of the second stage, so no gate is added between the delay line and the checker, and the parity is taken at the second stage, which drives the checker's inputs straight but for the release's INJECT_LOCK flip of one request bit. Every test cycle flips the first parity stage of all four groups, so a flag rises only if the data flip passed the first stage and was undone. The INJECT_LOCK gate stays outside the parity, as in the release. A first version took the parity after that gate and folded the injection into the carried parity, which put the injection's bit decode on a path that missed setup by 46 ps in the ECO's layout.
     - Campaign stuck phase on the ECO's RTL; ``make lockstep-selftest`` (a stuck checker bank-ready input must fail the BIST).
   * - E2
     - The static positions were injected after the compare and the mask. A window decode stuck at skip, or one static compare XOR stuck at 0, leaves every flag rising in the self-test, and a later fault in that entry of the checker copy passes unseen.
     - high
     - Fixed for the window registers, not for the compare gates. The RTL first injected the static positions into the checker's operand ahead of the compare and the mask. The ECO then rebuilt all 64 group cones (6,992 cells), and incremental global routing on the released layout left 5,298 gcell edges over capacity around the main copy's region, so detailed routing did not converge (run record 012). The static positions keep the released injection at the comparison, and the self-test requires every write window open, so a window register stuck closed fails it. A stuck static compare or mask gate stays without a diagnostic. Those gates are combinational and outside the campaign's register sites, and the specification lists their coverage as not measured.
     - Campaign stuck phase (window registers, all reported); ``mbist`` (every run includes the self-test).
   * - E3
     - One fail register keeps the terms it replaces. The self-test term stuck at 0 leaves the start-up test passing through the pattern-compare term, and every fault that only the self-test reveals goes latent behind it.
     - high
     - Not fixed in the RTL. No test inside the block can expect its own fail term to fire, and a software test can plant only a pattern difference. The merge moves three register faults that were latent to one that the start-up test finds. The terms are combinational nets, outside the campaign's register sites, and the specification lists their coverage as not measured.
     - Campaign stuck phase (``pat_fail_q`` at 0 found by the start-up test).
   * - E4
     - The two walking registers were compared as static positions, which the injection raises anyway during the walk, and a bit stuck at its reset value equals its twin outside it. Four bits of the two registers drive nothing.
     - medium
     - Fixed. The compare is dropped. The release's register (30 bits) keeps its injection and times the check of the early groups, and a second register (32 bits) walks on its own, undoes the delay-line flips and times the check of the late groups and the parity flags. The plan derives that a lost or doubled one in either leaves a flag low at a check or gives the checker a flip that is not undone.
     - Campaign stuck phase on both registers (all reported).
   * - E5
     - The undoing gates drive the checker copy's inputs, and no register of ``dfe_lockstep`` has them in its fan-in. Cones traced through the hierarchy mark nearly every checker register as changed, and the new compare re-creates all 64 group cones, far beyond the plan's cell count.
     - high
     - Fixed. The undoing flip moves ahead of the second delay stage (see E1), so the checker's inputs and the fan-in of every checker register stay as released, and the cone comparison finds no changed register in either copy. The plan counts the re-created cones beside the added logic.
     - ECO run record: cells added and removed, no changed register in ``u_sched_main`` or ``u_sched_check``.
   * - E6
     - Chains hold up to 361 flops, and the new flops cluster in ``u_lockstep``, so the nearest chain could take all of them and pass 400.
     - medium
     - Fixed. New flops go into chains by length, the 400 limit is checked on the ECO's layout, and released flops keep their chains.
     - ``scripts/check_floorplan.tcl`` and ``make scan-shift`` on the ECO's layout.
   * - E7
     - The plan counted three safe faults where its classes hold seven, gave the wrong tail lengths for ``window_q``, and relied on a reset width and on a BIST verdict rule that it did not state.
     - medium
     - Fixed. The counts and tail lengths are corrected, the reset width is cited from the interface document, and an alarm that rises during a BIST run counts as a hard fault.
     - Safe list of the ECO's campaign; interface document, BIST.
   * - E8
     - The placement ranges did not follow the floorplan, the utilization was the core's, and the flop count of the fail registers was off by one.
     - low
     - Fixed with the floorplan's regions and their fill.
     - Specification, section ECO 1.

Review of release 1.1
---------------------

Release 1.1 (ECO 1 at ad97970, run 15) was read against the requirements: README, run
records 011 to 013, the ECO's sign-off configuration and frozen table, the ECO stage,
the review rows E1 to E8, the layout picture and the campaign's figures. Nothing was
run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The claim of no latent lockstep fault covers register sites only. The static compare and mask gates, the OR tree and the fail register's terms are combinational and were never faulted. After E2 the static positions are injected behind the compare, so a static compare XOR stuck at 0 leaves that entry's comparison dead with no diagnostic.
     - medium
     - Not fixed. It needs the static positions injected ahead of the compare and the mask in a fresh implementation, and a gate-level stuck campaign on the comparator. The speed grade keeps release 1.1's function, so its comparator is release 1.1's. Open.
     - None yet (gate-level stuck campaign on the comparator netlist).
   * - H2
     - ECO 1's longest scan chain holds 399 of 400 flops, so a later ECO that adds a flop there breaks the limit.
     - low
     - The speed grade stitches its 17,572 flops afresh and balances them per clock: the longest chain holds 373 flops, 27 under the limit. ECO 1's layout keeps its 399 until a later ECO on it balances its chains.
     - Floorplan and scan check and ``make scan-shift`` on the grade's routed layout (run record 014).
   * - H3
     - DRC has judged 345 of the die's 451 windows of ECO 1's layout, the last draws adding two each.
     - low
     - Accepted as stated in the README. The grade's layout is judged on the sign-off's default draw.
     - Run record 013.
   * - H4
     - ECO 1's setup margin fell from +114.2 to +59.8 ps on ``u_sched_main.grant_buf_q`` to ``u_be_link.cmd_mask``, a released driver that the ECO held at its size while it added a load.
     - low
     - Accepted for the ECO. In the speed grade, synthesis and repair size this path afresh at 1.111 ns, and it and ``aw_full`` to ``free_line`` are watched at every stage of the grade.
     - ``make grade-slack`` at placement and on the routed layout (run record 014).

Review of the speed grade plan
------------------------------

The plan of the 900 MHz grade (specification, section Speed grade ``dfe_900``) was
reviewed by a reader who had only the requirements, the grade's locked targets and the
specification. The reader accepted it with changes. The grade's first layout (run 17)
stood before the review, and the findings were worked into the layout that was signed
off (run 18).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Finding
     - Severity
     - Outcome
     - Covered by
   * - T1
     - The plan gave the drop at TT only. Scaled with the clock, the flow's SS figures of the release (2.28% and 2.50%) become about 2.57% and 2.81%, so at SS the block leaves the SoC about 0.2%, and with the SoC's grid landing at 21.6 um the block alone reaches 3%.
     - high
     - Measured on the grade's layout, stated, and not fixed in the grid. The grade's sign-off drop at TT on the workload (3.375 mW a macro) is 1.13% on each rail, within the locked 3%. The flow's SS figure, fed at every M9 pin shape, is 2.77% on ``VDD`` and 2.65% on ``VSS``, which leaves the SoC 0.28% at SS, and 0.06% when the SoC's grid lands at 21.6 um. The integration notes give the grade's drop under sparser feeds and the landing pitch it needs. Wider M5 straps or denser M2 to M7 stacks would return the margin, but they change the release's grid and were not tried. Open.
     - Sign-off ``ir``; the flow's final stage and ``make supply-feed`` on the grade's layout (run record 014).
   * - T2
     - Every output loses the launch clock's insertion delay from its inside share, and fault and BIST outputs keep only 391 ps. The placement run used ideal clocks, so nothing showed that the outputs had 139 ps to spare.
     - medium
     - Answered by the routed layout. Sign-off times every port path with the propagated tree at SS and FF in ``func`` and ``mbist``, and every output group meets its budget (run record 014 gives the worst slack of each).
     - Sign-off ``slack`` and ``clocks`` on the grade (run 18).
   * - T3
     - The only failing group at placement, ``u_rbuf.beat1_data`` to ``u_axi_read.event_log``, decodes a syndrome, classifies the error and crosses 125 um of the strip in one cycle, against the plan's own rules for ECC and for crossings. A region cannot bring all four lanes near the log.
     - medium
     - Not changed in the RTL, because the layout closed it. Setup repair after the tree and on the global routes closed the group (no failing endpoint at global route), and its routed slack is in run record 014. A registered classification per lane stays the fix if a later grade misses here.
     - ``make grade-slack`` at every stage; bench ``ecc``.
   * - T4
     - Lever 5 allowed retiming in any unit. Retiming the scheduler moves grants in the BIST pattern, whose end counts are fixed, so a good part would fail BIST. Retiming the lockstep changes the compared vector, the alarm latencies and ECO 1's campaign.
     - medium
     - Fixed in the plan. Retiming keeps out of ``dfe_sched``, ``dfe_lockstep`` and ``dfe_mbist_ctrl`` and keeps every port's cycle behaviour. No RTL change was needed.
     - Specification, section Speed grade ``dfe_900``.
   * - T5
     - The table of the two known short paths compared the release's sign-off figures with the grade's placement figures, so the gain it credited to synthesis mixed stages and clock models.
     - low
     - Fixed. Run record 014 gives both paths at placement and on the routed layout of both levels.
     - ``make grade-slack`` on the routed layout.

Review of release 1.2
---------------------

Release 1.2 (the grade at 180728e, run 19) was read against the requirements: README,
run records 014 and 015, the grade's sign-off configuration, constraints and settings,
the review rows T1 to T5, the integration notes' supply section and the layout picture.
Nothing was run for the review itself. H2 and H4 are closed by the grade's layout. The
findings go to revision B and reopen nothing in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - On ECO 1's layout the flow gives ``u_sched_main.grant_buf_q`` to ``u_be_link.cmd_mask`` +167.2 ps and sign-off +59.8 ps, and the gap was not looked into. Closure is judged on the flow's figures, so a path class on which the flow is optimistic would close in the flow and fail at sign-off.
     - medium
     - Explained (specification, Revision ``dfe_900b``, Flow and sign-off timing). The two figures belong to two paths; path for path the flow is 10 to 30 ps pessimistic, from its extraction. It is optimistic by at most 10.8 ps on port paths and a few slow nets that have 80 ps or more at sign-off. The flow is not changed; a port path within 15 ps of zero in the flow is not counted as closed.
     - The flow's slack beside sign-off's for the revision's twenty worst sign-off paths (run record 016).
   * - J2
     - The bench's ``mbist`` run holds an accepted AW's data a fixed 20 ``clk`` cycles while the BIST start crosses from ``hclk``. At 1.111 ns four of six simulator seeds see the start take effect after the hold, so the run fails its own precondition.
     - medium
     - Fixed in the revision's patch. The data is held until BIST_STATUS shows the start pending, at any clock ratio. The released bench stays as it is.
     - ``mbist`` on six simulator seeds and in sign-off's bench (run record 016).
   * - J3
     - With the SoC's grid landing at 21.6 um the grade's own drop at SS is 2.94% of the 3%, on a grid sized at 800 MHz.
     - medium
     - The revision widens its M5 straps to 0.312 um, which also fills the stacks with more cuts (specification, Revision ``dfe_900b``, Supply grid). Goal: at most 2.25% per rail at SS with that landing.
     - ``make supply-feed`` and sign-off ``ir`` on the revision (run record 016).
   * - J4
     - The grade's plan review came after its first layout.
     - low
     - The revision's plan review is committed before its RTL patch and its first layout.
     - The order of the commits.
   * - J5
     - The grade ran mutants on the default draw only.
     - low
     - The revision runs the default draw and seeds 1 and 2.
     - Sign-off ``mutants`` with ``--seed 1`` and ``--seed 2`` (run record 016).
   * - J6
     - Two sets of rows were named S1 to S5, and the README, the specification and a run record cited S1 for the grade's supply drop, which the first S1 contradicts.
     - low
     - Fixed. The grade's plan review rows are T1 to T5, and every citation names them.
     - A reading of this table and its citations.

Review of the revision B plan
-----------------------------

The plan of revision B (specification, section Revision ``dfe_900b``, at 6b32bb5) was
reviewed before its RTL patch and its first layout by a reader who had only the
requirements, the locked limits and the specification. The reader accepted it with
changes and asked for V1 to V3 before the RTL. Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - V1
     - The plan's table left the OR-input flips of positions 1,878 to 1,919 (groups 62 and 63) on the walk while the check of groups 6 to 63 moves one cycle later, so group 62 would carry two flips at once and group 63 would be checked one cycle off.
     - high
     - The table was wrong, not the design: every flip of groups 6 to 63, these included, comes from the flip register. The table is corrected and a cycle table added.
     - ``mbist`` in sign-off's bench and on six simulator seeds; ``make lockstep-selftest``; the OR-tree row of the campaign on the revision.
   * - V2
     - Synthesis may build the three-input parity as (main ^ checker) ^ flip, whose inner gate stuck at equal the self-test cannot see.
     - high
     - Confirmed by the campaign on the first patch: 25 static compare faults stayed latent, on 22 positions whose compare synthesis had folded into AND-OR logic. The flipped operand and each static difference are now kept nets, so each position has its own compare gate behind the flip. Repair in the layout resizes and buffers but rebuilds no logic; the campaign runs on the synthesized netlist, and a campaign on the routed netlist was not run.
     - ``make revb-comparator-campaign``, static compare row.
   * - V3
     - The 68 flags reach the alarm through one reduction into ``mismatch``, which the self-test drives with every flag at once, so one input stuck low there stays hidden.
     - high
     - Not fixed, and listed as latent with this reason. Testing that reduction input by input needs about 68 more self-test cycles with one flag each. The MBIST controller gives the self-test 40 cycles, and the revision changes the lockstep alone.
     - The alarm row of the campaign on the revision; the README's open items.
   * - V4
     - The safe derivation (sites that reach ``pat_fail`` alone) also selects the pattern compare's inputs; one of those stuck at pass with a hard fault in a copy lets BIST pass after an alarm, so a hard fault is taken for a soft one.
     - medium
     - The derivation stands for the safety goal, and its text now says what the fault does to diagnosis. Such a fault neither hides nor delays an alarm: a hard fault in a copy raises the alarm again in traffic after every core reset. What it loses is the BIST's verdict on that fault.
     - ``tests/cases/comparator_campaign/safe_faults.toml``.
   * - V5
     - The 31 new flops and the cone that loads the flip register are in neither campaign.
     - medium
     - Nothing gates the flip register after its output, so a flip bit stuck at 1 flips its positions in traffic and raises the alarm. A check stage stuck at 0 leaves the flags of the walk unexcused, which fails the pattern compare. The register campaign runs on the revision's RTL, whose sites include the new registers.
     - ``make fault-campaign`` on the revision (run record 016).
   * - V6
     - Unmodelled should cover every output other than the alarm and ``pat_fail``, and the unmodelled faults are never decided.
     - medium
     - The campaign already stops following a fault at the first edge at which any output of the lockstep other than ``fault_lockstep`` and ``pat_fail`` differs. After the revision's record run, the unmodelled faults were decided in closed loop, the whole bench with the lockstep's netlist and the fault forced: on the revision 99 raise the alarm in traffic and 8 fail the self-test, on the grade 148, 62 and 3 latent.
     - The campaign's unmodelled column; ``make revb-comparator-closed-loop`` and ``make comparator-closed-loop`` (run record 018).
   * - V7
     - Only cell outputs are faulted, so a mask folded into an AND-OR cell's input is not in the list.
     - medium
     - Accepted as the campaign's scope (every cell output, as asked). With the kept difference nets the mask is again a gate of its own behind each compare. Input-pin faults were not run.
     - The README's open items.
   * - V8
     - The only timing evidence is synthesis slack with ideal clocks and no wires.
     - medium
     - The run record gives the placed and routed slack of the flip register, the compared state and the check stages to their flags, and sign-off's slack of every mode and corner.
     - Run record 016.
   * - V9
     - The grid figures are an extrapolation, the 2.25% goal has no source in the limits, and the routing cost is given as averages.
     - medium
     - The 2.25% goal is the revision's own, which leaves the SoC 0.75% at SS with a 21.6 um landing. The run record gives the measured drop at SS and sign-off's at TT, and the integration notes the SoC's share and landing pitch. Every macro keeps 168 or 196 of its supply vias on each rail.
     - ``make supply-feed`` and sign-off ``ir`` on the revision (run record 016).
   * - V10
     - The bench change forces one order of BIST start and write data; the recorder is a second bench change.
     - low
     - The other order is a start with no write outstanding, which the ``bist``, ``startup`` and ``bist_refusal`` runs take. The recorder is bound into the bench only by the campaign, never by sign-off's bench.
     - The revision's bench diff (run record 016).

Review of release 1.3
---------------------

Release 1.3 (revision B ``dfe_900b`` at 407a12e, run 22) was read against the
requirements: README, run records 016 to 018, the revision's patch, sign-off
configuration and flow settings, the specification's sections on the revision and its
result, the comparator campaign's window derivation and the layout picture. Nothing was
run for the review itself. None of the findings reopens release 1.3. They go to ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - K1
     - ``compare_test`` stuck at 0 inside the lockstep stops the walk, the checks and the end-count term, and ``pat_fail`` only flags failures, so a self-test that never runs reads as a pass after every BIST.
     - high
     - ECO 2 sets ``test_done_q`` only at the walk's last late check after a complete quiet phase, and ``pat_fail`` is high without it.
     - ``make lockstep-selftest`` on the ECO (self-test end); the ECO's fault entry that holds the self-test off; the campaign on the ECO.
   * - K2
     - 17 insert terms stuck at "insert here" close a mask line whenever bits 6 to 4 of the line register select its block, and in the self-test both line registers hold lines 4 and 13.
     - high
     - ECO 2's quiet phase steps both line registers through all 128 lines, so every block is selected, and checks the lines they hold against a copy of the count.
     - ``make lockstep-selftest`` on the ECO (block stepping); the ECO's fault entry that keeps the line registers in block 0; the campaign on the ECO.
   * - K3
     - 94 more latent faults: line-decode terms that close a window only while an insert is in flight, 3 binate or late-line terms, 18 in the reduction of the 68 flags into ``mismatch``, and the OR-tree fault on dynamic bits 74 and 75.
     - high
     - ECO 2's quiet phase sets the insert flags while it checks the windows, raises each flag alone, and flips bits 74 and 75 in both polarities. The dynamic compares become kept XOR nets.
     - ``make lockstep-selftest`` on the ECO; the ECO's fault entries for each step; the campaign on the ECO's synthesized and routed netlists.
   * - K4
     - The campaign ran on the synthesized netlist and on cell outputs only, while the hand-off netlist is the routed one with its repair buffers, resized cells and scan flops.
     - medium
     - The campaign runs on the routed netlist too, cell outputs and input pins, collapsed by equivalence, for revision B (before) and ECO 2 (after), and is seen to fail on a planted latent fault on a cell of the routed netlist alone.
     - ``make revb-comparator-routed`` and its case; the ECO's routed campaign.
   * - K5
     - DRC on revision B ran on the sign-off's default 91 of 451 windows.
     - medium
     - Further draws on the ECO's layout until at least 345 windows are judged.
     - ``make eco2-drc-seed`` and ``make eco2-drc-windows``.
   * - K6
     - ``rst_n`` to its first synchronizer flop is 166.7 ps on the revision against 112.1 ps on the grade, and the record does not say why.
     - low
     - The path report says why: the flop lies 26 um further from the pin, and the placed reset branch carries two more inverters. The ECO keeps the placement and the branch, and its figure is held to 200 ps by the views' check.
     - ``make reset-path`` on both levels (run record 019); the ECO's views check.

Review of the ECO 2 plan
------------------------

The plan of ECO 2 (specification, section ECO 2 on revision B) was reviewed before its
patch and its ECO stage by a reader who had only the requirements, the locked limits
and the specification. Nothing was run for the review itself. The plan was changed for
L1 to L18 before the patch was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - L1
     - The phase starts only when both copies are empty and ``pat_quiet`` rises only after it. A checker copy that never empties, or a count that never reaches its end, would hold the controller in its drain with no result.
     - high
     - The controller's pattern timer (1,400 cycles) already ends the drain and writes result bit 19, and ``test_done_q`` stays clear. The plan now states the bound and the longest BIST (under 2,800 cycles).
     - ``make lockstep-selftest`` on the ECO (quiet phase start held off).
   * - L2
     - The fault list takes only the D cones of four registers, so the OR that forms ``pat_fail``, ``pat_quiet`` and the cones of the new registers are not faulted.
     - high
     - The fault list adds the cones of the outputs ``pat_fail`` and ``pat_quiet`` and of every new or changed register.
     - The campaign on the ECO's netlists.
   * - L3
     - The window check passes any even number of closed lines, so a line-register load stuck at the mission input, or a count bit lost on its way to a register, leaves the check passing while the stepping is gone.
     - medium
     - A copy of the count, registered apart from the line registers, must equal what they hold at every check, and a second pass with the insert flags clear wants every window open.
     - ``make lockstep-selftest`` on the ECO (block stepping, insert held); the campaign on the ECO.
   * - L4
     - The campaign replays the controller's inputs, so a fault that changes ``pat_quiet`` is judged against a controller that does not answer it.
     - medium
     - A difference on ``pat_quiet`` already makes a fault unmodelled, and the closed loop runs the whole bench with the controller. No BIST can hang (L1).
     - The closed loop on the ECO.
   * - L5
     - In the flat routed netlist the repair buffers carry flow names, and the closed loop takes the synthesized module, so routed-only sites could be dropped.
     - medium
     - The routed fault list is the same cone query on the flat netlist whatever the names, and the closed loop runs the routed comparator cells.
     - The routed campaign and its planted case on a cell of the routed netlist alone.
   * - L6
     - A flag with its scan enable stuck at 1 copies its scan predecessor. Where that is the next lower flag, the flag still rises in its own step of a one-step walk.
     - medium
     - Six of revision B's flags have the next lower flag as scan predecessor. The walking one now holds each stage for two steps, and the scan enable and scan input pins are in the routed list.
     - ``make lockstep-selftest`` on the ECO (flag scan neighbour); the routed campaign.
   * - L7
     - The new mechanisms have no entries with deliberate bugs, and no run resets the core in the middle of the quiet phase.
     - medium
     - Five fault entries (self-test held off, line registers in block 0, no insert flags, no flag raised alone, no polarity flips), and a self-test bench item with a core reset in the phase followed by a clean run.
     - ``signoff/dfe_900b_eco2.toml`` faults; ``make lockstep-selftest`` on the ECO.
   * - L8
     - The plan said that the alarm's path gains only one OR input, while the dynamic compares, the flips of bits 74 and 75 and the line registers' load select also change.
     - low
     - The plan lists every changed mission path, and the ECO's slack on them is read from its timing report and sign-off.
     - The ECO's run record.
   * - L9
     - Pairing the registers as the count and the count XOR 40h lets a decode term that ignores bit 6 close a line that the other register closes anyway.
     - low
     - The second register takes the count XOR 55h, which differs in four bits.
     - The campaign on the ECO.
   * - L10
     - The new flops' reset and clearing were not stated, so a stray stage could survive into the next BIST.
     - low
     - Every new register is reset by the core reset and cleared when a pattern starts. An upset of a stage in mission raises the alarm, as any comparator flop's would.
     - ``make reset-x`` on the ECO.
   * - L11
     - The 128-input parity into ``pat_fail_q`` has +202 ps at synthesis only.
     - low
     - Its routed slack is read in ``mbist`` and ``func`` at SS. The plan names the register stage that would follow a miss.
     - The ECO's run record.
   * - L12
     - The spill rule for a full chain and the new loads on released clock leaves were not stated.
     - low
     - The plan states the rule (next nearest chain under 400) and that every released flop on a loaded leaf is timed by the stage and sign-off.
     - The ECO's chain report and sign-off.
   * - L13
     - ``bist_done`` comes later and BIST_CYCLES reads more, but the interface document and integration notes were not named for change.
     - low
     - Both documents give the ECO's BIST length and the new meaning of result bit 19.
     - ``doc/interface.rst``; ``doc/integration.rst``.
   * - L14
     - The cycle figures were not derived (644 less 513 is 131, the phase 130 steps), and the 98-cycle bound does not give the phase length.
     - low
     - The phase's length is derived from its two passes of 128 line steps (257 steps, with the 144 steps of the walking one inside them) and the drain's growth from it (258 cycles). The bound only shows that the 40-cycle test is too short.
     - ``mbist`` in sign-off's bench (BIST_CYCLES 2,091).
   * - L15
     - Uncollapsed synthesized counts stand beside collapsed routed counts.
     - low
     - Both are given for the routed netlist.
     - The campaign's summaries.
   * - L16
     - The requirements put an ECO's RTL and test changes in a patch under ``eco/``.
     - low
     - The patch and its files are under ``eco/``.
     - ``eco/dfe_900b_eco2.patch``.
   * - L17
     - After a run that ends early ``pat_fail`` stays high outside the BIST, and ``test_done_q`` stuck at 1 disables K1 while the old derivation calls it safe.
     - low
     - ``pat_fail`` is read only at the collect state. A fault of ``test_done_q`` that only removes K1 matters together with a self-test fault and a divergence of the copies, and the campaign lists it by that derivation.
     - The campaign on the ECO.
   * - L18
     - The flags' exclusion from the pattern's check could mask the very reduction that is tested, or a repair clone of ``mismatch`` could be checked instead of the alarm's.
     - low
     - The exclusion is a cycle term on the pattern check, after the reduction, and the flag check reads ``mismatch``, the net that sets ``fault_q``. A clone in the routed netlist is a site of the routed campaign.
     - The routed campaign on the ECO.

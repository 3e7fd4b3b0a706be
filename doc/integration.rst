Integration notes
=================

The SoC carries four Bandung-DFE blocks, one per DDR5-6400 ECC sub-channel. Each sits
in a 4:1 strip with the NoC router on its north edge and the DRAM back end on its
south edge. This document gives what chip integration needs beyond the port and
register definitions of the interface document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 407.16 x 101.79 um
   * - Core
     - 403.92 x 98.55 um, 1.62 um from the die edge
   * - Signal layers
     - M1 to M7. Pins on M4 to M7.
   * - Supply
     - ``VDD`` and ``VSS`` pins on M9, over an M8 and M9 mesh
   * - North pins
     - 698, AXI. Lane ``j``'s data bits lie above its macro column in bit order. AXI control lies over the main scheduler region (x 78 to 113 um).
   * - South pins
     - 671, back-end link, lane data below each column, command and bank state under the main scheduler region.
   * - West pins
     - 193: clocks, resets, AHB-Lite, fault outputs, BIST status, scan.
   * - East pins
     - none

The north and south pin orders are written from the placed layout by ``make views``
(``build/views/dfe_north_pins.txt`` and ``build/views/dfe_south_pins.txt``), one pin a
line from west to east with its x position, so that the router and the back end can
match them.

Placing the four instances
--------------------------

All four instances are placed from the one GDS and LEF. Only orientations that keep
the AXI pins on the north edge may be used:

.. list-table::
   :header-rows: 1

   * - Orientation
     - North pins
     - West-edge pins
     - Use
   * - N
     - north, lane 0 at the west end
     - west
     - allowed
   * - FN (mirrored about the vertical axis)
     - north, lane 0 at the east end
     - east
     - allowed
   * - S
     - south
     - east
     - not allowed
   * - FS
     - south
     - west
     - not allowed

In FN the pin orders of ``dfe_north_pins.txt`` and ``dfe_south_pins.txt`` read from
east to west, and the NoC router and the back end must match them in that order.
The east edge has no pins, so two instances may abut at their east edges (one N, one
FN). The west edge carries 193 pins on M4 between y 1.88 and 99.90 um (clocks,
resets, AHB-Lite, fault outputs, BIST status and scan), so the SoC must leave a
routing channel beside it and must not abut anything there. The block's cells and
supply straps keep at least 1.62 um from the die edge, so instances abutted at their
east edges need no further keep-out.

The supply is joined on M9 only. The block's ``VDD`` and ``VSS`` pins are its vertical
M9 straps, 1.6 um wide at a 10.8 um pitch for each net, each running the height of
the core (y 1.61 to 100.18 um). In N, the ``VSS`` straps are centred at x = 4.62 +
10.8k um (38 straps) and the ``VDD`` straps at x = 8.22 + 10.8k um (37 straps). In FN
the ``VSS`` straps lie at x = 2.94 + 10.8k um and the ``VDD`` straps at x = 10.14 +
10.8k um, counted from the instance's own west edge. M9 is the kit's top routing layer,
so the SoC's grid reaches the straps from the Pad layer above, which runs horizontally
and crosses every strap, through V9 cuts at the crossings of like nets. The block's
IR figures assume a feed at every point of every strap (see Power).

Clocks
------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are unrelated, and every path between them
is a handshake or a two-flop synchronizer inside the block. Both trees are built
inside the block, and the SoC delivers each clock at its port.

The insertion delay below is the arrival of the active edge at the registers, taken
midway between the early and the late arrival, from the port driven by a BUFx4 as in
the functional constraints. It was measured with ``make clock-arrival`` on the layout
of the release, with its extracted parasitics, one corner in each session.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk``, 17,455 registers
     - SS
     - 278.6
     - 289.9
     - 313.5
   * - 
     - TT
     - 212.5
     - 222.9
     - 246.8
   * - 
     - FF
     - 175.6
     - 185.9
     - 210.3
   * - ``clk``, 19 macros
     - SS
     - 296.5
     - 303.1
     - 314.4
   * - 
     - TT
     - 225.9
     - 232.7
     - 244.8
   * - 
     - FF
     - 187.1
     - 193.8
     - 206.8
   * - ``hclk``, 75 registers
     - SS
     - 77.4
     - 81.9
     - 87.0
   * - 
     - TT
     - 56.5
     - 61.2
     - 66.6
   * - 
     - FF
     - 45.5
     - 50.3
     - 55.8

The timing models (``dfe_SS.lib``, ``dfe_FF.lib``) are written from the routed
database with propagated clocks and without a driving cell on any port. Their setup,
hold and clock-to-output arcs are referred to the clock ports, so they already hold
the insertion delay. The ``clk`` and ``hclk`` pins also carry the tree's shortest and
longest path as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, indexed by
the input transition. At a 20 ps transition these give 266 to 318 ps for ``clk`` and
62 to 76 ps for ``hclk`` at SS, and 172 to 216 ps and 41 to 53 ps at FF. The SoC's
tree must balance the block by these arcs and must not add the block's latency a
second time. There is no TT model.

The port budgets below are counted from the mean arrival at the block's registers, so
the spread of the registers that meet the ports is what the neighbour sees as skew.
The registers that take an input port or drive an output port of each interface
spread as follows:

.. list-table::
   :header-rows: 1

   * - Interface
     - Registers
     - Spread at SS (ps)
     - Spread at TT (ps)
     - Spread at FF (ps)
   * - ``axi_*`` on ``clk``
     - 1,599
     - 16.1
     - 15.4
     - 15.0
   * - ``be_*`` on ``clk``
     - 2,004
     - 21.7
     - 18.5
     - 18.2
   * - ``ahb_*`` on ``hclk``
     - 56
     - 9.0
     - 9.1
     - 9.2

The sign-off ``clocks`` check of the release run allows 62.5 ps of port skew on ``clk`` and
measured 11.3 ps at SS in the mode ``func``, by its own measure.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's registers. The
remaining part of each period belongs to the neighbour.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Drive and load
   * - ``axi_*``
     - ``clk``
     - 500
     - 500
     - BUFx4 driver, 5 fF
   * - ``be_*``
     - ``clk``
     - 440
     - 440
     - BUFx4 driver, 5 fF
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,100
     - 1,100
     - BUFx4 driver, 10 fF
   * - ``fault_*``, ``bist_*``
     - ``clk``
     - none
     - 680
     - 10 fF
   * - ``scan_*`` (shift mode, 100 MHz)
     - ``clk``
     - 4,000
     - 4,000
     - BUFx4 driver, 10 fF

Resets and modes
----------------

``rst_n`` and ``hresetn`` must be asserted asynchronously and released synchronously
to their own clock by the SoC's reset controller. ``rst_n`` passes a two-flop
synchronizer before it reaches the core registers, which all reset synchronously, and
the checker copy of the scheduler leaves reset two cycles after the main copy.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requirement
     - Effect
   * - ``rst_n`` alone
     - Low for at least four ``clk`` cycles, with the NoC port and the back-end link reset at the same time
     - Every core register returns to its reset value (configuration, logs, counters, flags, injection, BIST result, queue and buffers) and every transaction in flight is discarded. The valid and ready outputs are low from the falling edge. Every AHB transfer gets ERROR until the core is out of reset. ``axi_awready`` and ``axi_arready`` rise within 10 cycles of the release.
   * - ``hresetn`` alone
     - Released on ``hclk``, timed as an AHB-Lite input
     - The core keeps its configuration, logs and traffic. An AHB transfer in flight is dropped and has taken effect completely or not at all. The slave takes a transfer in the first ``hclk`` cycle after the release.
   * - Both
     - As for each
     - Everything returns to its reset value.

After a lockstep alarm
~~~~~~~~~~~~~~~~~~~~~~

``fault_lockstep`` stays high until a core reset, and a BIST start is refused while it
is high. The safety software classifies the alarm in this order:

#. Read STATUS, ECC_CE_COUNT, ECC_UE_COUNT, ERR_ADDR_LO, ERR_ADDR_HI and ERR_INFO,
   because the core reset clears them.
#. Assert ``rst_n`` together with the reset of the NoC port and of the back-end link,
   for at least four ``clk`` cycles.
#. After the release, write 1 to BIST_CTRL[0] and wait for BIST_STATUS.done.
#. Read BIST_RESULT. Bit 19 set means a permanent fault in a scheduler copy or the
   comparator, a macro bit set means a faulty macro, and a clean result means the
   alarm came from a transient fault.

AW and AR are accepted again once ``bist_done`` rises. Buffer contents are not
preserved by the run, which is harmless because no line is allocated then.

Test mode
~~~~~~~~~

``scan_mode`` and ``scan_en`` must be tied low in functional operation, and
``scan_out`` is then low. To enter scan shift, both clocks are set to 10 ns and
``scan_mode`` and ``scan_en`` are raised. The 48 chains (at most 400 flops each, each
on one clock) shift from ``scan_in`` to ``scan_out``. The chains hold scan flops with
an inverted output, so a chain may invert its data. The two flops of the reset
synchronizer are scan flops, so the chains control the core reset during test.

To leave test mode, ``scan_en`` and ``scan_mode`` are lowered and both resets are
applied as in functional start-up before any traffic, because the chains leave every
register, the reset synchronizer and the crossing's registers included, in an
arbitrary state.

Safety
------

``fault_lockstep``, ``fault_ecc_ce`` and ``fault_ecc_ue`` go to the safety island as
levels, beside ``bist_done`` and ``bist_fail``. ``fault_lockstep`` stays high until a
core reset. ``fault_ecc_ce`` and ``fault_ecc_ue`` follow the CE and UE flags one cycle
late and stay high until cleared through FAULT_CLEAR or by a core reset.

Safety mechanisms
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Mechanism
     - Covers
     - Detects
     - Reaction time
   * - Lockstep (``u_lockstep``)
     - Every register of both scheduler copies (``u_sched_main``, ``u_sched_check``), bit for bit: the queue entries, the age and conflict pairs, the eligibility, the write and read credits, the grant register with its sector mask, the bank history, the 128 x 4 sector-mask table, and the ready, occupancy and empty outputs. The checker's two-stage input delay line, with a parity of four groups carried beside it (release 1.1), and the main copy's two-stage state delay.
     - Any divergent bit, however many diverge together. Static state (entry fields, pairs, mask table) is skipped for two cycles after the main copy writes it, and compared again from the third.
     - ``fault_lockstep`` within 4 ``clk`` edges of the first divergent state. The requirement is 6.
   * - Comparator self-test (BIST, after the pattern)
     - The 1,878 compared bit positions in 64 groups, their group flags and the alarm's input. From release 1.1 also both stages of the main copy's state delay for the 180 bits of groups 0 to 5, the first stage of the checker's delay line and its parity, both walking registers and every write window.
     - A stuck compare bit, group flag or alarm input. From release 1.1 also a delay stage stuck at the value it holds, a window stuck closed and a lost or doubled walking one. From ECO 2 also each input of the alarm's reduction alone, grant valid and grant write compared in either polarity, every window line held open or closed with and without an insert, and a self-test that does not run to its end
     - On request, with the march. BIST_RESULT bit 19.
   * - SEC-DED, (72,64) per word
     - Write data from the encoders after the W slice (``u_axi_write``) to the decoders of the read path (``u_axi_read``) and of the merge (``u_merge``): the write-buffer and read-buffer macros and their launch and capture data registers, the strobe word with its check byte in flops, the back-end link's write-data FIFO and read-data register, and the DRAM. The write buffer's capture registers load a macro's output only in the cycle after that macro's own read.
     - One bit in a word corrected, two detected. A word of the wrong line is not detected, because the code does not cover the address.
     - When the word is decoded on a read or in a read-modify-write. CE and UE flags at the decode, the outputs one cycle later. A stored error is found only when its line is read.
   * - March C- (``u_mbist_ctrl`` and one collar per macro)
     - All 19 macros, in parallel, 10 operations per address, with backgrounds of all zeros and all ones
     - Stuck-at, transition and address-decoder faults, and coupling faults between cells of different words. Coupling between bits of one word is tested only by the two solid backgrounds.
     - On request (start-up, after an alarm). One bit per macro in BIST_RESULT.
   * - Scheduler pattern (BIST pattern phase)
     - Both scheduler copies, the delay lines and the comparator, driven by a fixed sequence of inserts with the back-end link held: reads, full and partial writes with their read-modify-write completions, illegal reads, write and read credits run down to zero, banks not ready, the bank hint off and on, and every hold-off setting. The stand-in for the back end checks its own end counts.
     - Permanent faults that the sequence excites
     - On request, with the march. BIST_RESULT bit 19.
   * - Error injection (INJECT_ECC, INJECT_LOCK)
     - The decoders, the flags and logs, the comparator and the alarm path
     - Latent faults of the mechanisms above
     - At start-up, by software (see below)

The march, the pattern and the comparator self-test take 1,833 ``clk`` cycles up to
revision B and 2,091 on ECO 2 (BIST_CYCLES, bench run ``mbist``), against a limit of
3,000.

Registers without a diagnostic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below are held once and no mechanism checks them. A fault in them is
seen only through its effect on the traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Unit
     - Registers
     - Effect of a flipped bit
   * - ``u_axi_write``
     - AW register slice and write-address FIFO (ID, line address, length, legal flag, buffer line), W slice (two beats of data and strobes, ahead of the encoders), write-buffer line-free vector (128 bits), completed-write FIFO, insert register, B FIFO and its output register
     - Data written to the wrong line or with a wrong byte, stored with valid check bits. A wrong ID or response on B. A line given out twice or never freed.
   * - ``u_axi_read``
     - AR register slice and skid (ID, address, length, size, burst), allocation stage, read-buffer line-free vector, filled-line count, the line being read out and the line details of the beats between issue and decode (ID, line address), R queue and output register after correction (data, ID, response, last)
     - A read of the wrong line, a wrong ID or response on R, corrected data changed after the decoders.
   * - ``u_be_link``
     - Bank-ready register (32 bits), command skid (three entries of write flag, line address, tag and mask) and its count, return FIFO (32 entries of read-modify-write flag, buffer line, ID, illegal flag, length and line address), write-line table (8 buffer lines), write-data FIFO control and credits
     - A command to the wrong line or with the wrong mask. Returned data steered to the wrong buffer line or ID. Write data taken from the wrong buffer line, which carries valid check bits. The bank-ready register feeds both scheduler copies alike.
   * - ``u_wbuf``, ``u_rbuf``
     - Launch address and control registers of every macro
     - A read or write of the wrong line, which the check code does not show
   * - ``u_merge``
     - Merge control and the merged bytes ahead of the encoders
     - A merged word stored with wrong data and valid check bits
   * - ``u_lockstep``
     - Insert select (read and write preference) and the request payload ahead of the split into the copies, configuration inputs of both copies. The alarm register, tested only by INJECT_LOCK.
     - A wrong request reaches both copies alike and raises no alarm. A stuck alarm register hides every alarm.
   * - ``u_ahb_regs``
     - CONFIG, INJECT_ECC, INJECT_LOCK, logs and counters, the crossing's held request and response registers
     - Wrong hold-off or bank hint, a spurious injection, a wrong log or register read
   * - ``u_mbist_ctrl``
     - Sequencer, broadcast bus, result and cycle count
     - A wrong BIST verdict, found by running BIST again

Fault-injection campaign
~~~~~~~~~~~~~~~~~~~~~~~~

The lockstep's diagnostic coverage is measured by fault injection on the RTL in the
simulator (``make fault-campaign``, and ``make eco-fault-campaign`` for release 1.1),
under four seeds of the bench workload with 300 requests each. The sites are every
register bit of both scheduler copies, of the checker's delay line and of
``u_lockstep`` (the comparator and the pattern's stand-in for the back end), and every
bit of the copies' grant, RMW, leave, insert-select and RMW-done vectors. Each is
flipped for one cycle at a cycle in which the queue holds at least 12 requests. A fault
is detected when ``fault_lockstep`` rises within six edges, masked when every port
matches the fault-free run and the copies are equal at the end, and missed otherwise.
Each site is then held stuck at 0 and at 1 through the traffic and through a BIST run
after a core reset. A stuck fault whose alarm is set again right after the reset, so
that the BIST start is refused, is counted as reported hard.

Every stuck fault of the comparator and of the delay line goes through the BIST run,
whether or not traffic showed it. One that the BIST leaves clean is tried against the
start-up self-test below. One that the four-state simulator leaves unknown is decided
in two-state simulation from three random starts and from all zeros, and counts as
reported only if every start reports it. One listed with a written derivation in
``tests/cases/fault_campaign/safe_faults.toml`` is shown safe. Anything else is latent.

.. list-table::
   :header-rows: 1

   * - Transient faults
     - Release 1.0
     - Release 1.1
   * - Sites
     - 4,854
     - 4,896
   * - Detected, alarm at most 4 edges after the upset
     - 4,303
     - 4,387
   * - Masked (195 of them in the stand-in, which is held in reset in traffic)
     - 550
     - 508
   * - Ports in another legal order, copies equal (``prefer_read_q``, ahead of the split)
     - 1
     - 1
   * - Missed
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Stuck faults
     - Release 1.0
     - Release 1.1
   * - Held at 0 or 1 on every site
     - 9,708
     - 9,792
   * - Make the copies diverge in traffic
     - 7,338
     - 7,368
   * - Of those, not reported by the BIST or the start-up test
     - 6
     - 0
   * - Comparator and delay-line faults, each through the BIST
     - 1,528
     - 1,612
   * - Of those, reported hard by the BIST (the comparator self-test alone)
     - 1,389 (66)
     - 1,584 (176)
   * - Of those, found by the start-up test
     - 13
     - 13
   * - Of those, shown safe
     - 10
     - 15
   * - Of those, latent
     - 116
     - 0
   * - Stand-in faults: failing the BIST, leaving the pattern's result unchanged
     - 352, 38
     - 352, 38

Release 1.0's latent faults are the write-window registers stuck closed (36), the
walking register of the self-test (60), the checker's bank-ready bits of banks 0, 16,
17 and 19 stuck at 1 in either stage (8), the three fail flags stuck at pass (3), the
end-count edge register (2), the tail of the pattern window (4) and the alarm's arming
register stuck at 1 (3). Release 1.1 gives each a diagnostic or, for the last two
kinds and four bits that never leave 0, a written derivation (specification, section
ECO 1). The delayed reset stuck inactive, which the four-state simulator leaves
unknown, is reported hard from every two-state start in release 1.1.

The 38 stand-in faults that leave the pattern's result unchanged are high bits of its
counters and of the line numbers in its merge queue that the pattern never sets (37),
and bit 2 of the line in merge queue entry 9 held at 1, whose cause was not worked out.
They change neither the schedule nor the end counts, so a scheduler fault that only
they would expose stays unseen. They were not given a diagnostic.

The register campaign leaves the comparator's combinational gates out. ``make
comparator-campaign`` holds every cell output of the comparator's logic at 0 and at 1
in the synthesized netlist of ``dfe_lockstep`` (compare gates, write-window masks, OR
trees, flag inputs and the fail register's terms), with the bench's traffic, BIST and
start-up runs as stimulus (specification, Revision ``dfe_900b``). Releases 1.1 and 1.2
flip the static positions behind the compare and the mask, and revision B ahead of
them:

.. list-table::
   :header-rows: 1

   * - Comparator gate faults
     - Release 1.2 (grade)
     - Revision B
   * - Faults
     - 16,238
     - 10,382
   * - Caught by the alarm in traffic
     - 7,698
     - 5,991
   * - Caught by the self-test and BIST
     - 3,204
     - 3,782
   * - Shown safe by a checked derivation
     - 88
     - 390
   * - Unmodelled (the fault changes the checker's inputs)
     - 213
     - 107
   * - Of those, in closed loop: alarm in traffic, self-test, latent
     - 148, 62, 3
     - 99, 8, 0
   * - Latent
     - 5,038, of them 4,707 static compare faults
     - 112, none on a compare gate

The unmodelled faults were run again through the whole bench with the lockstep's
netlist and the fault forced (``make comparator-closed-loop``,
``make revb-comparator-closed-loop``), so no fault of either part is left undecided.
Revision B's 112 latent faults are write-window decode terms that close an extra window
only while an insert is in flight (92), the reduction of the 68 flags into the alarm
(18), and two single faults, listed in the specification.

Start-up self-test
~~~~~~~~~~~~~~~~~~

The injection registers let software test the ECC and lockstep paths from the AHB-Lite
port before traffic starts. The testbench runs ``ecc``, ``lockstep`` and ``mbist``
make the same injections.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Fields
   * - 0x030
     - INJECT_ECC
     - [0] ``arm``, [1] ``double``, [5:2] ``target`` (0 to 7 data word, 8 strobe word, 9 check macro), [13:8] ``bit``
   * - 0x034
     - INJECT_LOCK
     - [0] ``arm``, [1] ``persistent``, [2] ``target`` (0 request into the checker copy, 1 main copy's delayed state: entries' valid, partial, merging and eligibility bits), [9:4] ``bit``

A self-test after both resets runs these steps in order:

#. Write INJECT_ECC with ``arm``, a data word as ``target`` and a ``bit``. Write one
   legal full line and read it back. The data must return unchanged with OKAY,
   ECC_CE_COUNT must rise by one, STATUS[1] and ``fault_ecc_ce`` must be set, ERR_INFO
   must name the word, and ``arm`` must read 0. Clear the flag with FAULT_CLEAR[1].
#. Repeat with ``double`` set. The beat that holds the word must return SLVERR,
   ECC_UE_COUNT must rise by one and STATUS[2] and ``fault_ecc_ue`` must be set. Clear
   the flag with FAULT_CLEAR[2], and write the line again in full, since it now holds
   an uncorrectable word.
#. Repeat the single flip with ``target`` 8 and a partial write, which tests the
   strobe word's decoder in the merge (ERR_INFO source 3), and with ``target`` 9, which
   tests the check macro.
#. Write INJECT_LOCK with ``arm``, ``target`` 0 and a line-address bit (2 to 35), and
   issue one legal read. ``fault_lockstep`` and STATUS[0] must rise, and the read
   itself completes normally, because only the checker's copy of the request is
   flipped.
#. Reset the core with its NoC port and back-end link. Write INJECT_LOCK with
   ``persistent`` and ``target`` 0, and start BIST. BIST_RESULT bit 19 must be set.
#. Reset the core again, start BIST, and check that BIST_RESULT is 0 before traffic
   starts.

Power
-----

Static IR drop, from the SoC's bumps to the cells, must stay within 3% of the supply
on each rail, with 3 mW in every active macro. The block's share was measured by the
sign-off command in release 1.0's run (run 12) at TT (0.7 V) with the bench workload
(135.9 mW), with the supply held ideal on every M9 pin shape along its whole length:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left to the SoC
   * - ``VDD``
     - 1.01% (7.0 mV)
     - ``u_wbuf.u_wbuf_strb``
     - 1.99% (13.9 mV)
   * - ``VSS``
     - 1.01% (7.1 mV)
     - ``u_wbuf.u_wbuf_data4``
     - 1.99% (13.9 mV)

Release 1.1's run (run 15) gives the same drop on each rail at the same worst points
for ECO 1's layout, at 136.2 mW.

The SoC's share must cover its bumps, its Pad-layer grid, the V9 cuts and the M9
straps between the points where its grid lands. The specification's power-grid
section gives the block's drop under sparser feeds (Pad-layer straps at 10.8 to
50 um, bumps at 50 um) and at SS, where the flow's own estimate with the Liberty
default activity is 2.28% on ``VDD`` and 2.50% on ``VSS`` with the same feed. At SS
the SoC's grid must land on the block's M9 straps at a pitch of 21.6 um or finer.

Hand-off views
--------------

``make views`` builds the views from the routed database. Release 1.0's run (run 12)
built them on a clean clone of the release commit. ECO 1 writes them again from its own
layout under ``build/eco1/views`` (``make eco-signoff``). Release 1.1's run (run 15, a
clean clone of commit ad97970) built both sets and passed both sets of views checks. Its abstract and both pin
orders are byte for byte release 1.0's, so the SoC's floorplan, the block's placement and
the neighbours' pin orders stay as they are. Its netlist, timing models, parasitics, GDS
and hand-off constraints change, and the SoC must read them again for timing, LVS and
the chip's GDS. The ports, registers and modes do not change.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Format
   * - Layout
     - ``build/pd/6_final.gds``
     - GDSII stream, cell ``dfe``; the SRAM cells are empty and are filled from the macro's own layout at the top
   * - Abstract
     - ``build/views/dfe.lef``, committed as ``views/dfe.lef``
     - LEF 5.8 macro with pins and blocked layers
   * - Timing models
     - ``build/views/dfe_SS.lib``, ``build/views/dfe_FF.lib``, each written in a session of its own from an SDC without driving cells
     - Liberty, NLDM tables (``table_lookup``), times in ps
   * - Netlist with scan and BIST
     - ``build/views/6_final.v``
     - flat structural Verilog of the kit's cells and the SRAM macros
   * - Parasitics
     - ``build/views/6_final.spef``, one extraction for every corner
     - SPEF (IEEE 1481-1999)
   * - Constraints
     - ``build/views/dfe_func.sdc``, ``dfe_mbist.sdc``, ``dfe_shift.sdc``, for the final netlist
     - plain SDC, times in ps, no sourced scripts
   * - Pin orders
     - ``build/views/dfe_north_pins.txt``, ``build/views/dfe_south_pins.txt``, committed under ``views/``
     - text, one pin a line west to east: name, x in um, layer

The hand-off SDCs name no script of this repository. Each port delay is the budget of
the table above plus the mean clock arrival at the block's registers (outputs: minus
it). Every ``-max`` delay takes the arrival at the slow corner and every ``-min`` delay
the arrival at the fast corner, so the file is exact for setup at SS and hold at FF and
off by the difference of the two arrivals (about 105 ps on ``clk``) for any other
pairing. The MBIST constraints hold the 19 collar select registers by pin name, so they
apply to the netlist and not to the timing model.

The timing models are used with the SoC's own on-chip variation derates. Their setup
and hold checks already hold the block's internal derate (late 1.05, early 0.95), and
their clock-to-output and port-to-port arcs are nominal, so the SoC timer must derate
the block's cell delays as it does its own cells (``-cell_delay``) and must not add a
``-cell_check`` derate on it. Read this way, with the load given at each output plus
the model pin's own capacitance, every port group must agree with the flat routed
block under the func constraints within 2 ps or 1% at SS and FF (``make views-check``).

The reset bounds of the project ignore clock latency, which the timing model cannot
carry. Both ``rst_n`` and the core copy of ``hresetn`` must reach their first
synchronizer flop within 200 ps of the port at every corner. At the top, ``rst_n``
must therefore reach the block's port within 1,050 ps of the ``clk`` edge that
launches it, clock latency not counted, and the integrator checks this with a
``-ignore_clock_latency`` bound of its own. The model's setup and hold arcs from
``rst_n`` and ``hresetn`` to ``clk`` describe only those synchronizers and need not
be met. ``hresetn`` is otherwise an ordinary ``hclk``
input, and the model's ``hclk`` arcs time its release exactly.

Throughput by level
-------------------

The requirement is one line every two ``clk`` cycles in any mix, counted in back-end line
transfers, with a read-modify-write as two. Only ``dfe_900b_eco2`` meets it for every mix.
The released levels miss it for write-heavy traffic: a stream of full-line writes takes
three cycles a line, and a stream of partial-line writes twelve cycles a write (six a
transfer), and ``axi_wready`` falls to hold such a stream to that rate.

The figures are cycles per back-end line transfer in steady state, from ``make
throughput-mixes`` at commit a691dd8: ECO 2's bench runs on each level's RTL in the
simulator, with a back end that takes every command and beat at once and returns each read
line 20 cycles after its command (16 cycles and bank hold-offs in the workload). The
figures are the same at 1.25 ns and 1.111 ns, since they count cycles.

.. list-table::
   :header-rows: 1

   * - Mix (limit 2.0)
     - ``dfe``, ``dfe_eco1``, ``dfe_900``, ``dfe_900b``
     - ``dfe_900b_eco2``
   * - Reads alone
     - 2.000
     - 2.000
   * - Full-line writes alone
     - 3.000, missed
     - 2.000
   * - Partial-line writes alone
     - 6.000, missed
     - 2.000
   * - Three full writes to one read
     - 2.250, missed
     - 1.500
   * - Mixed workload (50% reads, 3% partial writes)
     - 1.481
     - 1.035

Speed grade ``dfe_900``
-----------------------

The 900 MHz grade (level ``dfe_900``, release 1.2) drops into the same place as
release 1.1. Its outline, pins, pin orders and LEF abstract are byte for byte release
1.0's, and its ports, registers, modes and function are release 1.1's. What the SoC
must take from the grade instead is listed below, with figures from the grade's
record run (run 18, commit 2787125), which release 1.2's run (run 19, a clean clone of
commit 180728e) repeated with the same routed layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade ``dfe_900``
   * - ``clk`` in ``func`` and ``mbist``
     - 1.25 ns
     - 1.111 ns (900 MHz)
   * - Line rate at 2.0 cycles a line, required
     - 25.6 GB/s
     - 28.8 GB/s
   * - Line rate on the bench workload (1.481 cycles a line)
     - 34.6 GB/s
     - 38.9 GB/s
   * - Netlist, parasitics, GDS
     - ``build/eco1/views``
     - ``build/dfe_900/views`` and ``build/dfe_900/pd/6_final.gds``, its own
   * - Timing models at SS and FF
     - ``build/eco1/views/dfe_SS.lib``, ``dfe_FF.lib``
     - ``build/dfe_900/views/dfe_SS.lib``, ``dfe_FF.lib``, its own
   * - Hand-off SDCs
     - port budgets at 1.25 ns
     - the same budgets in ps at 1.111 ns, crossings and ``rst_n`` bounded at 1,111 ps
   * - Power at TT on the bench workload
     - 136.2 mW
     - 152.4 mW, 113.6 mW of it in the macros (3.375 mW a macro)
   * - Block's static drop at TT (sign-off), each rail
     - 1.01%
     - 1.13% (7.9 mV)
   * - Block's drop at SS, flow estimate, fed at every M9 pin shape
     - 2.28% ``VDD``, 2.50% ``VSS``
     - 2.68% ``VDD``, 2.72% ``VSS``

The port budgets are absolute, so the SoC's own paths to and from the block keep their
delays, and only the block's share shrinks. The reset bounds of the previous section
hold with the grade's period: ``rst_n`` must reach the block's port within 911 ps of
the ``clk`` edge that launches it, and both resets reach their first synchronizer flop
within 200 ps of the port (112 and 65 ps at SS in the grade's layout).

The grade's drop is higher than release 1.1's, because its power is. At TT with the
workload the block leaves 1.87% (13.1 mV at 0.7 V) on each rail to the SoC. At SS with the Liberty's
default activity it leaves 0.32% on ``VDD`` and 0.28% on ``VSS`` when the SoC feeds
every M9 pin shape, and the SoC's grid must land on the block's M9 straps at 10.8 um
or finer (``make supply-feed`` on the grade's layout):

.. list-table::
   :header-rows: 1

   * - Feed on the M9 straps, SS
     - ``VDD`` drop
     - ``VSS`` rise
   * - Every M9 pin shape, whole length
     - 2.68%
     - 2.72%
   * - Pad-layer straps at 10.8 um
     - 2.68%
     - 2.82%
   * - Pad-layer straps at 21.6 um
     - 2.90%
     - 2.94%
   * - Pad-layer straps at 50 um
     - 3.56%
     - 3.66%
   * - 16 um bumps at 50 um in x and y
     - 3.90%
     - 3.82%

At 21.6 um, the pitch that release 1.1 needs, the grade alone uses 2.94% at SS and
leaves the SoC 0.06%. The grade keeps release 1.1's grid, in which the M5 straps and
the M2 to M7 stacks carry most of the drop (at half their resistance the figure falls
to 1.87% and 2.01%).

Revision B, ``dfe_900b``
------------------------

Revision B of the 900 MHz part (level ``dfe_900b``, release 1.3) drops into the grade's
place. Its outline, pins, pin orders and LEF abstract are byte for byte release 1.0's,
since the abstract holds the M9 supply pins and not the wider M5 straps, and its ports,
registers, modes, clocks and constraints are the grade's. The SoC takes from it the
items below, with figures from its record run (run 20) at a918eeb.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade ``dfe_900``
     - Revision B ``dfe_900b``
   * - Netlist, parasitics, GDS
     - ``build/dfe_900/views``, ``build/dfe_900/pd/6_final.gds``
     - ``build/dfe_900b/views``, ``build/dfe_900b/pd/6_final.gds``, its own
   * - Timing models at SS and FF
     - ``build/dfe_900/views/dfe_SS.lib``, ``dfe_FF.lib``
     - ``build/dfe_900b/views/dfe_SS.lib``, ``dfe_FF.lib``, its own
   * - Hand-off SDCs
     - at 1.111 ns
     - the grade's
   * - Power at TT on the bench workload
     - 152.4 mW, 113.6 mW in the macros
     - 152.8 mW, 113.7 mW in the macros
   * - Block's static drop at TT (sign-off), each rail
     - 1.13%
     - 0.60% (4.2 mV)
   * - Block's drop at SS, flow estimate, SoC grid landing at 21.6 um
     - 2.90% ``VDD``, 2.94% ``VSS``
     - 1.83% ``VDD``, 1.88% ``VSS``
   * - Resets, port to first synchronizer flop at SS (limit 200 ps)
     - 112.1 ps, 64.8 ps
     - 166.7 ps, 70.7 ps
   * - Comparator gate faults latent
     - 5,038 of 16,238
     - 112 of 10,382

The revision widens its M5 straps to 0.312 um, so at SS the block's own drop stays
within 2.25% on each rail with the SoC's grid landing on its M9 straps at 50 um or
finer (``make supply-feed`` on the revision's layout):

.. list-table::
   :header-rows: 1

   * - Feed on the M9 straps, SS
     - ``VDD`` drop
     - ``VSS`` rise
   * - Every M9 pin shape, whole length
     - 1.62%
     - 1.65%
   * - Pad-layer straps at 10.8 um
     - 1.63%
     - 1.78%
   * - Pad-layer straps at 21.6 um
     - 1.83%
     - 1.88%
   * - Pad-layer straps at 50 um
     - 2.19%
     - 2.20%
   * - 16 um bumps at 50 um in x and y
     - 2.54%
     - 2.37%

At 21.6 um, the pitch that release 1.1 needs, the revision leaves the SoC 1.17% on
``VDD`` and 1.12% on ``VSS`` at SS, and at TT on the workload 2.40%. The start-up
self-test, the injection registers, BIST_CYCLES (1,833) and the alarm latency are the
grade's. A BIST run after a core reset now also fails on a compare gate stuck at equal
and on a window mask stuck closed at any static position.


ECO 2, ``dfe_900b_eco2``
------------------------

ECO 2 (level ``dfe_900b_eco2``) is revision B with its comparator's self-test mended and
its write path carrying one line every two cycles in any mix (specification, section ECO 2
on revision B). It is laid out again from its synthesis with revision B's floorplan
settings. Its outline, pins, pin orders, LEF abstract, macro places, grid, ports, register
map, modes, clocks and constraints are revision B's, so it drops into the same place, and
its netlist, placement and routing are its own. The SoC takes from it the items below, with
figures from its record run (run 26) at a691dd8.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B ``dfe_900b``
     - ECO 2 ``dfe_900b_eco2``
   * - Netlist, parasitics, GDS
     - ``build/dfe_900b/views``, ``build/dfe_900b/pd/6_final.gds``
     - ``build/dfe_900b_eco2/views``, ``build/dfe_900b_eco2/pd/6_final.gds``, its own
   * - Timing models at SS and FF
     - ``build/dfe_900b/views/dfe_SS.lib``, ``dfe_FF.lib``
     - ``build/dfe_900b_eco2/views/dfe_SS.lib``, ``dfe_FF.lib``, its own
   * - Hand-off SDCs
     - at 1.111 ns
     - revision B's
   * - Throughput, worst mix (limit 2.0 cycles per transfer)
     - 6.000 (partial-line writes alone)
     - 2.000
   * - Power at TT on the bench workload
     - 152.8 mW, 113.7 mW in the macros
     - 158.4 mW, 113.6 mW in the macros
   * - Block's static drop at TT (sign-off), each rail
     - 0.60%
     - 0.61% ``VDD``, 0.60% ``VSS``
   * - Block's drop at SS, flow estimate, SoC grid landing at 21.6 um
     - 1.83% ``VDD``, 1.88% ``VSS``
     - 1.94% ``VDD``, 2.13% ``VSS``
   * - Resets, port to first synchronizer flop at SS (limit 200 ps)
     - 166.7 ps, 70.7 ps
     - 71.9 ps, 62.1 ps
   * - BIST run, BIST_CYCLES (limit 3,000)
     - 1,833 cycles
     - 2,091 cycles
   * - Comparator self-test
     - the 40-cycle test after the pattern
     - a 257-cycle quiet phase in the pattern's drain, then the same 40-cycle test
   * - Comparator faults latent, synthesized netlist
     - 112 of 10,382
     - 28 of 11,438 on the synthesis of commit f34e91d (run record 020), not run again on this synthesis
   * - Comparator faults latent, routed netlist, collapsed
     - 2,666 of 22,719
     - not run

The write path's mend changes no port's protocol. The two old beats of a read-modify-write
can be taken in successive cycles, and an old line can be taken while the line before it is
still being merged. The merge's ECC events keep their rules, but the old words of one
read-modify-write can be logged after the new words of the one before it.

``bist_done`` rises 258 cycles later than on revision B. The longest run, with the
pattern cut off by its timer, stays under 2,800 cycles, so software that waits for
``bist_done`` allows the limit of 3,000 ``clk`` cycles. A BIST failure with result bit 19
now also means that the comparator's self-test did not run to its end: its flag check,
its window checks or its walk were not reached, or the pattern's drain ran into its
timer. The reaction is the same as for any bit 19 after an alarm: the part has a hard
fault in the lockstep.

The start-up self-test is unchanged. Its fifth step, BIST with a persistent injection,
still sets bit 19, and its sixth, a clean BIST, reads 0. The alarm latency is revision
B's (2 to 3 cycles in the bench, limit 6).

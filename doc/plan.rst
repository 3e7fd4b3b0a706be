Bandung-DFE specification
=========================

Bandung-DFE is the DRAM front end of one DDR5-6400 ECC sub-channel of an automotive
ADAS SoC, which carries four of these blocks. It takes 64-byte line reads and writes
from the NoC on a 256-bit AXI4 slave port, keeps write data SEC-DED encoded in a
128-line write buffer, schedules one request per cycle to the DRAM back end through a
lockstep command queue, and returns read data through a 128-line read buffer,
corrected on its way out. An AHB-Lite slave on the fabric clock holds configuration,
error logs and the memory BIST control. The block is built flat in ASAP7 at 800 MHz,
with nineteen ``fakeram7_128x64`` macros, in a 4:1 strip between the NoC router
(north) and the DRAM back end (south).

The ports, registers and the outcome of every case in which requests meet are given
in the interface document (``doc/interface.rst``). This document gives the structure,
the pipeline, the floorplan and clocking, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_axi_write``
     - ``dfe_axi_write``
     - AW and W register slices, request check, write-address FIFO, write-buffer line allocation, encoding, sector masks, B FIFO
   * - ``u_axi_read``
     - ``dfe_axi_read``
     - AR register slice, request check, read-buffer line allocation, R correction, R slice
   * - ``u_wbuf``
     - ``dfe_wbuf``
     - Ten write-buffer macros, slot schedule, launch and capture registers, strobe check bytes
   * - ``u_rbuf``
     - ``dfe_rbuf``
     - Nine read-buffer macros, slot schedule, launch and capture registers
   * - ``u_merge``
     - ``dfe_merge``
     - Read-modify-write: correct, merge by byte, re-encode, poison
   * - ``u_be_link``
     - ``dfe_be_link``
     - Command skid, write-data FIFO and credits, in-order return FIFO, read-data slice and steering
   * - ``u_sched_main``, ``u_sched_check``
     - ``dfe_sched``
     - Queue entries, age and dependency state, sector masks, arbiter
   * - ``u_lockstep``
     - ``dfe_lockstep``
     - Input select, two-cycle checker delay, injection, state comparator and its self-test, pattern stand-in, alarm
   * - ``u_ahb_regs``
     - ``dfe_ahb_regs``
     - AHB-Lite slave, crossing, core register file, logs
   * - ``u_mbist_ctrl``
     - ``dfe_mbist_ctrl``
     - March C- sequencer, broadcast pipeline, result collection, scheduler pattern
   * - per macro
     - ``dfe_mbist_collar``
     - Command register, select, compare and sticky fail
   * - wrappers
     - ``dfe_sram_128x64``, ``dfe_clock_gate``, ``dfe_sync``, ``dfe_reset_sync``
     - Macro with its collar mux, clock gate, two-flop synchronizer, reset synchronizer
   * - ``u_ecc_*``
     - ``dfe_ecc_enc``, ``dfe_ecc_dec``
     - (72,64) encoder and decoder of one word

Data path
---------

A line is two beats. Word ``k`` of every line lives in data macro ``k`` of its buffer
at the line's buffer address, so lane ``j`` (0 to 3) owns words ``j`` and ``j+4`` and
bits ``64j+63:64j`` of every 256-bit bus. The strobe macro holds the 64 byte strobes of
a line, and each check macro holds the eight check bytes of a line.

Write
~~~~~

An accepted AW enters the write-address FIFO with its write-buffer line. Its W beats
are registered at the north edge, encoded per word and written into their four data
macros. Strobes and check bytes of beat 0 are held until beat 1, when the strobe word
and all eight check bytes are written. The strobe word gets its own check byte, kept
in flops, because both side macros are full. Once beat 1 is written the write asks
for a queue entry. B is sent when it has one.

Keeping write addresses out of the queue until their data is complete costs nothing
at full rate, since data follows its address within a few cycles, and it removes the
deadlock in which writes without data fill the queue while the reads that would
produce their data wait behind them.

Issue
~~~~~

Each cycle the arbiter grants the oldest eligible entry. An entry is eligible when no
older entry to the same line, and for a read no older read with the same ID, is still
in the queue, its bank is ready and was not granted within ``holdoff`` cycles, a write
has write-data credit, a read has read credit, and the command skid has room.
Eligibility is registered a cycle ahead, so the pick path is the age matrix and the
payload mux. The grant clears its entry's next eligibility, credit is reserved at the
grant, and the bank just granted is masked at once.

A read and a full write leave the queue at their grant. A partial write is granted
first as a read with tag bit 7 set, stays in the queue, and keeps blocking younger
requests to its line until its final write is granted.

Read-modify-write
~~~~~~~~~~~~~~~~~

The old line returns from the back end and is corrected per word in the south band.
The new data, strobes and check bytes are read from the write buffer and corrected.
The merge takes new bytes where strobes are set and old bytes elsewhere, re-encodes
each word and writes the line back, with poisoned check bytes where a source word was
uncorrectable. The entry then carries mask ``1111`` and is granted as a write. Once
the merge holds an old line it owns the write buffer's slots for one line time, and
``axi_wready`` and the back-end write-data reader wait for it, so a read-modify-write
completes in bounded time under full-rate writes.

Write data and read return
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a write command is accepted, its line is read from the write buffer and sent in
command order as two beats with its check bytes. The line is freed after beat 1.
Returned read beats are written into the read-buffer line named by the tag. Lines
leave on R in fill order. On the way out each word is corrected, and a beat with an
uncorrectable word gets SLVERR.

Memories and slot schedule
--------------------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Content per line
   * - Write
     - ``u_wbuf_data0`` to ``u_wbuf_data7``, ``u_wbuf_strb``, ``u_wbuf_check``
     - Eight data words, 64 strobes, eight check bytes
   * - Read
     - ``u_rbuf_data0`` to ``u_rbuf_data7``, ``u_rbuf_check``
     - Eight data words, eight check bytes

Each macro is single ported. At full rate each data macro is written once and read
once every two cycles. The ports are shared by a fixed schedule on a free-running
phase bit. Group A (words 0 to 3) writes on even cycles and reads on odd ones, group
B the reverse. A one-beat skid at each writer aligns beat 0 with a group-A write slot.
No access ever contends.

Every macro sits behind ``dfe_sram_128x64``, whose collar mux is the only logic
between the launch registers and the macro pins. The macro's Liberty view is typical
only, so it is timed with a 10% derate. Its inputs need about 55 ps of hold at every
corner, which takes several hold buffers on each of its 73 inputs. The lane channel
therefore holds only address and control launch registers, collar muxes and hold
buffers. The data launch and capture registers and the BIST compare sit in the bands,
because a macro read has about 850 ps of slack at SS and the extra wire costs
nothing.

Read capture
~~~~~~~~~~~~

A macro's output is defined only in the cycle after a read. A write shows the old
contents of the row it writes, and an edge without ``ce_in`` leaves the output
unknown, as in the kit's models of the ``fakeram7`` family. The bench's model of the
macro behaves the same way, and in two-state simulation it drives a new pseudo-random
word where the output would be unknown. Every consumer must therefore take a macro's
data from a register loaded in the cycle after that macro's read.

The read buffer loads its capture registers on the registered read strobe of each
group. In the write buffer each macro has a capture bank of 64 flops in the band,
clocked through its own ``dfe_clock_gate``. The gate is enabled in the cycle after
the macro's read and its test enable is ``scan_en``, as for the BIST clock gate, so
every bank shifts with its chain. A bank holds its read until the next read of the
same macro.

.. list-table::
   :header-rows: 1

   * - Bank
     - Macros
     - Capture enable
     - Consumers
   * - Group A
     - ``u_wbuf_data0`` to ``u_wbuf_data3``
     - ``stage_valid[3]``
     - Beat 0 at stage 4, merge step 5
   * - Group B
     - ``u_wbuf_data4`` to ``u_wbuf_data7``
     - ``stage_valid[4]``
     - Beat 1 at stage 5, merge step 6
   * - Strobe
     - ``u_wbuf_strb``
     - ``stage_valid[3]`` and ``stage_merge[3]``
     - Merge step 4
   * - Check
     - ``u_wbuf_check``
     - ``stage_valid[3]``
     - Beat 0 at stage 4 (low half), beat 1 at stage 5 (high half), merge step 5

A write-buffer read, from the back end or the merge, is taken only in a cycle with the
phase bit high, so the next read of any macro is taken two cycles later at the
earliest. The table follows a read taken in cycle t with the next one taken at t+2.
Beats 0 and 1 are the back end's. Merge step k is k cycles after the merge's read was
taken.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Macro accesses at the closing edge
     - Banks in the cycle
     - Consumers of read t
   * - t+2
     - Group A, strobe and check read for t. Group B can be written
     - Earlier reads
     -
   * - t+3
     - Group B read for t. Group A, strobe and check can be written, which changes their outputs
     - Earlier reads. Group A, strobe and check load read t at the closing edge
     -
   * - t+4
     - Group A, strobe and check read for t+2. Group B can be written
     - Group A, strobe and check hold read t. Group B loads read t
     - Beat 0, merge step 4
   * - t+5
     - Group B read for t+2. Group A, strobe and check can be written
     - All banks hold read t. Group A, strobe and check load read t+2
     - Beat 1, merge step 5
   * - t+6
     - Group A, strobe and check read for t+4. Group B can be written
     - Group B holds read t and loads read t+2
     - Merge step 6

Every consumer takes its data in or before the last cycle that its bank holds the
read, and none takes a macro output directly. The merge copies the high check half
into ``new_check`` at step 5, because it decodes beat 1 at step 6, after the check bank
has moved on. Writes between the reads change the macro outputs but not the banks.

The bench binds a checker into the block (``tb/dfe_wbuf_capture_check.sv``). It
numbers every write-buffer read, follows it to the macros' read edges, and fails the
run if a bank is clocked in a cycle that does not follow a read of its macro, or if a
beat or a merge step finds a bank holding a read other than its own.

Lines held at once
~~~~~~~~~~~~~~~~~~

A write-buffer line is allocated when its AW leaves the AW register slice for the
write-address FIFO, and freed after beat 1 of its final write is accepted on
``be_w``. In between, the write is in exactly one of the places below.

.. list-table::
   :header-rows: 1

   * - Write in
     - Lines
   * - Write-address FIFO, W beats not yet all written
     - 4
   * - Completed writes waiting for the insert register
     - 4
   * - Insert register
     - 1
   * - Queue entries, a partial write through its read and merge included
     - 16
   * - Granted, beat 1 not yet accepted (write-data credit)
     - 8
   * - Total
     - 33

The AW register slice holds an address but no line, and the B FIFO holds IDs only.
The merge works on the line of a partial write that is still in the queue. A granted
write keeps its credit while it waits in the command skid, at the back end and in the
write-data FIFO. The credit is returned at the same edge as the line is freed, and a
grant that uses it comes at a later edge.

A read-buffer line is allocated when the AR leaves the AR slice for the allocation
register in front of the queue, and freed when beat 1 of the line is read from the
buffer towards R.

.. list-table::
   :header-rows: 1

   * - Read in
     - Lines
   * - Allocation register
     - 1
   * - Queue entries
     - 16
   * - Granted, line not yet taken for R (read credit)
     - 32
   * - Line being read out towards R
     - 1
   * - Total
     - 50

The read credit covers the command skid, the back end, the return FIFO and the
filled lines. The AR slice and its skid hold requests without lines. Beats in the
decoder, the R queue and the R output register have left the buffer, so R
backpressure adds only the line being read out, which waits for its beat 1 once five
beats wait for R. The read of a read-modify-write takes read credit but no
read-buffer line, which only lowers the count.

Both buffers allocate the lowest free line, so line ``k`` is allocated only while
lines 0 to ``k-1`` are held. The write buffer never uses lines 33 to 127 and the read
buffer never uses lines 50 to 127, and a fault in logic that serves only those lines
cannot reach the ports. The bench checks every command tag against these bounds. Its
``occupancy`` run reaches both, with write-buffer line 32 and read-buffer line 49 in
command tags.

Lockstep
--------

``u_sched_main`` and ``u_sched_check`` are two instances of ``dfe_sched``. Every input
of the checker passes through a two-stage delay, so it repeats the main copy's work
two cycles later. Only the main copy drives the design. This is the temporal
diversity form of lockstep (Rodrigues, *Heterogeneous Fault Tolerance Architecture
based on Arm and RISC-V Processors*, section 2.3.1, Design Diversity Applied To
Lockstep): identical copies run a few cycles apart, so that one transient on a shared
supply or clock does not corrupt both at the same point of the work.

The comparator checks the copies' whole state every cycle, bit for bit, rather than
signatures of it, so no two divergent bits can cancel. Every register of
``dfe_sched`` has a synchronous reset, so the copies are equal from reset on and no
bit needs a qualifier. The state falls into two parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Bits at depth 16
     - Compared
   * - Dynamic: valid, partial and merging flags, eligibility, write and read credits, grant register (valid, write, RMW, illegal, entry, buffer line, ID, length, line), grant sector mask, bank history, ``ins_ready``, occupancy and empty
     - 182
     - the main copy's, delayed two cycles, with the checker's
   * - Static: each entry's write and illegal flags, line, buffer line, ID and length
     - 944
     - main against checker as they stand, outside the entry's write window
   * - Static: age and conflict pairs
     - 240
     - as above, outside the write window of either entry
   * - Static: sector-mask table (128 lines x 4 sectors)
     - 512
     - as above, outside the line's write window

The outputs that the copy forms from its state (``ins_ready``, occupancy, empty and
the grant sector mask read from the table) are compared with the state, so a fault in
that decode is seen too. Static state changes only when an entry is inserted or a mask
line is written. The main copy writes it two edges before the checker, so for the two
cycles after each main-copy write the copies differ there by design, and the
comparator skips that entry, its pairs or that line. Outside the window the main
copy's static state equals the checker's, because the checker's last write to it
repeats the main copy's last write. Comparing static state without delaying it saves
about 3,400 flops against delaying all of it. The cost is that a disturbance which
changed a held bit in both copies at the same instant would not be seen, whereas the
time shift shows it for dynamic state. Holding flops recirculate their own value and
the copies are at least 15 um apart, so neither a timing glitch nor one particle can
do that.

The differences are gathered in 64 groups of 30 bits, each with a registered flag.
``fault_lockstep`` is the sticky OR of the flags, and is set from the third cycle
after reset. INJECT_LOCK with ``target`` 1 flips a bit of the main copy's dynamic
state as it enters the first delay stage, so the alarm can be tested from the ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Upset in dynamic state of the main copy
     - Upset in static state
   * - e0
     - The bit flips
     - The bit flips
   * - e1
     - First delay stage
     - Group flag (outside a write window)
   * - e2
     - Second delay stage meets the checker's state of the same work
     - ``fault_lockstep``
   * - e3
     - Group flag
     -
   * - e4
     - ``fault_lockstep``
     -

A wrong decoded signal of the main copy (grant, RMW, leave, insert select or RMW
done) writes wrong state at e0 and follows the same columns. A static bit written by
the main copy at e0 is compared again from the cycle after e2, so its alarm comes at
e4 at the latest. Upsets in the checker copy are seen at e2, and upsets in the
checker's input delay line at e3 or e4, or never if the wrong input leaves the
checker's state unchanged. The worst case is e4, within the six-edge budget.

The copies are kept apart in synthesis (hierarchy and registers kept, so the delay
line is never merged with the main copy's input registers) and in placement, with one
inclusive region each and an 18 um channel between them, so that their cells stay at
least 15 um apart after legalization.

MBIST
-----

``dfe_mbist_ctrl`` runs March C- on all 19 macros in parallel. Its commands travel
east on a registered broadcast bus, one register stage per 80 um or so, and each
collar registers them again. Each collar compares read data with the expected value
one cycle after the read and keeps a sticky fail bit. Fail bits return on a registered
path. After the march, a scheduler pattern phase drives a fixed sequence of 256 inserts
into both scheduler copies through the checker's delay line, with the back-end link
held. A comparison alarm alone cannot tell a transient from a permanent fault.
Repeating the work under test tells them apart, which is the use of online testing
after a detected error that Saxena et al. describe (*Dependable Computing and Online
Testing in Adaptive and Configurable Systems*, section Application performance and
reliability). Every register of a copy is compared, so a stuck bit shows as soon as
the pattern drives it to its other value. The pattern therefore exercises the whole
scheduler. Its lines fall on all 32 banks, and its writes cycle through write-buffer
lines 0 to 32, the lines that traffic can use, so every sector of their masks is
written. About half of its writes are partial, half of its reads are illegal, and
every read has a random length. While the pattern runs, ``dfe_lockstep`` stands in for the back
end and the merge.

.. list-table::
   :header-rows: 1

   * - Input of both copies
     - In the pattern
   * - ``rmw_done``
     - each RMW read that the main copy grants is queued (16 deep) and completed after a pseudo-random wait
   * - ``bank_ready``
     - two pseudo-random banks not ready in every cycle
   * - ``cfg_bank_hint``
     - off for 32 cycles in every 128
   * - ``cfg_holdoff``
     - 0 to 7, stepped every 64 cycles
   * - ``cmd_space``
     - low in about one cycle in eight
   * - write and read credit returns
     - one owed credit a cycle, withheld for 32 of every 64 cycles (writes) and 128 of every 256 (reads), so both counters reach zero; no drought once the inserts are done

With these the queue is full for 197 cycles of the pattern and 83 merges complete, and
the pattern cycles of all grants add up to 16,036 (modulo 65,536). The three counts
are fixed by the pattern, and a different count at its end is a pattern fail, so a
fault in the stand-in itself cannot pass unseen. After the queue drains,
the comparator tests itself for 40 cycles: a one walks through the 30 bit positions of
all 64 groups at once, and each injection must set every group flag and the alarm
input. Any mismatch during the pattern, a missed flag in the self-test or a wrong
count sets result bit 19.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - March C- (10 operations x 128 addresses)
     - 1,280
   * - Broadcast stages, collar registers, compare and fail return
     - about 20
   * - Scheduler pattern: 256 inserts, then the queue drains
     - about 495
   * - Comparator self-test
     - 40
   * - Total, start taking effect to ``bist_done`` (BIST_CYCLES after a run)
     - 1,833 (limit 3,000)

Clocks, resets and crossings
----------------------------

All data-path logic is on ``clk``. The AHB slave is on ``hclk``. Configuration, logs
and BIST control are core registers, held once. Every AHB access to them is a request
and acknowledge handshake across the domains, with address, data and write flag held
while they cross. The held registers have no reset and load only for a new request
while both ends are out of reset, so a fabric reset during a crossing never writes a
partial value. Both ends of the crossing are held in reset while either domain is in
reset, each through a synchronized copy of the other domain's reset.

``rst_n`` is resynchronized in ``dfe_reset_sync`` (two plain flops) and every core
register resets synchronously, so that every flop maps to a scan flop. Every valid and
ready output is gated by the raw ``rst_n``, so that no handshake completes at an edge
while it is low. Inside the units the handshakes are formed from the valid and ready
registers, not from the gated ports, so the raw reset reaches only those gates and
the synchronizer. What a unit takes while ``rst_n`` is low is cleared by the
synchronous reset two cycles later. ``hresetn`` is used as it comes, with its release timed as an
``hclk`` input, so the AHB slave takes a transfer in the first cycle after it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - Held by case analysis
   * - ``func``
     - 1.25 ns
     - 2.5 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - 1.25 ns
     - 2.5 ns
     - ``scan_mode`` 0, ``scan_en`` 0, collar select at BIST
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_mode`` 1, ``scan_en`` 1

Test
----

Scan flops replace the plain flops after the floorplan and are stitched by location
after the first global placement. Each chain holds at most 400 flops on one clock.
The core has 16,961 flops and the fabric domain 75 (``QUEUE_DEPTH`` 16), so the core
needs at least 43 chains and the fabric one. ``SCAN_CHAINS`` is fixed at 48, which
leaves about 2,000 flops of room below the 400 limit (the longest chain holds 361).
At depth 24 the core had 19,295 flops and needed 49 chains, one reason for the depth
chosen below. ``scan_en`` reaches every clock-gate test enable
through a buffer tree. ``scan_mode`` holds the collar select at functional and enables
``scan_out``. The reset synchronizer has no scan bypass. Its two flops are scan flops,
so the chains control the core reset in test, and a bypass mux would give the raw
reset a structural path into register logic in functional mode (see the design
review, D1). No chain ends on a
synchronizer's first stage.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells at synthesis, flops counted as scan flops
     - 12,261
   * - Allowance for the clock tree and hold buffers (12%)
     - 1,471
   * - Macros (19 x 16.72 x 21.6)
     - 6,862
   * - Core at 52% utilization
     - 39,606
   * - Core, 4:1 die with 1.62 um margins
     - 403.92 x 98.55 um (die 407.16 x 101.79 um)

The plan's first estimate was a core of 362 x 90 um for 10,100 um2 of cells. The
synthesized design is larger (see Size), so the outline was derived again from the
synthesis count. It is frozen at RTL freeze from the first full pass.

Strip, west to east
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - x (um)
     - Region
   * - 0 to 25
     - AHB slave, register file, crossings, reset synchronizer, comparator and fault outputs, MBIST controller
   * - 25 to 60
     - Checker copy region
   * - 60 to 78
     - Separation channel
   * - 78 to 113
     - Main copy region, under the AXI address pins and above the command pins
   * - 113 to 404
     - Five macro columns of 57.4 um, 1 um apart: lane 0, lane 1, check column, lane 2, lane 3

Each lane column has its two read-buffer macros in the upper row and its two
write-buffer macros in the lower row. The two macros of a row are mirrored, so that
their pin edges face a channel in the middle of the column (2 x 16.72 + 23.9 = 57.4
um). The channel holds 4 x 9 address and control launch registers, the collar muxes of
4 x 73 inputs and about five hold buffers on each input. It must be at least 14 um,
because rows shorter than that beside a macro get no tap cells, and it takes the width
that the outline leaves after the west logic (113 um) and ten macros. Neighbouring
columns stand back to back, 1 um apart, with a placement blockage in the gap. The check column
holds the write-buffer strobe and check macros and the read-buffer check macro. The
north band above the read-buffer row holds the AXI W slices and encoders and the R
correction and R slices of each lane. The south band below the write-buffer row holds
the back-end data slices and the merge of each lane.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
   * - North
     - AXI AW 63, W 291, B 12, AR 63, R 269
     - 698
   * - South
     - Command 49, write data 291, read data 299, bank state 32
     - 671
   * - West
     - Clocks and resets 4, AHB-Lite 86, faults 3, BIST 2, scan 98
     - 193
   * - East
     - none
     - 0

Lane ``j``'s data pins lie directly above and below its column, in bit order. The AXI
control and the command pins lie over the main scheduler region. North and south
pins use the vertical layers, at about 0.5 um average pitch over the 362 um edge.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 straps over the macros
to reach their M4 supply pins, and an M8 and M9 mesh that carries the supply, with the
block's supply pins on M9. Static IR drop must stay within 3% of the supply on each
rail, with 3 mW in every active macro. The 3% covers the whole path from the SoC's
bumps to the cells, so the SoC's grid above the block takes what the block leaves.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Straps per net
     - Centre of the first strap (um)
   * - M5
     - vertical
     - 0.12
     - 2.7
     - VDD 149, VSS 150
     - VSS 2.97, VDD 3.69
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 9
     - VSS 3.62, VDD 7.22
   * - M9
     - vertical
     - 1.6
     - 10.8
     - VDD 37, VSS 38
     - VSS 4.62, VDD 8.22

Every M9 strap runs the height of the core (y 1.61 to 100.18 um) and is a pin of its
net, so the block has 37 ``VDD`` and 38 ``VSS`` pin shapes on M9.

Each crossing of an M5 strap (0.12 um) with an M8 strap (1.6 um) is joined by a stack
of at most five rows of cuts at a 0.12 um pitch. The M6 landing of the stack is then
0.534 um tall, within the 640 nm that M6 allows across its direction, and the V6 and
V7 columns are equally long, so that M7 encloses the end cuts of V7.

Supply feed
~~~~~~~~~~~

M9 is the kit's top routing layer, and only V9 and the Pad layer lie above it. The
SoC's grid can therefore reach the block only from above, through V9 cuts where its
Pad-layer straps or bumps cross the block's M9 straps. Both drop figures of the block
hold every M9 pin shape at the ideal supply along its whole length, which stands for a
Pad-layer grid over the block at the M9 pitch or finer. The sign-off command feeds the
net at its pins when no source points are configured. The flow's own analysis in the
final stage does the same, because it uses the block's pins whenever the net has them
and then ignores its source model (the FULL, STRAPS and BUMPS models gave the same
figure on the layout of the frozen design). The two figures differ in corner and load,
not in feed.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Corner
     - Load
     - VDD drop
     - VSS rise
   * - Sign-off ``ir``
     - TT, 0.7 V
     - bench workload, 135.9 mW
     - 1.01% (7.0 mV)
     - 1.01% (7.1 mV)
   * - Flow final stage
     - SS, 0.63 V
     - Liberty default activity, 154 mW
     - 2.28% (14.4 mV)
     - 2.50% (15.8 mV)

The sign-off figure is from the release run (run 11), the flow's from the same
layout. The M5 straps were set at 2.7 um, half the pitch of the frozen design,
because the flow's figure models a feed that the SoC can give (a Pad-layer grid at the
M9 pitch) and read 3.47% and 3.58% at 5.4 um. Sign-off judges the 3% at TT with the
workload, where the block uses 1.01% of each rail. That leaves 1.99% (13.9 mV at
0.7 V) on each rail to the SoC, for its bumps, its Pad-layer grid, the V9 cuts and the
M9 straps between the points where the SoC's grid lands. At SS with the default activity
the block uses up to 2.50% and leaves 0.50%.

The cost of a sparser feed was measured on the same layout, with the flow final
stage's corner, load and resistances and the pins replaced by source points
(``make supply-feed``):

.. list-table::
   :header-rows: 1

   * - Feed on the M9 straps
     - VDD drop
     - VSS rise
   * - Every M9 pin shape, whole length
     - 2.28%
     - 2.50%
   * - Pad-layer straps at 10.8 um
     - 2.29%
     - 2.60%
   * - Pad-layer straps at 21.6 um
     - 2.51%
     - 2.67%
   * - Pad-layer straps at 50 um
     - 3.10%
     - 2.82%
   * - 16 um bumps at 50 um in x and y
     - 3.31%
     - 3.13%

With the pins as sources, halving the resistance of M5 and the via stacks from M2 to
M7 lowers the drop to 1.57% and 1.74%, while halving the M8 and M9 mesh changes it by
0.03 points, so the M5 straps and their stacks still carry most of the drop. The SoC's
grid must land on the block's M9 straps at a pitch of 21.6 um or finer to keep the
block's share within 3% at SS.

Timing budgets
--------------

At SS, 0.63 V, 100 C with 5% OCV and 40 ps of setup uncertainty, a core path has
about 1,150 ps of logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Plan
   * - AXI input
     - 500
     - 710
     - Straight into the edge register slices
   * - AXI output
     - 500
     - 710
     - From registers in the north band
   * - Back-end input and output
     - 440
     - 770
     - Straight into and out of south-band registers
   * - AHB input and output (2,500 ps)
     - 1,100
     - 1,325
     - One level of address decode before the data-phase registers
   * - Fault and BIST outputs
     - 680
     - 530
     - From registers at the west edge
   * - SRAM read
     - none
     - 1,150
     - About 240 ps access and up to 30 um of wire into capture registers in the band
   * - SRAM write
     - none
     - 1,150
     - Launch registers in the channel and the band, then the collar mux and the pin
   * - Arbiter pick
     - none
     - 1,150
     - Age matrix and payload mux, eligibility registered a cycle ahead
   * - ECC correction
     - none
     - 1,150
     - One stage of its own, never with a macro access or a long wire
   * - Crossings of the strip
     - none
     - 1,150
     - Registered every 80 um or so where they carry logic

Inside figures are the period less the outside budget and the uncertainty. SLVT cells
stay at or below 32% of all cells. Functional SRAM paths close with no timing
exception.

Size
----

The first synthesis counts the cells as the size check does (buffers and ties
aside), and ``QUEUE_DEPTH`` is then set within 16 to 32 to come nearest 50,000. Even at
16 the design is about 1.5 times the plan's estimate. The locked ceiling of the size
check is 150,000.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``QUEUE_DEPTH``
     - Logic cells
   * - First
     - 24
     - 87,700
   * - Set
     - 16
     - 77,069

The plan's estimate of about 50,000 cells counted logic and flops only. It left out
the inverter that nearly every flop needs, because the kit's scan flop has an
inverted output only, and it did not yet hold the whole-state lockstep comparison, the
strobe check bytes in flops or the 32-deep return FIFO. The corrected estimate is the
release's synthesis at ``QUEUE_DEPTH`` 16, counted from its netlist by
``make size-breakdown``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Flops
     - 17,530
   * - Inverters on a flop output
     - 15,637
   * - Logic gates and other inverters
     - 49,099
   * - Clock gates
     - 11
   * - Buffers and tie cells
     - 313
   * - Total, as the size check counts it (macros aside)
     - 82,590

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_be_link`` (return FIFO, command skid, write-data FIFO)
     - 3,916
   * - ``u_wbuf`` (launch and capture registers, strobe check bytes)
     - 2,527
   * - ``u_sched_main`` and ``u_sched_check``
     - 1,866 each
   * - ``u_axi_write``
     - 1,749
   * - ``u_rbuf``
     - 1,477
   * - ``u_axi_read``
     - 1,421
   * - ``u_merge``
     - 1,083
   * - ``u_lockstep`` (delay lines, comparator, pattern stand-in)
     - 962
   * - ``u_ahb_regs``, ``u_mbist_ctrl``, ``u_reset_sync``
     - 663

Placement adds tap cells, port buffers, the clock tree and hold buffers, which bring
the release to 95,091 placed cells.

Verification
------------

Model checking
~~~~~~~~~~~~~~

The ordering rules are model-checked in Murphi before the scheduler is relied on
(``make model``, outside CI). ``model/run.sh`` builds each model with rumur and runs it
on two threads with a limit of five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Content
     - Size
     - States
     - Time
   * - ``dfe_messages.m``
     - NoC master (with writes whose W waits for a later read's R), write-address FIFO, buffer lines, queue, command skid, write-data FIFO, return FIFO, merge, in-order back end
     - 2 lines, 2 IDs, 2 writes, 2 reads, queue of 3, write-data credit 1
     - 4,345,617
     - 66 s
   * - ``dfe_pipeline.m``
     - One scheduler copy, clock by clock: entries, age and dependency matrices, RMW state, sector masks, eligibility a cycle ahead, credits, bank hold-off
     - 3 entries, 2 lines in one bank, hold-off 0 and 1
     - 176,700
     - 40 s

The message model checks that a read returns every write inserted before it, and at
least every write whose B came before its AR, that B follows AW order and same-ID R
follows AR order, that every buffer line is used only by its owner and freed at its
last use, that no message arrives that a state does not expect, and that no state is
stuck. The pipeline model checks every grant against a reference order: granted once,
oldest eligible, same line, same-ID reads, an RMW entry blocking until its final
write, credits and hold-off. It also bounds the stall time.

The models leave out illegal requests, beats, ECC, the lockstep copy, BIST and resets
(message model) and the checker copy, hold-off above 1, ``bank_hint``, masked writes
that are not RMWs and the command skid (pipeline model). Two banks in the pipeline
model and three writes in the message model ran past the limit. Three writes with one
read were checked once (5,527,320 states) and are not part of ``make model``.

The models fixed the following rules, which the RTL keeps:

* Next eligibility is formed from the registered tables together with this cycle's
  grant. The granted entry is cleared, the credit counts this cycle's reservation and
  the granted bank's hold-off counts as loaded. Everything else acts a cycle later, so
  an entry is granted two cycles after its insertion at the earliest.
* When an entry leaves, clearing its dependency column has priority over a row written
  by an insertion in the same cycle.
* The read of an RMW is ordered only by the same-line rule and takes a read credit.
  Its final write takes a write-data credit.
* The B FIFO must not overflow while ``axi_bready`` is low, because a write-buffer
  line is freed at its last back-end beat, which can come before the B is taken. The
  model takes a B FIFO entry at AW. The RTL instead inserts a complete write only
  while the B FIFO has room, so the write waits with its data and W and AW stop in
  turn. The model was not rerun in the RTL's form. The ``backpressure`` bench run holds
  ``axi_bready`` low over more writes than the FIFO holds.
* The merge writes the whole line back with mask 1111. This is correct only because
  the RMW entry blocks younger entries to its line until its final write.

Each deliberate break of a rule (B before insertion, AW taking a queue entry, no
same-line rule, no eligibility clear, credit or hold-off read before this cycle's
grant, an RMW releasing its line at its read, a dependency column left set) was
reported by the checker in 4 to 9 cycles, and each trace is a case of the ``order``
and ``backpressure`` bench runs. The single-read test of review case R8 finds a
missing eligibility clear only with ``holdoff`` at 0, so the bench runs it there.

Testbench
~~~~~~~~~

The self-checking
testbench (``tb/``) is written from this specification and the interface document,
with a reference model, a back-end model that stores data and check bits, executes
in order and reports bank readiness, an AXI master and an AHB-Lite master.

.. list-table::
   :header-rows: 1

   * - FIGURE line
     - Run
     - Meaning
     - Goal
   * - ``cycles_per_line``
     - ``workload``
     - Core cycles per line transferred, in steady state
     - at most 2.0
   * - ``alarm_cycles``
     - ``lockstep``
     - Clock edges from the first divergent state to ``fault_lockstep`` high
     - at most 6
   * - ``bist_cycles``
     - ``mbist``
     - Core cycles from the start taking effect to ``bist_done``
     - at most 3,000

The bench's model of the macro can hold one read-data bit of every instance at a
fixed value, named by the package variable ``fakeram7_faults::stuck_bit``. The
``mbist`` run holds bit 37 at 0 for one BIST run and expects result bits 0 to 18.

Safety mechanism faults
~~~~~~~~~~~~~~~~~~~~~~~

Each safety mechanism is disabled in turn by a deliberate bug in ``tests/faults/``.
The sign-off faults check plants every one in a copy of the block and expects the
listed test to fail.

.. list-table::
   :header-rows: 1

   * - Mechanism
     - Deliberate bug
     - Test that fails
   * - Lockstep, dynamic state
     - The main copy's delayed dynamic state is not compared
     - ``lockstep``, no alarm after an INJECT_LOCK flip with ``target`` 1
   * - Lockstep, static state
     - The static state is not compared
     - ``lockstep``, no alarm within 6 edges for a read held by its bank whose ID is flipped for the checker
   * - Read-path correction
     - R takes each word as the read buffer holds it
     - ``ecc``
   * - Merge poisoning
     - A word merged over an uncorrectable source gets a good check byte
     - ``ecc``
   * - Merge correction of write-buffer words
     - New and strobe words are merged as stored
     - ``ecc``
   * - BIST compare
     - The collar never flags a mismatch
     - ``mbist``, result 0 with a stuck macro bit
   * - Comparator self-test
     - The self-test injects nothing
     - ``make lockstep-selftest``
   * - Pattern end counts
     - The counts do not reach result bit 19
     - ``make lockstep-selftest``

No port can break the comparator or the pattern's stand-in for the back end, so
``make lockstep-selftest`` simulates the block in four states with a fault forced
inside it. With comparator group flag 5 held at 0, and again with every bank of the
stand-in ready, the BIST run must end with BIST_RESULT 0x80000. A clean run before
them must end with 0.

RTL freeze
----------

The RTL is frozen at commit 2348a18, which removed the reset synchronizer's scan bypass,
after the first full pass to GDS and its sign-off runs (see ``runs/``). The outline is
frozen with it: a core of 403.92 x 98.55 um in a die of 407.16 x 101.79 um, derived
above from the synthesized area. ``flow/settings.tcl`` holds the frozen core height,
and the floorplan reports any netlist that would derive another. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test.

The freeze was reopened once, for the findings F1 to F6 of the review of the frozen
design (see the design review), because they are faults in the safety mechanisms and
the write buffer that no run of the frozen design could show. The changes are the
whole-state lockstep comparison, the wider BIST pattern with the comparator's
self-test, the write buffer's read capture and the gating of AR at a BIST start. The
outline stayed frozen, and the locked limits now hold it as a goal on the die area.

ECO 1: diagnostics for latent lockstep faults
---------------------------------------------

Release 1.0 leaves some stuck faults of the lockstep's own logic without a diagnostic.
While the copies agree they change nothing, so traffic never shows them, but each one
disables part of the comparison, and a second fault in a scheduler copy can then pass
unseen. ``make fault-campaign`` runs every stuck fault of the comparator and of the
checker's delay line through traffic and then through a BIST run after a core reset.
A fault whose BIST run is clean is tried against the start-up test with the injection
registers (integration notes, Start-up self-test), in which software arms one
INJECT_LOCK flip of the checker's copy of a read and expects ``fault_lockstep``, then
runs BIST with a persistent injection and expects result bit 19, then runs a clean BIST
and expects 0. On the release RTL, 1,528 such faults on 764 sites give:

.. list-table::
   :header-rows: 1

   * - Class
     - Comparator
     - Delay line
   * - Reported hard by the BIST (result bit 19, or the start refused)
     - 946
     - 443
   * - Found by the start-up test
     - 10
     - 3
   * - Shown safe, with the derivation in ``tests/cases/fault_campaign/safe_faults.toml``
     - 8
     - 2
   * - Latent
     - 108
     - 8

.. list-table::
   :header-rows: 1

   * - Latent faults
     - Stuck at
     - Faults
     - Cause
   * - ``entry_write_mid_q``, ``entry_write_late_q``, ``insert_mid_q``, ``insert_late_q``
     - 1
     - 36
     - A write window held closed skips its entry or mask line. The self-test injects after the window mask.
   * - ``test_position_q``
     - 0 and 1
     - 60
     - A walking one that is lost or doubled still sets every group flag, or sets none and checks nothing.
   * - ``delay_mid_q``, ``delay_out_q`` bits 7, 23, 24, 26 (bank-ready of banks 0, 16, 17, 19)
     - 1
     - 8
     - The checker believes a bank ready that the pattern never holds busy at a moment that changes the schedule.
   * - ``pat_fail_q``, ``test_fail_q``, ``env_fail_q``
     - 0
     - 3
     - One of three fail flags held at pass. The start-up test's BIST run with a persistent injection sets another flag and passes.
   * - ``compare_test_q``
     - 0 and 1
     - 2
     - The edge register that times the end-count check. Held at 1 it turns the check off.
   * - ``window_q`` bits 1 to 4
     - 0
     - 4
     - The tail of the pattern window after the pattern ends is shortened.
   * - ``armed_q``
     - 1
     - 3
     - The alarm is armed from the first cycle after a core reset.

Two faults leave the outputs unknown in four states, the checker's delayed reset stuck
inactive in either stage. In two-state simulation from three random starts and from all
zeros, ``delay_out_q[113]`` is reported hard from every start, and ``delay_mid_q[113]``
is reported hard from the random starts and found by the start-up test from zeros.

Changes
~~~~~~~

All changes are inside ``dfe_lockstep``. No port of the block, no register and no other
unit changes.

#. The self-test's walking one also flips the main copy's dynamic state at the input
   of the first delay stage, in the groups that hold dynamic bits alone (bits 0 to 179,
   groups 0 to 5), instead of at the comparison after the second. Each test cycle flips
   one bit position of every such group, so each of their bits in both stages is driven
   to the value opposite to the one it holds. A stage stuck at the held value stops the
   flip and its group flag stays low, which fails the self-test. A stage stuck at the
   other value differs in the cycles before and after its flip, which fails the pattern
   compare. These six groups rise two cycles after the others and are checked then.
   Group 6 holds the last two dynamic bits with static ones and keeps its injection at
   the comparison, like the static groups.
#. The static positions keep their injection at the comparison. During the self-test
   every write window must also be open, because no entry or mask line is written
   then, so a window register stuck closed fails the self-test.
#. The delay line gets a parity check. Its 114 bits fall into four groups (bits 0 to
   29, 30 to 59, 60 to 89 and 90 to 113), and each group's parity is taken at the
   input, carried through two stages of its own and compared with the parity of the
   second stage, which drives the checker's inputs with no gate between but the
   INJECT_LOCK flip of one request bit. The injection's own flag is left out, so that an
   injection lost in the delay line raises no alarm and the start-up test finds it. The request payload and the completion's buffer line count
   only with their valid bit, because the units that drive them hold unknown values
   from power-up until first written, and the checker reads them only when valid. Each
   group's difference has a registered flag beside the 64 group flags and sets the
   alarm like them. A stuck delay-line bit or checker input is then seen as soon as its
   input takes the other value, whether or not the checker's schedule changes. The
   pattern holds every bank busy at some time and drives every payload bit both ways,
   so these bits are seen in the BIST.
#. In the self-test the walking one also flips the delay line. Bit ``k`` is flipped at
   the input of the first stage in the test cycle of position ``k`` mod 30 and flipped
   back at the input of the second stage one cycle later, so the checker never sees it
   and no gate is added between the second stage and the checker. In every test cycle
   the first parity stage of all four groups is flipped too. The carried parity then
   differs from the checker inputs' parity, and the flag rises, only if the data flip
   passed the first stage and was undone. A first stage stuck at the held value stops
   the flip, the second stage then takes the undoing flip alone, and the flag stays low,
   which fails the self-test. This covers the first stage of bits that are constant in
   traffic, such as the delayed reset. The parity flags are checked with the late
   groups.
#. The walking one is held in two registers. The release's register (30 bits) injects
   at the comparison, flips the first stages and times the check of the early groups.
   A second register (32 bits) walks on its own, undoes the delay-line flips ahead of
   the second stage and times the check of the late groups and the parity flags. A one
   lost in the first leaves the flips out while the late checks go on, so flags stay
   low, and the second then undoes flips that were never made, so the checker takes a
   flip. A one lost in the second ends the undoing while flips go on, so the checker
   takes a flip and the copies differ outside a check. A doubled one in either makes
   flips that are not undone or undoes flips that were not made, with the same result.
   Outside the self-test neither register acts.
#. One sticky BIST fail register takes the pattern compare, the self-test check and the
   end counts, in place of three. The start-up test's BIST run with a persistent
   injection then finds it stuck at pass.
#. The end counts are checked in every cycle of the self-test, rather than at its first
   edge, which removes the edge register. The counts do not change while the queue is
   empty: no insert, grant, merge or full cycle comes after the pattern drains.

The compared vector stays at 1,878 bits in 64 groups of 30. Fifteen faults remain without
a diagnostic and are shown safe, each with its derivation in the safe list:

* ``armed_q`` stuck at 1 (three faults) starts the alarm at the first cycle after a
  core reset. ``rst_n`` is held low for at least four ``clk`` cycles (interface
  document, Clocks and resets), so both copies and the delay line are in their reset
  state by then and the copies compare equal.
* ``window_q`` bit ``k`` (1 to 4) stuck at 0 ends the pattern window ``k`` cycles after
  the pattern instead of five. A difference from pattern work in the cycles cut off
  then sets ``fault_lockstep`` instead of result bit 19. A BIST start is refused while
  ``fault_lockstep`` is set, so the alarm is new, and an alarm that rises during a BIST
  run counts as a hard fault (interface document, BIST).
* The write-window line registers' bit 6 stuck at 0 (four faults), and both delay
  stages of the completion's buffer bit 6 (two faults). A window or the checker reads
  it only with an insert of a write or an RMW completion, whose write-buffer line is
  below 33, so the bit is 0 whenever it is read.
* Both stages of dynamic bit 180 (occupancy bit 5) stuck at 0 (two faults). The copy
  holds at most 16 requests, so the bit is never 1.

The second delay stage of a bit that is constant in traffic and in the pattern is
not flipped by the self-test. Those bits are the delayed reset, which stuck inactive
leaves the checker unreset and its state different from the main copy's after a core
reset (decided in two-state simulation), the injection flag, which stuck at 0 loses
the start-up test's injection, and the completion's buffer bit 6 (see the safe list).

The alarm path's own flags (``fault_q``, ``armed_q`` at 0, ``window_q`` at 1) keep the
start-up test as their diagnostic, because no test inside the block can expect an
alarm without raising one. The campaign's sites are registers. The combinational gates
between them (the compare, the mask, the OR trees and the terms of the fail register)
are exercised by the self-test but not faulted one by one, so their coverage is not
measured.

Timing of the checks
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Self-test flip of a dynamic bit of groups 0 to 5 or of a delay-line bit
     - Stuck delay-line bit whose input takes the other value
   * - e0
     - flip enters the first stage, with the first parity stage
     - first stage holds the wrong value
   * - e1
     - the second dynamic stage takes the flip, the delay line's flip is undone as it enters the second stage
     - second stage holds it, the checker inputs' parity differs
   * - e2
     - the flip reaches the comparison, the checker inputs' parity is compared
     - parity flag
   * - e3
     - flags of groups 0 to 5 and parity flags, checked
     - ``fault_lockstep``

The other groups take the injection at the comparison in the cycle of the position and
are checked at the next edge, as in the release.

A delay-line bit is seen at e3, within the alarm budget of six edges, and the
latencies of the table in Lockstep do not change. The walk takes 32 of the self-test's
40 cycles, with its last check at cycle 33, so BIST_CYCLES stays at 1,833 (limit 3,000).

Size and placement
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Added logic
     - Flops
     - Gates, about
   * - Flip at the first dynamic stage (180 bits)
     -
     - 190
   * - Delay-line flip and undo (114 bits each), parity qualifiers
     -
     - 310
   * - Parity trees at input and output, two stages and flags (four groups)
     - 12
     - 240
   * - Second walking register and the late check
     - 33
     - 40
   * - Window check, fail register terms and end counts
     - -3
     - 170
   * - Total
     - 42
     - 950

This is about 1% of the release's 82,590 cells. The ECO re-creates the fan-in cones of
the changed registers (the first dynamic stages, both delay stages, the six late group
flags, the fail register and result bit 19) from the new netlist, in place of the
released ones. The added cells are placed beside the logic they join. The comparator's
cells lie in the west end (x 0 to 25 um, 19% of the area filled), in the checker region
(x 25 to 60 um, 41%) and in the separation channel (x 60 to 78 um, 56%), and the delay
line lies in the checker region. The new cells belong to neither scheduler copy, so the
separation of 15 um between the copies is unchanged.

The ECO
~~~~~~~

The change is made as a functional ECO on release 1.0's routed database, with the
outline, pins, abstract and pin orders unchanged. The RTL and bench changes are a
patch in ``eco/``, applied by make to a copy of the released files, which is
synthesized with the release's script. The changed registers are those whose fan-in
cone computes another function in the new netlist than in the released one, and the
new ones, listed by hand in ``eco/dfe_eco1.registers`` and held to a random
simulation of both netlists. The cones stop at registers, ports, macro pins and
released nets that compute the same signal from the same leaves, so the scheduler
copies' logic is reused, not copied. The ECO stage copies the changed cones into the
routed database under new names, places the new cells with every released cell held,
repairs the new logic, removes the cells left without a load, routes the touched nets
again and fills. New flops are scan flops, clocked from the leaf net of a neighbouring
register of the same clock and stitched into chains that stay within 400 flops.
Released flops keep their place in their chains. The ECO's sign-off configuration
holds the released ports, pins, pin order, outline and the place of every released
cell that stays, and names each removed cell. The equivalence checker proves the ECO's
routed netlist equal to the new synthesis.

Speed grade ``dfe_900``
-----------------------

The 900 MHz grade serves a DDR5-7200 ECC sub-channel, 28.8 GB/s at one line every two
cycles of a 1.111 ns ``clk``. Its function is release 1.1's, that is the released RTL
with ECO 1's patch, and it is measured by the same testbench. Ports, outline, pins and
pin orders are release 1.0's, so the SoC can take either part in the same place.
Netlist, placement, clock tree, routing, parasitics and timing models are the grade's
own. The level is ``dfe_900``, with its targets in ``signoff/dfe_900.limits.toml``,
its sign-off configuration in ``signoff/dfe_900.toml`` and its design description in
``grade/design.json``. Clock, mode and port names are those of ``dfe``.

Targets and budgets
~~~~~~~~~~~~~~~~~~~

Only the core period changes. ``hclk`` stays at 2.5 ns and shift at 10 ns, with the
same uncertainties and corners. The neighbours' port delays are physical, so the port
budgets keep their absolute values and the block's own share of each port path
shrinks by the 139 ps that the period loses. Each active macro is taken at 3.375 mW,
the 3 mW of the requirements scaled with the clock, and the IR limit stays at 3%.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Inside at 1.25 ns (ps)
     - Inside at 1.111 ns (ps)
   * - Core register to register, SRAM read and write
     - none
     - 1,210
     - 1,071
   * - AXI input and output
     - 500
     - 710
     - 571
   * - Back-end input and output
     - 440
     - 770
     - 631
   * - Fault and BIST outputs
     - 680
     - 530
     - 391
   * - AHB input and output (``hclk``)
     - 1,100
     - 1,325
     - 1,325
   * - Crossings and ``rst_n``, as a path delay
     - none
     - 1,250
     - 1,111

Inside figures are the period less the outside budget and the setup uncertainty, with
the flop's setup time and the 5% derate still to come out of them. The fixed
latencies of the mission stay: the arbiter's pick over all entries in one cycle, the
alarm within six cycles, the BIST within 3,000 cycles and one line every two cycles.
The grade's constraints (``constraints/dfe_900_*.sdc``) are the release's with the
core period and the one-period bounds of the crossings and of ``rst_n`` at 1,111 ps.
Shift keeps the release's 10 ns.

The testbench runs the grade at exactly 1.111 ns. Its clock generator waits half a
period between edges, and 555.5 ps is not a whole picosecond, so the grade's bench
runs with a time precision of 100 fs. At 1 ps each half period rounds to 556 ps, the
simulated clock drifts from the edge times that the bench computes, and the
``reset_fabric`` run then cuts its AHB writes on the wrong side of a ``clk`` edge.

Levers
~~~~~~

The period is closed by implementation first, and by RTL only where a placed report
shows that the layout cannot close a path. The levers are taken in this order, and
each is judged at placement or global route before the next:

#. The threshold mix. Synthesis and every repair draw on RVT, LVT and SLVT cells, with
   SLVT on at most 32% of the cells (release 1.0: 1.7%). The floorplan check holds the
   share on every layout.
#. Synthesis at the new target. The grade's functional SDC sets ``clk`` at 1,111 ps,
   so synthesis maps and sizes for that period.
#. The clock tree. The release's tree is kept: LVT buffers, clock wires estimated on M5,
   the macros' clock pins hung on the register tree and skew bounded at 40 ps. Useful
   skew is taken on a group only where its paths still fail after the tree and their
   next stage has the margin, and then with its reason in the run record.
#. Placement of the worst groups, within the frozen outline, macro places and pins:
   the lockstep regions stay, and a group that crosses the strip gets a region or
   padding of its own.
#. RTL retiming, as a patch of the grade's own, applied after ECO 1's to a copy, with
   the path that asks for it in its run record. The released RTL and ECO 1's patch stay
   as they are, and no path that touches a macro takes a timing exception. Retiming
   keeps every port's cycle behaviour and stays out of ``dfe_sched``, ``dfe_lockstep``
   and ``dfe_mbist_ctrl``, because the BIST pattern's end counts, the compared vector,
   the alarm latencies and the fault campaign's derivations rest on their cycles.

The integration notes bound each reset from its port to the first flop of its
synchronizer at 200 ps. At 1.111 ns the timing-driven placer pulled the fabric reset's
core synchronizer 140 um east towards its loads, and setup repair left the core
reset's synchronizer at the end of a rebuffered chain on ``rst_n`` (216 and 270 ps in
two layouts). The grade's settings (``flow/dfe_900.tcl``) therefore give both first
stages a branch of their own from the port, held from repair, and hold the fabric
reset's synchronizer in a small region at its pin.

Where the period stands
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's sources were taken through synthesis and placement at 1.111 ns, on
release 1.0's floorplan, with scan flops, clock gates, 5% OCV and 40 ps of
uncertainty (run 16, run record 014). Placement gives ideal clocks and estimated wires,
before any setup repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Total negative slack (ps)
     - Failing endpoints
     - SLVT share
   * - Synthesis
     - -83.1
     - -4,983
     - not counted
     - 2.2%
   * - Placement
     - -73.9
     - -498
     - 22
     - 3.8%

All 22 failing endpoints at placement form one group, from the read buffer's second
beat registers (``u_rbuf.beat1_data``) to the read port's error log
(``u_axi_read.event_log``). The path decodes the syndrome of one word and classifies
its error, and it crosses the strip: the worst starts in lane 3 (x 371 um) and ends at
x 246 um, in the read-buffer row north of the macros. No path through a macro pin or
a collar register fails. At placement the two paths known to be short are not.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0 or ECO 1 at 1.25 ns, sign-off
     - Grade at placement
   * - ``u_axi_write.aw_full`` to ``free_line``
     - +114.2 ps
     - +153.5 ps
   * - ``u_sched_main.grant_buf_q`` to ``u_be_link.cmd_mask``
     - +182.2 ps
     - +224.2 ps
   * - Worst path into a macro pin
     - 
     - +458.6 ps
   * - Worst path from a macro pin
     - 
     - +397.8 ps

The two columns come from different stages and clock models, so they show only that
neither path is short at placement. On the routed layouts, read alike, the grade keeps
+55.2 ps and +84.0 ps on them (run record 014). ``make grade-slack`` prints these
groups for any stage of the grade.

Size, scan and supply
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 1.111 ns gives 82,965 cells against ECO 1's 82,891 at 1.25 ns, within the
corrected estimate of section Size and the size check's ceiling. The grade keeps the
48 chains of ``SCAN_CHAINS``. Its 17,572 flops (ECO 1's count) are stitched afresh by
location and balanced per clock, so the 47 core chains hold 372 or 373 flops and the
fabric chain 75: 27 flops of margin under 400, against ECO 1's one (design review, H2).

The grade keeps release 1.1's grid, whose M9 pins and pitch the outline and pin shapes
fix. Its drop follows its power: 152.4 mW at TT on the workload against 136.2 mW, with
3.375 mW in each active macro. Sign-off gives 1.13% on each rail at TT, which leaves
1.87% to the SoC. The flow's estimate at SS with the Liberty's default activity is 2.68%
on ``VDD`` and 2.72% on ``VSS`` when every M9 pin shape is fed, and 2.94% with the
SoC's grid landing at 21.6 um, so the grade needs a landing pitch of 10.8 um at SS
(integration notes, Speed grade). Wider M5 straps or denser stacks would give back
the margin at SS, at the cost of the M5 tracks that the lane buses use, and were not
tried (design review, T1).

Result
~~~~~~

The grade closed on the flow's own repair after the tree and on the global routes
(levers 1 to 3), with no useful skew, no placement change to a timing group and no RTL
change. The grade's record run (run 18, run record 014) gave SIGNOFF PASS in ``func``,
``mbist`` and ``shift`` at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.25 ns
     - Grade at 1.111 ns
   * - Worst setup slack at SS
     - +59.8 ps
     - +35.3 ps
   * - Worst hold slack at FF
     - +9.2 ps
     - +11.3 ps
   * - SLVT share
     - 1.7%
     - 0.9%
   * - Cells after synthesis, placed
     - 82,872, 95,823
     - 82,946, 95,020
   * - Longest scan chain
     - 399
     - 373
   * - Power at TT on the workload
     - 136.2 mW
     - 152.4 mW
   * - IR drop at TT, each rail
     - 1.01%
     - 1.13%

Revision ``dfe_900b``
---------------------

Revision B is the 900 MHz part with two changes that an ECO on a routed database cannot
carry. Every compared position of the lockstep is flipped by the self-test ahead of its
compare gate and its window mask, and the supply grid is sized for 900 MHz. The level
is ``dfe_900b``. Its sign-off configuration ``signoff/dfe_900b.toml`` takes the grade's
targets (``signoff/dfe_900.limits.toml``), and its design description
``revb/design.json`` names the copies that ``revb/dfe_900b.patch`` makes under
``build/dfe_900b/src``. The patch applies after ECO 1's and changes ``dfe_lockstep``
alone, with the one bench change below. Clocks, modes, ports, pins, pin orders and
outline are the grade's, and the layout is made afresh from synthesis with the grade's
floorplan, macro places and pins.

Comparator
~~~~~~~~~~

The self-test walks a one through the 30 positions of every group at once. The revision
moves the flip of every compared position that the delay line does not carry to the
main copy's operand of its compare gate.

.. list-table::
   :header-rows: 1

   * - Positions
     - Groups
     - Flip in release 1.1 and the grade
     - Flip in revision B
   * - Dynamic bits 0 to 179
     - 0 to 5
     - ahead of the first delay stage
     - unchanged
   * - Dynamic bits 180 and 181, static bits 0 to 1,695
     - 6 to 62
     - behind the compare and the window mask
     - at the main operand, ahead of the compare and the mask
   * - 1,878 to 1,919, which hold no compared bit
     - 62 and 63
     - at the OR tree's input
     - at the OR tree's input, from the flip register

No entry or mask line is written during the self-test, and a closed window there
already fails it, so every window is open while the flips pass. In each test cycle
every compare gate of the flipped positions then sees its operands differ, every mask
gate must pass the difference and every OR gate on its way must rise. A compare gate
stuck at equal, a mask stuck closed or an OR input stuck low leaves its group flag low
at the check, and the BIST result takes bit 19.

The flips come from a 30-bit register that holds the walk's flip one cycle later, and
the check of groups 6 to 63 moves one cycle later with it. Every flip of groups 6 to 63,
the OR-input flips of groups 62 and 63 included, comes from that register, so each of
their checks sees one position alone:

.. list-table::
   :header-rows: 1

   * - Edge
     - Walk register
     - Flip register, groups 6 to 63
     - Groups 0 to 5 and parity
     - Checks
   * - e0
     - position p
     - 
     - p enters the first delay stage
     - 
   * - e1
     - p + 1
     - p, at the compare operands and OR inputs
     - p in the second stage
     - 
   * - e2
     - p + 2
     - p + 1
     - p at the compare
     - groups 6 to 63 for p
   * - e3
     - p + 3
     - p + 2
     - 
     - groups 0 to 5 and parity flags for p

The static positions are compared from kept nets: the flipped main operand and each
position's difference are nets of their own, so that synthesis cannot fold the flip
past a compare gate that it would then never reach. Taken straight from the walk,
the flip made the path from the MBIST controller's state through the walk's decode,
the compare and the OR tree to a group flag the block's worst in synthesis (-185.6 ps).
The alarm path in mission mode does not change, so the alarm stays at 2 to 3 cycles in
the bench (limit 6). The walk still takes 32 of the self-test's 40 cycles, and BIST_CYCLES
stays at 1,833 (limit 3,000). The register map and every port keep their behaviour.

.. list-table::
   :header-rows: 1

   * - Synthesis at 1.111 ns
     - Grade
     - Revision B
   * - Cells of ``dfe_lockstep``
     - 11,293
     - 8,411
   * - Cells of the block, flops
     - 82,965, 17,572
     - 79,747, 17,603
   * - Logic cell area
     - 11,510.3 um2
     - 11,415.5 um2
   * - Worst group flag path at SS, ideal clock, no wires
     - +297.2 ps
     - +319.0 ps

The comparator shrinks. With the flip behind the mask, synthesis built each masked
compare from the state and its inverse in AND-OR cells (3,365 inverters and 1,387
AO221 cells in the grade's ``dfe_lockstep``). The revision's kept nets give each static
position two XOR gates ahead of its mask (2,161 XOR2 and 2,112 XNOR2 cells, 859
inverters). The 31 new flops are the flip register and one check stage. The two scheduler copies keep their lockstep regions,
35 x 98.55 um each at x 25 to 60 um and 78 to 113 um of the core, 18 um apart (limit
15 um). The comparator lies in neither region.

The testbench's ``mbist`` run held an accepted AW's data back a fixed 20 ``clk``
cycles while the BIST start crossed from ``hclk``, so at 1.111 ns some ``hclk`` phases
put the start after the data and the run failed its own precondition. In the
revision's bench the data is held until BIST_STATUS shows the start pending, at any
ratio of the two clocks. This is the only change to the testbench.

Supply grid
~~~~~~~~~~~

The grade keeps release 1.0's grid. With the SoC's grid landing on the M9 straps at
21.6 um, its drop at SS is 2.90% on ``VDD`` and 2.94% on ``VSS`` (flow estimate with the
Liberty's default activity), which leaves the SoC almost none of the 3%. The M5 straps
and the M2 to M7 stacks carry most of it: at half their resistance the figure fed at
every pin falls from 2.68% and 2.72% to 1.87% and 2.01%.

The revision widens the M5 straps from 0.12 to 0.312 um on the same centres (2.7 um
pitch, spacing 0.408 um). 0.312 um is one of M5's listed widths and an odd multiple of
24 nm. The grid generator then fills each M2 to M5 crossing with about 2.5 times as
many cuts and each five-row M5 to M8 stack with three columns in place of one, so the
resistance of the straps and of both stacks falls to about 0.4 of the grade's. The
half-resistance figures put their share of the pin-fed drop at 1.62% on ``VDD`` and
1.42% on ``VSS``, so at 0.4 the drop is about 2.68 - 0.6 x 1.62 = 1.71% and
2.72 - 0.6 x 1.42 = 1.87%. The 21.6 um landing adds what it adds on the grade, 0.22%
on each rail, which gives about 1.93% and 2.09% against the goal of 2.25%. The M8 and
M9 mesh and the M9 pins stay as they are.

A strap that only partly covers the ends of a macro's supply bars gets a via as tall as
the bar, whose M4 landing breaks M4.W.3, because the macro's layout leaves the bar
undrawn. The revision's grid stage removes those 56 vias, and each macro keeps the
other 168 or 196 vias of each rail.

The grid costs routing capacity: 14.7% of M3 and 19% of M5 at global route, where M3
usage rises from 25.7% to 30.1% and M5 from 13.0% to 15.1%. The floorplan check holds
each level's M5 straps to its width.

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

The review of release 1.2 (J1) read the flow's +167.2 ps on ECO 1's path from
``u_sched_main.grant_buf_q`` to ``u_be_link.cmd_mask`` against sign-off's +59.8 ps.
Those are two paths. Sign-off gives the first +182.2 ps, and its +59.8 ps is the
ECO's worst path, ``u_lockstep.env_lfsr_q[7]`` to ``u_sched_main.eligible_q[2]``, for
which the flow gives +29.7 ps. Path for path the flow is pessimistic: on ECO 1 by 15.0
and 30.1 ps there, and on each of the grade's twenty worst sign-off paths by 10 to
16 ps. Nearly all of it is the flow's own extraction, which gives about 9% more wire
capacitance than sign-off's from the same rules, with resistance within 2%. Clock
latency, pessimism removal, derates, setup times and corners agree within 1 ps.

The flow is optimistic only on port paths and on a few nets with slow slews, by at
most 10.8 ps, and only where sign-off has 80 ps or more. On port paths the flow reads
the constraints before the parasitics and with both corners loaded, so its port
delays count from a reference latency that differs from sign-off's. The revision's
flow is not changed for that. A port path closer than 15 ps to zero in the flow is
not counted as closed, and the revision's run record gives the flow's slack beside
sign-off's for its twenty worst sign-off paths.

Fault campaign of the comparator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make comparator-campaign`` takes every cell output of the comparator's logic in the
synthesized netlist and holds it at 0 and at 1 in turn. The netlist is the one that
synthesis writes with its kept modules standing (``build/<level>/synth/dfe_modules.v``),
the same netlist as the flat one. The fault list is a query, never a hand list: every
output pin of a combinational cell of ``dfe_lockstep`` in the fan-in of the D pins of
``group_q``, ``parity_group_q``, ``fault_q`` and ``pat_fail_q``, traced back to flops
and module inputs. That covers the compare gates, the window masks, the OR trees, the
group and parity flag inputs and the fail register's terms. Each site gets its part
from the same query: a cone that reads one static or dynamic pair is a compare site, a
cone that reads several is in the OR trees, and one that reads no compared bit is a
mask or self-test site.

The stimulus is the testbench's own. A recorder bound into the bench writes every port
of the lockstep at every edge in traffic runs (``workload`` on four seeds, ``order``,
``ecc`` and ``backpressure``), in the BIST run after a core reset and in the software
start-up test. The netlist of ``dfe_lockstep`` is then simulated cycle by cycle from
those inputs, with every fault at once in its own lane and the fault-free lane checked
against the RTL's outputs at every edge. A fault is decided at the first edge at which
the bench, with the faulty module, would act differently:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
   * - Caught by the alarm in traffic
     - ``fault_lockstep`` rises in a traffic run while no injection is armed
   * - Caught by the start-up self-test and BIST
     - ``pat_fail`` differs at the edge where the MBIST controller collects it, the alarm refuses a BIST start, or the start-up test waits in vain for the alarm of its armed injection
   * - Shown safe
     - selected by a derivation in ``tests/cases/comparator_campaign/safe_faults.toml``, whose condition the campaign computes for every site
   * - Unmodelled
     - the fault changes the copies' inputs first, so the recorded stimulus no longer applies
   * - Latent
     - none of these

The one derivation selects the sites whose only reach, through every gate and flop of
the module, is ``pat_fail``. Such a fault can neither make the copies diverge nor keep
an alarm back, and it matters only together with a comparator fault and a divergence
of the copies, a multiple-point fault of order three. The campaign exits 1 while any
fault is latent or unmodelled. It is seen to fail on a planted case, a dynamic compare
cell doubled behind an OR gate so that its stuck-at 0 cannot show
(``make comparator-campaign-case``).

The unmodelled faults are then decided in closed loop (``make comparator-closed-loop``
and ``make revb-comparator-closed-loop``, ``scripts/comparator_closed_loop.py``). The
whole bench runs in the simulator with ``dfe_lockstep`` taken from the synthesized
netlist, each cell by its RVT twin, which has the same function, and the fault's net
forced to its stuck value from the start, so the schedulers and the bench answer the
fault. The campaign's traffic runs come first, and a fault is caught by the alarm when
the bench itself reports ``fault_lockstep`` high with no flip armed. A fault that no
traffic run catches goes through the BIST and start-up runs, and is caught by the
self-test when the ``pat_fail`` value at the collect state or the alarm at a start
request differs from the fault-free netlist's, taken just after each edge, or when the
run fails. A traffic run that fails with the alarm low, for a fault that the self-test
then misses, would be an error that no mechanism signals. Ten faults of each class
that the campaign decided (alarm in traffic, self-test, latent) run again as a check
and must come out in the same class, and the decider is seen to fail on a fault that
the campaign found latent (``make comparator-closed-loop-case``,
``make revb-comparator-closed-loop-case``).

On the grade's netlist (release 1.1's function) the campaign finds 8,119 sites and
16,238 faults:

.. list-table::
   :header-rows: 1

   * - Part
     - Faults
     - Alarm in traffic
     - Self-test and BIST
     - Safe
     - Unmodelled
     - Latent
   * - Static compare
     - 12,638
     - 6,233
     - 1,698
     - 0
     - 2
     - 4,705
   * - Dynamic compare
     - 378
     - 189
     - 187
     - 0
     - 0
     - 2
   * - Mask
     - 958
     - 253
     - 394
     - 0
     - 0
     - 311
   * - Self-test injection
     - 120
     - 3
     - 14
     - 0
     - 103
     - 0
   * - OR trees
     - 1,528
     - 764
     - 764
     - 0
     - 0
     - 0
   * - Parity
     - 346
     - 234
     - 8
     - 0
     - 104
     - 0
   * - Fail terms
     - 216
     - 0
     - 124
     - 88
     - 4
     - 0
   * - Alarm
     - 54
     - 22
     - 15
     - 0
     - 0
     - 17
   * - All
     - 16,238
     - 7,698
     - 3,204
     - 88
     - 213
     - 5,035

Every static position has at least one latent compare fault, stuck at equal, because
the copies never differ in static state in these runs and the self-test injects those
positions behind the compare. The mask faults are the same kind, stuck closed, and
dynamic bits 180 and 181 share group 6 with static bits and its injection. These are
the faults that the revision's flips ahead of the compare must catch. The 17 latent
alarm faults lie in the reduction of the 68 flags into ``mismatch``: the self-test
checks the flags themselves, and the start-up test's two injections reach only some
groups. The 213 unmodelled faults sit in cells shared with the delay line's flips and
parity, whose faults also change the checker's inputs. In closed loop (run record 018)
148 of them raise the alarm in traffic, 62 fail the self-test and 3 are latent: two
static compare terms stuck at 1 and one self-test injection term stuck at 1. The grade
thus leaves 5,038 of its 16,238 comparator faults latent, with none undecided.

The revision's netlist goes through the same campaign, and the goal is no latent
fault. Any that stays is listed with its reason here and in the README.

Result
~~~~~~

The revision's first layout (run 20, run record 016) closed with the flow's own repair,
without a change to its settings beyond the grid, and its record run gave SIGNOFF PASS
in ``func``, ``mbist`` and ``shift`` at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Revision B
   * - Worst setup slack at SS, hold at FF
     - +35.3 ps, +11.3 ps
     - +78.6 ps, +11.6 ps
   * - Cells after synthesis, placed, SLVT share
     - 82,946, 95,020, 0.9%
     - 79,728, 92,624, 1.1%
   * - Power at TT on the workload
     - 152.4 mW
     - 152.8 mW
   * - Drop at TT, sign-off, each rail
     - 1.13%
     - 0.60%
   * - Drop at SS, flow, landing at 21.6 um (goal 2.25%)
     - 2.90%, 2.94%
     - 1.83%, 1.88%
   * - Comparator faults latent, of all (campaign, then its unmodelled faults in closed loop)
     - 5,038 of 16,238 (5,035, then 3 of 213)
     - 112 of 10,382 (112, then 0 of 107)
   * - Static compare faults latent
     - 4,707
     - 0

The kept compare nets were added after the campaign on the first patch, which left 25
static compare faults latent where synthesis had folded the compare into AND-OR cells.
A second derivation, a window held open, is proved for each fault by the campaign from
the netlist and the cells' functions: the stuck value can only open write windows, only
where a static difference exists, and changes nothing in the self-test. It selects 313
mask faults.

The revision does not meet the goal of no latent fault. The 112 that stay are 92 mask
faults (72 line-decode terms stuck at "line matches", which close an extra window only
while an insert is in flight and so never in the self-test, 17 terms that join an
insert flag with the low line bits, and 3 that also drive the late line register or are
binate), 18 faults in the reduction of the 68 flags into ``mismatch`` (design review,
V3), one OR-tree fault on dynamic bits 74 and 75 that the walk never activates, because
it flips them only while they are 0, and ``compare_test`` stuck at 0 inside the
lockstep. The 107 unmodelled faults change the checker's inputs. In closed loop (run
record 018) 99 of them raise the alarm in traffic and 8 fail the self-test, so none is
latent and none is undecided: the revision leaves 112 of 10,382 comparator faults
latent, against 5,038 of 16,238 on the grade.

Two of these are gaps of the self-test that a later revision can close, as a trace of
the netlist and of the recorded runs showed:

* Each of the 17 insert terms, stuck at "insert here", closes one mask line whenever
  bits 6 to 4 of its line register select that line's block, with or without an
  insert. During the self-test both line registers hold the pattern's last values
  (lines 4 and 13), whose bits 6 to 4 are 0, so the ``windows_open`` term never sees
  the closed line. With those bits forced to 6 or 7 in a replay of the BIST run, all 17
  were caught. Loading bits 6 to 4 of both line registers from a count of self-test
  cycles would cover all eight blocks in the 40 cycles.
* ``compare_test`` stuck at 0 inside the lockstep stops the walk, the checks and the
  end-count term, and since ``pat_fail`` only flags failures, a self-test that never
  runs reads as a pass. A register that is cleared at the pattern's start and set only
  by the last late check, reported at COLLECT, would show it.

Neither change was made, because either moves the patch, the layout and the sign-off
of this revision.

ECO 2 on revision B
-------------------

ECO 2 mends two things of revision B: the self-test of its comparator and the write
path's throughput. The revision's campaign leaves 112 of its 10,382 comparator faults
latent, and the trace in section Revision ``dfe_900b`` (Result) shows that the
self-test's sequencing leaves them, not the compare. Its write streams miss one line
every two cycles (subsection Write-path throughput). The level is ``dfe_900b_eco2``. Its
sign-off configuration ``signoff/dfe_900b_eco2.toml`` takes the grade's targets
(``signoff/dfe_900.limits.toml``), and ``eco/dfe_900b_eco2.patch`` applies after ECO 1's
and revision B's patches to copies of the files that it touches. Clocks, modes, ports,
pins, pin orders and outline are revision B's, and the level is laid out again on the
revision's floorplan (subsection Layout).

For the self-test the patch changes ``dfe_lockstep``, the testbench's expected BIST
length and the four-state self-test bench. The MBIST controller keeps its 40-cycle
comparator test: the new steps run while the controller waits for the pattern to drain,
which the comparator can lengthen through ``pat_quiet``. For the throughput it changes
``dfe_be_link``, ``dfe_merge`` and the one net between them in ``dfe``, and the
testbench gains four throughput runs. To stay within twelve runs, the bench runs six of
its other tests in pairs in one simulation each, with both resets between them. Its
reference model logs each ECC group as decoded at some time between the group's first
back-end beat and the port beat that shows it (R for a read, ``be_w`` for a merge), and a
group whose interval overlaps a later one can be the one left in the log. With old lines
taken while a merge runs, a read's decode and a merge's decode of one line can come in
either order within those intervals.

Faults before the change
~~~~~~~~~~~~~~~~~~~~~~~~

The campaign of section Revision ``dfe_900b`` runs on the synthesized netlist, whose
cells are the comparator's as synthesis built them. The netlist that is handed off is the
routed one, with the flow's repair and hold buffers, resized cells and scan flops, and a
stuck input pin of a cell with several loads (one fan-out branch) is a fault of its own.
The campaign therefore also runs on the routed netlist, on every cell output and every
input pin of the comparator's logic, with the faults collapsed by equivalence. Its counts
are the ECO's starting point, given both uncollapsed and collapsed.

.. list-table::
   :header-rows: 1

   * - Revision B
     - Faults
     - Latent
   * - Synthesized netlist, cell outputs
     - 10,382
     - 112
   * - Routed netlist, cell outputs and input pins, uncollapsed
     - 38,722
     - 2,757
   * - Routed netlist, collapsed
     - 22,719
     - 2,666

Most of the routed netlist's latent classes are input pins (run record 019). 1,254 are
pins of line-decode terms stuck at "line matches" and 184 are pins of the alarm's
reduction and the OR trees stuck at 1, which the changes below reach. 715 are compare
input pins stuck at 0 on checker state bits that are 0 in every run. Such a pin is
activated only when the bit is 1 in both copies, which no step of the comparator's own
self-test can bring about, so the ECO does not reach them.

Self-test changes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
     - Faults that it reaches
   * - K1
     - ``test_done_q`` is cleared when a pattern starts and set only by the walk's last
       late check, and only if the quiet phase below has reached its end. ``pat_fail``
       is ``pat_fail_q`` or not ``test_done_q``, so a self-test that does not run to its
       end fails the BIST through result bit 19.
     - ``compare_test`` stuck at 0 inside the comparator, and any fault that stops the
       walk or the quiet phase
   * - K2
     - In the quiet phase the first line register loads the step count and the second the
       count XOR 55h, so each register takes all 128 lines and all eight blocks (bits 6 to
       4), twice: first with both insert flags set and then with both clear. With the
       flags clear, every window must be open. A copy of the count, registered apart
       from the line registers, must equal what they hold at every check.
     - the 17 insert terms stuck at "insert here", every line term of blocks 1 to 7, and a
       line register or its load that does not follow the count
   * - K3, inserts in flight
     - In the first pass both insert flags are set, so the two line registers and their
       late copies close four different lines in every cycle: the count, the count less
       one and both XOR 55h. The check wants an even number of open lines and not every
       window open. Each line's window is a kept net, and the parity is an XOR tree of
       those nets.
     - the 72 line-decode terms stuck at "line matches", the 3 binate or late-line
       terms, and a window held open for any line and line register
   * - K3, flags alone
     - A one walks through a 72-stage register, two steps on each stage. Stages 0 to 63
       are ORed into the group flags' inputs and stages 64 to 67 into the parity flags',
       so each of the 68 inputs of the reduction into ``mismatch`` is raised alone. The
       step count, not the walking one, says when ``mismatch`` must be high: in each of
       the 144 steps of the walk.
     - the 18 faults in the reduction, a lost or doubled stage, and a flag that takes its
       scan predecessor's value (scan enable stuck at 1)
   * - K3, both polarities
     - Stages 68 to 71 flip grant valid and grant write (dynamic bits 74 and 75) first
       at the checker's operand and then at the main copy's operand, so each compare
       sees the checker high and the main copy low whichever value the bits hold. Each
       dynamic position is compared by a kept difference net, like the static ones, so
       synthesis cannot split a compare into two halves by polarity.
     - the OR-tree fault on bits 74 and 75 that the walk never activates

Without the kept window nets, synthesis merged the line decode into the parity tree and
split some of its XOR gates by polarity, so that one line's term was seen only while a
second line, seven apart, was closed with it. The campaign on such a netlist left 10 held
open windows latent. The pairing with 55h, which differs from the count in four bits, keeps a decode term that
ignores one bit of a line register from closing a line that another register closes in
the same cycle, except bit 0 of the count on odd steps. The walking one holds each stage
for two steps because six of revision B's group flags have the next lower flag as their
scan predecessor (14 and 15, 1 and 2, 37 and 38, 48 and 49, 60 and 61, 61 and 62). With
one step per stage, such a flag with its scan enable stuck at 1 copies its neighbour one
cycle late and still rises in its own step.

No entry or mask line is written once the pattern has drained, so the windows that the
quiet phase closes are its own, and no static difference exists that a closed window
could hide. The pattern's mismatch check, which any flag raises in the pattern window,
is switched off in exactly the steps in which the flag check expects ``mismatch`` high.
The flag check reads ``mismatch`` itself, the net that also sets ``fault_q``. The alarm
is held off by the pattern window, as in every self-test cycle. Every new register is
reset by the core reset and cleared when a pattern starts, so an upset of a stage in
mission raises the alarm once and is gone at the next BIST.

Sequence and length
~~~~~~~~~~~~~~~~~~~

The MBIST controller leaves its drain state once the scheduler is empty and
``pat_quiet`` has been high for four cycles, or when its pattern timer reaches 1,400
cycles from the first insert. The quiet phase starts in the first drain cycle in which
both scheduler copies are empty and the pattern environment owes nothing, and runs for
257 steps: two passes of 128 line steps and one more step that lets the late registers
follow the last load. The walking one's 144 steps (72 stages of two steps) lie within the
first passes. The window checks run from the third step of each pass, when both the
registers and their late copies hold the pass's loads, and skip the step between the
passes, in which the flags are mixed. ``pat_quiet`` rises when the phase has ended. The
40-cycle comparator test that follows is revision B's.

A fault that keeps the phase from starting or ending (the checker copy never empty, the
count stuck) cannot hang the BIST: the pattern timer ends the drain, the controller
writes its timeout into result bit 19, and ``test_done_q`` stays clear. The longest
BIST is then 1,280 march cycles, 1,400 pattern cycles, the 16-cycle tail, the 40-cycle
test and the controller's own steps, under 2,800 cycles (limit 3,000).

The new steps cannot fit in the 40-cycle comparator test. Each of the 68 flags must be
the only one high in some cycle, and each group must also be high in the 30 cycles in
which the walk flips its positions, in which every group is high. That takes at least
68 + 30 = 98 cycles, more than the controller's 40, and lengthening that test would
change ``dfe_mbist_ctrl``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Revision B
     - ECO 2
   * - March C-
     - 1,280 cycles
     - 1,280 cycles
   * - Pattern, drain, quiet phase, tail, controller steps
     - 513 cycles
     - 771 cycles
   * - Comparator test
     - 40 cycles
     - 40 cycles
   * - BIST_CYCLES (limit 3,000), in the bench
     - 1,833
     - 2,091

The drain grows by 258 cycles: the phase's 257 steps and the cycle in which ``pat_quiet``
is registered by the controller. The alarm's path in mission mode changes in three places:
each group flag gains one OR input, the dynamic compares become kept XOR nets with flip
gates on both operands of bits 74 and 75, and the line registers gain a load select
ahead of their mission input. The alarm stays a registered flag behind the group flags,
so it stays at 2 to 3 cycles in the bench (limit 6). The register map and every port keep
their function. ``bist_done`` rises 258 cycles later, BIST_CYCLES reads 2,091, and a BIST
failure with result bit 19 now also means that the comparator's self-test did not run to
its end. ``pat_fail`` is read only by the controller at its collect state. Outside the
BIST it is high after a run that did not reach the walk's last check, until the next
pattern or core reset, which nothing reads.

Cells and timing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synthesis at 1.111 ns, SS, ideal clock, no wires (ECO 2 at f34e91d)
     - Revision B
     - ECO 2
   * - Cells of ``dfe_lockstep``, flops
     - 8,411, 1,035
     - 8,882, 1,127
   * - Worst slack into the group flags
     - +319.0 ps
     - +349.9 ps
   * - Worst slack into ``pat_fail_q`` (the window parity)
     - +378.4 ps
     - +226.6 ps
   * - Worst slack into the quiet phase's and the line registers
     - 
     - +436.7 ps, +576.0 ps

The 92 new flops are the walking one (72), the step count (9), the count's copy (7) and
the phase, flag-check, last-check and done registers. The window parity is a 128-input
XOR tree behind the line decode, the longest new path. Placed and routed, the ECO's
slack of every changed mission path and of the parity into ``pat_fail_q`` is read from
the flow's final timing report and sign-off, at SS in ``func`` and ``mbist``. If the
parity path fails there, the parity and ``windows_open`` are registered one step ahead
of the fail register, in the BIST alone.

Write-path throughput
~~~~~~~~~~~~~~~~~~~~~

The block must carry one line every two cycles in any mix, counted in back-end line
transfers. Revision B and every earlier level reach it for reads alone and for the
bench's mixed workload, but not for write streams, which the bench's throughput runs
measure with a back end that takes every command and beat at once and returns each read
line 20 cycles after its command.

.. list-table::
   :header-rows: 1

   * - Mix, cycles per back-end line transfer (limit 2.0)
     - Revision B
     - ECO 2
   * - Reads alone
     - 2.000
     - 2.000
   * - Full-line writes alone
     - 3.000
     - 2.000
   * - Partial-line writes alone (a read-modify-write is two transfers)
     - 6.000
     - 2.000
   * - Three full writes to one read
     - 2.250
     - 1.500
   * - Mixed workload (50% reads, 3% partial writes)
     - 1.481
     - 1.035

Two limits stop revision B's write path. Its write-data FIFO of ``dfe_be_link`` holds five
beats, and a write-buffer line is read only while at most three of them are reserved. A read
taken in cycle ``t`` puts its beats on ``be_w`` in cycles ``t+5`` and ``t+6``, and its
reservation ends as each beat is taken. When the next read is due, the reads of the
three slots before it still hold two, two and one beats, so five beats must be reserved
at once to read in every slot, and a five-beat FIFO reads two lines in six cycles. ECO 2's
FIFO holds seven beats (the output register and six entries), and a read is taken while
at most five are reserved. Its pointers count to five and wrap. A pointer value of six or
seven, which only a state outside reset can hold, writes no entry and reads entry 0, so that
no read of the FIFO is undefined.

Revision B's merge holds one read-modify-write at a time: it takes no old line from its last
beat until step 7 of that line's merge, and the link's read-data register drops ``be_rready``
after each old beat until the beat has left, so the two old beats are two cycles apart and
a read-modify-write takes 12 cycles. ECO 2's merge has two old-line buffers, so that the
next old line arrives while a merge runs, and reads the new data from the write buffer
in the cycle of the old line's last beat when the read slot allows, or in the next read
slot. Its merge reads stay four cycles apart, so that the steps of two merges never meet.
The merge's single decoder serves the new beats at steps 5 and 6, so the intake takes no
old beat then. A strobe word with an error reports its event at step 8, so the intake
also pauses at step 7 in that case. A buffer takes the next beat 0 from step 7 of its
merge, the cycle in which its last merged beat is written. The merge tells the link one
cycle ahead whether it will take an old beat (``old_ready_next``), and ``be_rready``
stays high while the held beat leaves in that cycle. In steady state one read-modify-write
completes every four cycles, which takes exactly the write buffer's two read slots and
two write slots of those four cycles.

The write and read credits (8 and 32), the lines held at once (33 and 50), the bound on
a read-modify-write's final command, the BIST length and the alarm latency stay as they
are. A merged word is still poisoned by the same rule, every decoded word still counts
once, and the merge still reports at most one event per cycle. Its events come in the
order in which the words are decoded, so the old words of a line can be logged after the
new words of the line before it.

.. list-table::
   :header-rows: 1

   * - Synthesis at 1.111 ns, SS (sign-off's count)
     - ECO 2 without the mend (run 24)
     - ECO 2 (run 26)
   * - Cells
     - 79,738
     - 84,170
   * - Flops on ``clk``
     - 17,620
     - 18,774

The link gains 580 flops (two beats of data, check bytes and last flags, and one more bit
in each pointer) and the merge 574 net (the second old-line buffer, its line and address
and the buffers' control, less the single buffer's line, address and busy registers). The
18,774 ``clk`` flops need 47 scan chains of at most 400 beside the ``hclk`` chain, which the 48 scan ports allow, and
the longest chain holds 400 flops. The merge's read request now depends on the link's
old-beat valid in the same cycle, through the write buffer's read select into the link's
write-data reservation. Sign-off times that path with the rest.

Layout
~~~~~~

Because the throughput mend changes the fan-in cones of over 3,600 registers of the link,
the merge and the write buffer, against 181 for the self-test alone, ECO 2 is not made on
revision B's routed database. The patched copies go through the whole flow with revision
B's floorplan settings (``flow/dfe_900b.tcl``): the same outline, pins, pin orders, macro
places and grid with 0.312 um M5 straps, and its own placement, clock tree and routing.
The frozen check holds ports, pins, pin order and outline to revision B's routed DEF, and
the routed netlist is proved equal to the RTL.

Campaign
~~~~~~~~

The campaign runs on the ECO's synthesized netlist and on its routed netlist, cell
outputs and input pins, collapsed, with the unmodelled faults decided in closed loop.
Its fault list takes the D cones of ``fault_q``, ``group_q``, ``parity_group_q`` and
``pat_fail_q`` as before, and adds the cones of the lockstep's outputs ``pat_fail`` and
``pat_quiet`` and of every register that the ECO adds or changes. A fault that changes
``pat_quiet`` or any other output to the controller or the checker copy is unmodelled and
goes to the closed loop, in which the whole bench, controller included, answers it.
The routed netlist carries the flow's repair and hold buffers and resized cells, so its
counts can differ from the synthesized netlist's. The scan enable and scan input pins of the
comparator's flops are in the routed list, held in functional mode. The goal is no
latent fault. A fault that stays latent is listed here and in the README with its
reason, and a fault claimed safe has a derivation that the campaign checks.

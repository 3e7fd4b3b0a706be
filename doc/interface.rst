Bandung-DFE interface
=====================

Bandung-DFE is the front end of one DDR5-6400 ECC sub-channel. The NoC reads and
writes 64-byte lines through a 256-bit AXI4 slave port. The block stores write data
with SEC-DED check bits, schedules one command per cycle to the DRAM back end, and
returns corrected read data. An AHB-Lite slave on the fabric clock holds
configuration, error logs, error injection and the memory BIST control. This document
gives what is seen at the ports and registers, and is the reference for the testbench
and its reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 800 MHz (1.25 ns). Every port except the AHB-Lite port is on ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released synchronously to ``clk``, low for at least 4 ``clk`` cycles.
   * - ``hclk``
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``.
   * - ``hresetn``
     - Fabric reset, active low. Asserted asynchronously, released synchronously to ``hclk``.

Every valid and ready output of the core domain (``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready``, ``axi_rvalid``, ``be_cmd_valid``, ``be_wvalid``,
``be_rready``) is low while ``rst_n`` is low, from the moment it falls. No handshake
completes at a ``clk`` edge while ``rst_n`` is low.

The core does not need ``hclk``. ``hclk`` may stop while ``hresetn`` is low or while
no AHB-Lite transfer is in progress, and may restart at any phase.

Ports
-----

AXI4 slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[7:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
   * - Write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
   * - Write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[7:0]``, ``axi_bresp[1:0]``
   * - Read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[7:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
   * - Read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[7:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``

Lock, cache, protection and QoS signals are not ports, because the NoC ties them off.

Back-end link (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Command
     - ``be_cmd_valid``, ``be_cmd_ready``, ``be_cmd_write``, ``be_cmd_addr[33:0]``, ``be_cmd_tag[7:0]``, ``be_cmd_mask[3:0]``
   * - Write data
     - ``be_wvalid``, ``be_wready``, ``be_wdata[255:0]``, ``be_wcheck[31:0]``, ``be_wlast``
   * - Read data
     - ``be_rvalid``, ``be_rready``, ``be_rdata[255:0]``, ``be_rcheck[31:0]``, ``be_rtag[7:0]``, ``be_rlast``
   * - Bank state
     - ``be_bank_ready[31:0]``

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - AHB-Lite (``hclk``)
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
   * - Fault outputs
     - ``fault_lockstep``, ``fault_ecc_ce``, ``fault_ecc_ue``
   * - BIST status
     - ``bist_done``, ``bist_fail``
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[47:0]``, ``scan_out[47:0]``

The east edge has no ports. ``scan_en`` and ``scan_mode`` must be low in functional
operation. ``scan_out`` is low whenever ``scan_mode`` is low.

Lines and words
---------------

A line is 64 bytes at a 64-byte aligned address. Its line address is byte address
bits 39:6 (34 bits). A line moves as two 256-bit beats on every data channel. Beat 0
carries 64-bit words 0 to 3 and beat 1 carries words 4 to 7, so word ``k`` of a beat
lies in bits ``64k+63:64k`` and its check byte in bits ``8k+7:8k`` of
``be_wcheck`` or ``be_rcheck``. Sector ``s`` (0 to 3) is bytes ``16s`` to ``16s+15``
of the line, that is words ``2s`` and ``2s+1``. The DRAM bank of a line is byte
address bits 10:6.

Check code
~~~~~~~~~~

Every 64-bit word is stored with an 8-bit check byte of a (72,64) extended Hamming
code.

* Codeword positions run from 1 to 71. The check bits ``c0`` to ``c6`` sit at the
  positions 1, 2, 4, 8, 16, 32 and 64. Data bits ``d0`` to ``d63`` fill the other
  positions in ascending order (``d0`` at 3, ``d1`` at 5, ``d2`` at 6, ``d3`` at 7,
  ``d4`` at 9).
* ``c_k`` for ``k`` from 0 to 6 is the XOR of the data bits whose position has bit
  ``k`` set.
* ``c7`` is the XOR of all 64 data bits and ``c0`` to ``c6``.
* The check byte is ``{c7, c6, ..., c0}``.

On decode, ``s[6:0]`` is the recomputed ``c0`` to ``c6`` XOR the stored ones, and
``p`` is the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - ``p`` = 0, ``s`` = 0
     - No error.
   * - ``p`` = 1, ``s`` = 0
     - ``c7`` is flipped. The data is good (corrected error).
   * - ``p`` = 1, 0 < ``s`` <= 71
     - Single error at position ``s``. A data position is corrected (corrected error).
   * - ``p`` = 1, ``s`` > 71
     - Uncorrectable error.
   * - ``p`` = 0, ``s`` != 0
     - Double error, uncorrectable.

The all-zero word has the check byte 0, so an erased line reads back clean. A
poisoned word carries the check byte ``encode(data) XOR 8'h03``, which always decodes
as uncorrectable. Logs report the syndrome as ``{p, s[6:0]}``.

AXI requests
------------

A legal request is a single line: ``len`` = 1, ``size`` = 5, burst INCR (1) or WRAP
(2), and address bits 5:0 zero. Any other request is illegal.

.. list-table::
   :header-rows: 1

   * - Request
     - Response
   * - Legal write
     - Two W beats. The line is written with the bytes whose strobes are set. B is OKAY (0).
   * - Illegal write
     - Its ``awlen``\ +1 W beats are accepted and discarded. Nothing is written. B is SLVERR (2).
   * - Legal read
     - Two R beats, words 0 to 3 then 4 to 7, ``axi_rlast`` on the second. Each beat is OKAY, or SLVERR if one of its words is uncorrectable.
   * - Illegal read
     - The aligned line is read from the back end, so that the read keeps its place in the R order. The answer is ``arlen``\ +1 beats of SLVERR with zero data, ``axi_rlast`` on the last.

B responses come in AW order, legal and illegal writes alike. With ``axi_bready``
held low, at most 15 writes are accepted: 5 in the B FIFO and its output register, 4
complete writes waiting for it, 1 in the insert register, 4 in the write-address FIFO
and 1 in the AW register slice. W may be valid from the cycle in which its AW is
valid, and its beats are accepted only after that AW, in AW order. The NoC never
presents W before its AW.

Writes
~~~~~~

An AW is taken into the AW register slice when the slice is empty and no BIST start
is pending or running. It moves into the write-address FIFO (4 entries) when that
has room and, for a legal write, a write-buffer line is free. An accepted AW does
not take a queue entry. The write enters the command queue once both beats have
been written into the write buffer, and B is sent after that. B is posted: a read
accepted after B always sees the write's data, because the queue keeps same-line
order from insertion on.

A sector whose 16 strobes are all set is written. A sector with no strobe set is
left as it is. A legal write with no strobe set is sent as a write command with mask
0000. A line with a sector that is partly strobed becomes a read-modify-write:
the old line is read from the back end, corrected, merged by byte, re-encoded and
written back as a whole line. A read-modify-write costs two DRAM line transfers.

Reads
~~~~~

An AR is taken into the AR register slice when the slice has room and no BIST start
is pending or running, and it enters the queue as soon as a queue entry and a
read-buffer line are free. Up to three ARs can therefore wait outside a full queue.
Lines return on R in the order in which the back end returns them. Reads with the
same ID return in AR order. With ``axi_rready`` held low, reads keep issuing until the
read credit (32) and the lines between the read buffer and R are used up, so between
32 and 39 read commands are sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write to one line, read accepted after the write's B
     - The read returns the written data.
   * - Read and write to one line, read accepted before the write's B
     - The order is free: the read returns the old or the new line, never a mixture of the two within a word.
   * - Two writes to one line
     - They reach the back end in B order. The later one wins for every byte that it strobes.
   * - Partial writes to one word, then a read
     - Each read-modify-write completes its final write before a younger request to the line is issued. The read returns both merges.
   * - Partial write, full write, read to one line
     - Issued in that order. The read returns the full write's data in the bytes it strobed.
   * - Reads with the same ID
     - Returned in AR order.
   * - Reads with different IDs
     - Order is free, within the fill order of the back end.
   * - Writes with the same or different IDs
     - B in AW order.
   * - Write addresses whose data waits for later reads
     - Allowed. Writes without data hold no queue entry, so the reads are accepted and complete.
   * - A write and a read waiting together for a queue entry
     - The one of the other kind than the last AXI request inserted goes first (the write, if none has been inserted since the core reset). A stream of reads therefore cannot hold back a waiting write, nor a stream of writes a waiting read.
   * - Commands to one bank
     - A bank is not granted again within ``holdoff`` cycles (CONFIG) of its last grant, and only while ``be_bank_ready`` for it is high. With ``bank_hint`` clear, ``be_bank_ready`` is ignored and the hold-off still applies.
   * - Write-buffer and read-buffer slots
     - Fixed slot schedule. No access contends.
   * - Read-modify-write under full-rate writes
     - Once the old line has returned, the merge takes the write buffer for one line time. ``axi_wready`` and back-end write data wait for it, so the read-modify-write completes in bounded time: its final write command is issued within 256 cycles of its last W beat while the back end takes every command and beat at once and returns each line within 16 cycles of its command.
   * - BIST start against traffic
     - New AW and AR are refused at once. W beats of accepted writes, B and R go on. The run starts when the block is idle.
   * - Illegal among legal requests
     - Illegal writes keep their place in the B order, illegal reads their place in the R order.

Back-end link
-------------

All three channels use valid and ready. The back end executes and returns commands
in the order in which it accepts them.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``be_cmd_write``
     - 1 for a write, 0 for a read.
   * - ``be_cmd_addr``
     - Line address.
   * - ``be_cmd_tag``
     - Bits 6:0 are the buffer line, the write-buffer line on both commands of a read-modify-write. Bit 7 is set on the read of a read-modify-write.
   * - ``be_cmd_mask``
     - Sectors to write. 1111 on every read and on the final write of a read-modify-write.
   * - ``be_wdata``, ``be_wcheck``, ``be_wlast``
     - Two beats for each write command, in command order, after its command handshake. ``be_wlast`` on beat 1.
   * - ``be_rdata``, ``be_rcheck``, ``be_rtag``, ``be_rlast``
     - Two beats for each read command, in command order, with the command's tag. ``be_rlast`` on beat 1.
   * - ``be_bank_ready[b]``
     - Bank ``b`` can take a command now. A scheduling hint, registered on entry. ``be_cmd_ready`` still governs the transfer.

The back end stores the check bytes as they are given and returns them as stored.
It must accept write data for its oldest write command that has none, even while a
read ahead of it waits for ``be_rready``.

.. list-table::
   :header-rows: 1

   * - Credit
     - Bound
   * - Write data
     - At most 8 write commands are accepted ahead of their beat 1 on ``be_w``. A credit returns when beat 1 is accepted.
   * - Read data
     - At most 32 read commands (reads and the reads of read-modify-writes) are outstanding. A credit returns when the line leaves for R or for the merge.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit transfers (``hsize``
= 2) to the word addresses below are legal. Any other transfer, and every transfer
while the core is in reset, gets a two-cycle ERROR response. Every register lives in
the core domain. A transfer is carried across by a request and acknowledge handshake,
and ``ahb_hreadyout`` stays low until it completes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 32'h0DFE_0100
   * - 0x004
     - CONFIG
     - RW
     - [2:0] ``holdoff`` (3), cycles for which a granted bank stays masked. [4] ``bank_hint`` (1), use ``be_bank_ready``.
   * - 0x008
     - STATUS
     - RO
     - [0] lockstep alarm, [1] CE flag, [2] UE flag, [3] BIST pending, [4] BIST busy, [5] BIST done, [6] BIST fail, [13:8] queue occupancy.
   * - 0x00C
     - FAULT_CLEAR
     - WO
     - Writing 1 to [1] clears the CE flag, to [2] the UE flag. Reads 0.
   * - 0x010
     - ECC_CE_COUNT
     - RO
     - [15:0] corrected words, saturating.
   * - 0x014
     - ECC_UE_COUNT
     - RO
     - [15:0] uncorrectable words, saturating.
   * - 0x018
     - ERR_ADDR_LO
     - RO
     - Line address bits 31:0 of the logged event.
   * - 0x01C
     - ERR_ADDR_HI
     - RO
     - [1:0] line address bits 33:32 of the logged event.
   * - 0x020
     - ERR_INFO
     - RO
     - [7:0] syndrome, [10:8] word, [12] uncorrectable, [14:13] source (0 read path, 1 old data of a merge, 2 new data of a merge, 3 strobe word), [31] valid.
   * - 0x030
     - INJECT_ECC
     - RW
     - [0] ``arm``, [1] ``double``, [5:2] ``target``, [13:8] ``bit``.
   * - 0x034
     - INJECT_LOCK
     - RW
     - [0] ``arm``, [1] ``persistent``, [2] ``target``, [9:4] ``bit``.
   * - 0x040
     - BIST_CTRL
     - WO
     - Writing 1 to [0] starts a BIST run. Reads 0.
   * - 0x044
     - BIST_STATUS
     - RO
     - [0] pending, [1] busy, [2] done, [3] fail.
   * - 0x048
     - BIST_RESULT
     - RO
     - [18:0] one fail bit per macro, [19] scheduler pattern.
   * - 0x04C
     - BIST_CYCLES
     - RO
     - [11:0] cycles of the last run.

Unlisted bits read 0 and ignore writes. Fields without a listed reset value reset
to 0. A legal write to a read-only register gets OKAY and has no effect.

Error logs and fault outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each decoded word that is corrected counts once in ECC_CE_COUNT and sets the CE flag,
and each decoded word that is uncorrectable counts once in ECC_UE_COUNT and sets the UE
flag. On the read path these are the eight words of each legal line read (an illegal
read is not decoded). In a read-modify-write they are the eight old words, the eight
new words and the strobe word, each decoded once, whether or not the merge uses its
bytes. A poisoned word adds no event in the merge that writes it. A later read of it
counts as an uncorrectable word of the read path. The log
(ERR_ADDR_LO, ERR_ADDR_HI, ERR_INFO) holds the most recent event, but a corrected
event never overwrites a logged uncorrectable one until the UE flag is cleared. When
several events come in one cycle, an uncorrectable one is logged first, then the read
path before the merge, then the lowest word. The beats of a line read are decoded
in order, beat 0 first. The strobe word is logged as word 0.

``fault_ecc_ce`` and ``fault_ecc_ue`` follow the CE and UE flags one cycle late. They
stay high until cleared through FAULT_CLEAR or by a core reset, and a core reset
takes both low at the third ``clk`` edge after ``rst_n`` falls, once the resynchronized
reset has reached the register file. ``fault_lockstep`` rises when the two scheduler
copies disagree and stays high until a core reset.

Read-modify-write and poisoned words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a read-modify-write the old line, the new data and the strobe word are each
decoded. Single errors are corrected and logged. A merged word is written with a
poisoned check byte when it keeps any byte of an uncorrectable old word or takes
any byte of an uncorrectable new word. If the strobe word is uncorrectable, all
eight words are poisoned. A word whose eight strobes are all set takes the new
data, and is poisoned only if the new word is uncorrectable. A later read of a poisoned word gets SLVERR.

Error injection
~~~~~~~~~~~~~~~

INJECT_ECC flips stored bits in the write buffer, so that its correction can be
tested from the ports. With ``arm`` set, the next legal write line stored in the
write buffer has the word of macro ``target`` written with bit ``bit`` flipped, and
with ``double`` set also bit ``bit``\ +1 (modulo 64). ``target`` 0 to 7 selects data
word 0 to 7, 8 the strobe word, 9 the check macro (bits ``8k`` to ``8k+7`` are the
check byte of word ``k``). ``arm`` clears itself when the flip is made.

INJECT_LOCK tests the lockstep alarm from the ports without corrupting a request that
the block issues. With ``target`` 0 it flips bit ``bit`` of the request as the checker
copy receives it. With ``target`` 1 it flips bit ``bit`` of the main copy's state as
it enters the comparator's first delay stage. The flip is made at the next insertion into the queue. With ``arm``
it is made once and ``arm`` clears itself. With ``persistent`` it is made at every
insertion while the bit is set, which emulates a hard fault.

.. list-table::
   :header-rows: 1

   * - Request bit (``target`` 0)
     - Field
   * - 0
     - write
   * - 1
     - partial (read-modify-write)
   * - 2 to 35
     - line address
   * - 36 to 42
     - buffer line
   * - 43 to 50
     - AXI ID
   * - 51 to 54
     - sector mask
   * - 55
     - illegal
   * - 56 to 63
     - ``len``

With ``target`` 1, bits 0 to 15 are the valid flags of queue entries 0 to 15, bits
16 to 31 their partial flags, 32 to 47 their merging flags and 48 to 63 their
eligibility. Every bit raises the alarm.

Lockstep alarm timing
~~~~~~~~~~~~~~~~~~~~~

A legal read whose AR handshake completes at ``clk`` edge T, with no write being
inserted and a free queue entry, is written into the main copy of the queue at edge
T+2, and into the checker copy at edge T+4. A flip with ``target`` 0 makes the checker
copy's state diverge at T+4, except on a sector-mask bit (51 to 54), which a read
does not store, so that flip raises no alarm. A flip with ``target`` 1 makes the
main copy's delayed state diverge at T+3. ``fault_lockstep`` rises at most 6 edges
after the first divergent state.

BIST
----

Writing 1 to BIST_CTRL.start begins a run, unless ``fault_lockstep`` is high or a run
is pending or busy. In those cases the write gets an ERROR response and has no
effect. An accepted start sets ``pending`` at a ``clk`` edge. From that edge until
``bist_done`` rises, ``axi_awready`` and ``axi_arready`` are low and no AW or AR
handshake completes. W beats of accepted writes, B and R go on. The run takes effect
once the block is idle: queue and write-address FIFO empty, no buffer line allocated,
and no B, R or back-end write data waiting. On an idle block the run takes effect
within 16 ``clk`` cycles of the start write's data phase. ``pending`` then falls
and ``busy`` rises.

A run performs March C- on all 19 buffer macros in parallel (10 operations per
address, backgrounds all zeros and all ones), then drives a fixed pattern of requests
through both scheduler copies while the back-end link is held, compares them, and
tests the comparator itself.
``bist_done`` and BIST_STATUS.done rise at the end, at most 3,000 ``clk`` cycles after
the run took effect (a run takes exactly 1,833 cycles up to revision B and 2,091 on
ECO 2, ``dfe_900b_eco2``, which BIST_CYCLES reports), and stay high until the next
accepted start or a core reset.
``bist_fail`` and BIST_STATUS.fail are the OR of the 20 result bits while
``bist_done`` is high, and 0 otherwise. AW and AR are accepted again after
``bist_done`` rises. Buffer contents are not preserved, which is harmless because no
line is allocated then.

.. list-table::
   :header-rows: 1

   * - BIST_RESULT bit
     - Macro
   * - 0 to 7
     - Write buffer data 0 to 7
   * - 8
     - Write buffer strobes
   * - 9
     - Write buffer check bytes
   * - 10 to 17
     - Read buffer data 0 to 7
   * - 18
     - Read buffer check bytes
   * - 19
     - Scheduler pattern and comparator self-test

A lockstep alarm is classified as follows. Software reads the logs, resets the core
(``rst_n``) together with its NoC port and back-end link, and then starts BIST. A
soft fault leaves no trace and the run passes. A hard fault in a scheduler copy
repeats in the pattern, and a hard fault in the comparator fails its self-test. Either
sets bit 19. On ECO 2 bit 19 is also set when the comparator's self-test did not run
to its end. An alarm that rises while the run is under way, from the start taking
effect to ``bist_done``, also marks a hard fault. After such a run the copies can still
differ, so ``fault_lockstep`` may rise again once the run ends. The start is refused while ``fault_lockstep`` is high,
because the copies cannot realign without a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low, ``hresetn`` high
     - Every core register returns to its reset value: configuration, logs, counters, flags, injection, BIST result, queue and buffers. Transactions in flight are discarded, and the NoC and back end must not hold transfers open across the reset. Every AHB transfer that starts while the core is in reset gets ERROR. A transfer whose address phase ends within two ``clk`` cycles and three ``hclk`` cycles after ``rst_n`` rises can still get ERROR. A transfer waiting when ``rst_n`` falls is described below.
   * - ``hresetn`` low, ``rst_n`` high
     - The core keeps running with its configuration, logs and traffic. An AHB transfer in flight is dropped and changes no register partly: a write has taken effect completely or not at all. The AHB slave answers a transfer in the first ``hclk`` cycle after ``hresetn`` rises.
   * - Both low
     - Everything returns to reset values.

After ``rst_n`` rises, ``axi_awready`` and ``axi_arready`` rise within 10 cycles, and
the first accesses complete normally.

A write cut by ``hresetn`` has no effect if ``hresetn`` falls before the first ``clk``
rising edge after the end of the first ``hclk`` cycle of its data phase. The transfer
is passed to the core at the end of that cycle at the earliest, and the core samples
it and ``hresetn`` at the same ``clk`` edges, so the reset is seen no later than the
transfer and stops it. A write cut later can take effect or not.

A transfer waiting when ``rst_n`` falls gets ERROR unless the core makes its
register access before the reset reaches the register file. The reset gets there
through a two-flop synchronizer, so an access can still be made at either of the two
``clk`` edges after ``rst_n`` falls. If it is, and its acknowledge crosses to ``hclk``
ahead of the reset, the transfer ends OKAY within two ``clk`` cycles and five
``hclk`` cycles (15 ns) of ``rst_n`` falling. A read that ends OKAY returns the value from
before the reset. A write that ends OKAY is undone by the reset. Whatever the
response, every register holds its reset value once the core is out of reset, and
software must write the configuration again.

Performance
-----------

Throughput is one line every two ``clk`` cycles, reads and writes combined, counted
in DRAM line transfers (a read-modify-write is two), while the back end takes every
command and beat at once and returns each read line within 40 cycles of its command.
That is the sub-channel's 25.6 GB/s at 800 MHz, and 28.8
GB/s in the 900 MHz grade (``dfe_900``), whose ports and cycle behaviour are the same.
``dfe_900b_eco2`` keeps it in any mix. The released levels (``dfe``, ``dfe_eco1``,
``dfe_900`` and ``dfe_900b``) keep it for reads alone and for the testbench's mixed
workload (half reads, 3% partial writes), and miss it for write-heavy traffic. Their
figures per mix are in the integration notes (section Throughput by level). The queue holds ``QUEUE_DEPTH`` requests, which sets the reorder window, not the
peak rate.

The latency from AW or AR to the back-end command is not specified. A write's latency
varies by one cycle with the write buffer's slot phase.

Revision B before ECO 2: routed campaign and reset path
=======================================================

Two measurements on revision B's routed database (release 1.3, run 22) come before the
plan of ECO 2 and before any change of its RTL: the comparator campaign on the routed
netlist, which is the ECO's starting point, and the reason for the longer core reset
path. Both ran on the database that ``make revb`` rebuilds at 407a12e, byte for byte
run 20's (DEF SHA-256 14a2640e).

Comparator campaign on the routed netlist
-----------------------------------------

``scripts/comparator_routed.py`` takes the comparator campaign to the routed netlist.
It rebuilds module ``dfe_lockstep`` from the routed cells: every one of the 8,411 cells of
the kept-module netlist maps one to one onto the flat synthesized netlist, anchored on the
flop names and the port nets, and the routed cone of every flop and output is traced back
to the nets that carry an input port, judged by each net's source through buffers and
inverters and never by its name, since the router swapped the polarity of 189 inverters
and kept their net names. Where the router merged logic across the module's boundary
(the ``compare_test`` decode and the ``wr_ins_valid`` logic), 13 routed cells are left out
and nets proved equal over every value of their sources stand in. The fault-free rebuilt
module equals the RTL at every edge of the campaign's nine runs (44,543 edges). Scan is
held in operation: scan enable and scan input of every flop are tied to 0, each scan
enable was checked to follow the port through buffers, and the scan input is read only in
shift, so neither pin is a site.

The fault list is the same query as on the synthesized netlist, on every cell output and
every input pin of the comparator's 5,686 routed cells: 5,043 as synthesized, 121 resized,
510 added by the flow (repair, remap, slew and hold buffers) and 12 that synthesis placed
outside the lockstep and the flow rewired into it. Two faults on one cell are one class
when they leave the cell with the same function of its inputs (the output stuck at v and
every input stuck at the value that forces v), and a cell output is one class with the
single input pin that reads its net when nothing else reads it.

.. list-table::
   :header-rows: 1

   * - Revision B
     - Faults
     - Latent
     - Bench fails, no alarm
   * - Synthesized netlist, cell outputs
     - 10,382
     - 112
     - 0
   * - Routed netlist, cell outputs
     - 11,232
     - 124
     - 1
   * - Routed netlist, outputs and input pins, uncollapsed
     - 38,722
     - 2,757
     - 2
   * - Routed netlist, collapsed
     - 22,719
     - 2,666
     - 1

The 137 classes that the campaign left unmodelled were decided in closed loop, with a
buffer on every faulted pin of the rebuilt module so that each pin is forced alone:
105 raise the alarm in traffic, 23 fail the self-test, 8 are latent and one makes the
bench fail with the alarm low (``rebuffer10037/Y`` stuck at 0 issues a write command with
none pending). Ten faults of each class that the campaign decided ran again and agreed.

.. list-table::
   :header-rows: 1

   * - Part (collapsed)
     - Classes
     - Alarm in traffic
     - Self-test
     - Safe
     - Latent
   * - Static compare
     - 12,365
     - 8,965
     - 2,596
     - 0
     - 804
   * - Dynamic compare
     - 938
     - 714
     - 207
     - 0
     - 17
   * - Mask
     - 7,395
     - 2,814
     - 2,250
     - 738
     - 1,593
   * - OR trees
     - 855
     - 58
     - 698
     - 0
     - 99
   * - Parity
     - 679
     - 591
     - 32
     - 0
     - 56
   * - Fail terms
     - 379
     - 0
     - 59
     - 314
     - 5
   * - Alarm
     - 108
     - 4
     - 12
     - 0
     - 92
   * - All
     - 22,719
     - 13,146
     - 5,854
     - 1,052
     - 2,666

The fail terms' row leaves out the one class that fails the bench with the alarm low.
The input pins hold most of the latent classes. 715 are compare input pins stuck at 0 on
``check_static_state`` bits that are 0 in every run, which no run activates. 1,254 are
input pins of line-decode terms stuck at "line matches", the kind of the 72 terms already
known on the synthesized netlist. 86 pins of the alarm's reduction and 98 of the OR trees
are stuck at 1. Of the 572 classes on cells that only the routed netlist has, 61 are
latent.

The rebuilt module reads 174 nets that logic outside it also reads, 124 of which carry an
output. A difference on one of those makes a fault unmodelled, and the closed loop, whose
bench takes the rebuilt module alone, cannot see the fault's effect outside it. Eight of
its nine undecided faults went unmodelled through such a net, among them ``_083556_``,
which feeds ``fault_q`` and also the alarm's copy to the register file, so those nine
verdicts rest on the module's own ports. Where two input ports share one source (11
cases), the tie takes the first by name.

The campaign is seen to fail once on a planted fault: ``load_slew14018``, a buffer that
only the routed netlist has, doubled behind an OR2, gives exit 1 with its stuck-at 0
latent, and the buffer as routed gives exit 0 for its own sites
(``make revb-comparator-routed-case``). Runs: the routed campaign 14 minutes, its closed
loop 7 minutes, the case 2.5 minutes, each with six jobs beside other work. The
synthesized campaign ran again after the change to its simulator and gave the same class
for every fault (112 of 10,382 latent).

Core reset to its synchronizer
------------------------------

The views' check gives ``rst_n`` to the first flop of the core reset synchronizer as
112.1 ps on the grade and 166.7 ps on revision B at SS (limit 200 ps).
``make reset-path`` times the same path in a plain timing session with the functional
constraints, which count the port from the clock edge with the constraints' input
transition, so both figures come out 13.5 to 14 ps higher. The difference of 55 ps is the
same::

   grade                                             revision B
   rst_n (in)                              6.8       rst_n (in)                              6.9
   rst_n_synchronizer0 BUFx4     37.2     44.1       rst_n_synchronizer0 BUFx4     37.5     44.4
   rst_n_synchronizer1 INVx1     14.9     59.1       rst_n_synchronizer1 INVx1     14.8     59.1
   rst_n_synchronizer2 INVx2_L   43.7    102.8       rst_n_synchronizer2 INVx2     14.9     74.0
                                                     rst_n_synchronizer3 INVx3     10.5     84.6
                                                     rst_n_synchronizer4 INVx2     62.6    147.2
   wire, 17.6 fF, slew 131 ps    22.8    125.6       wire, 21.3 fF, slew 194 ps    33.5    180.7

The placement script feeds the synchronizer's first flop through a branch of its own,
a copy of the port buffer and of the inverters that lie between them when the design is
placed, and holds that branch from repair. On the grade the placed design had two
inverters there, on revision B four (``rst_n: u_reset_sync.meta fed through 3 cells of
its own`` against ``5 cells``). The flop is placed next to the second synchronizer stage
that it drives, and that stage follows its load, the reset tree. On the grade both sit at
x 76 um, y 52 um, level with the pin at y 53 um. On revision B they sit at x 77 um,
y 26 um, 27 um lower, so the branch's last wire is 104 um long (Manhattan) in place of
78 um. The two added inverters cost 25 ps, the last inverter's larger load 19 ps and the
longer wire 11 ps.

ECO 2 keeps revision B's placement and does not touch the reset branch, so its figure is
revision B's. The views' check holds it to 200 ps.

Not run
-------

The reset path was not timed at FF or TT, which the limit does not ask for.

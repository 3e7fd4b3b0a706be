Functional ECO on release 1.0
=============================

A functional ECO changes the routed database of release 1.0 (``build/pd/6_final.odb``) to
match a change of the RTL, without running any stage of the released flow again. The RTL and
the scripts of the release stay as they are, so that make rebuilds the released database, and
the change lives in this folder as a patch that make applies to copies of the released files.
The copies are synthesized with the unchanged synthesis script, and ``flow/eco1.tcl`` brings
the fan-in cones of the changed registers into the routed database.

Files
-----

============================== ==============================================================
File                           Content
============================== ==============================================================
``eco/dfe_eco1.patch``         The change of the RTL and tests, for ``patch -p1`` from the
                               project's root
``eco/dfe_eco1.registers``     The registers whose next state the change alters, one a line,
                               as the RTL names them (``u_lockstep.group_q[0]``)
``eco/design.json``            The design description of the ECO: the patched copies under
                               ``build/eco1/src``, every other file where it lies
``eco/dfe_eco1.removed.toml``  The released cells that the ECO removes, the exceptions of the
                               frozen check, copied from the ECO's build by ``make eco-removed``
``eco/faults/``                The deliberate bugs of ``tests/faults`` on files that the patch
                               touches, carried over to the patched copies by ``make eco-faults``
``signoff/dfe_eco1.toml``      The sign-off configuration of the ECO
============================== ==============================================================

Targets
-------

Every product goes under ``build/eco1``. Each stage has a stamp of its inputs' content, as the
stages of the release have, so a second call with nothing changed does nothing.

====================== =====================================================================
Target                 Result
====================== =====================================================================
``eco-source``         ``build/eco1/src``: copies of the released files that the patch touches,
                       patched. It fails if the patch does not apply without fuzz, or if
                       ``eco/design.json`` does not name exactly the patched copies.
``eco-synth``          ``build/eco1/synth/dfe.v`` and its stages, by ``tools/synth.tcl``
``eco-cones``          ``build/eco1/cones.tcl``, the cells that rebuild the listed registers'
                       cones, and ``build/eco1/cones.txt``, the comparison of every cone
``eco``                ``build/eco1/pd/6_final.{odb,def,v,spef,gds}`` and the reports of the
                       ECO in ``build/eco1/pd/reports``
``eco-equivalence``    The ECO's routed netlist proved equal to ``build/eco1/synth/dfe.v``
``eco-faults``         ``eco/faults/*.patch``
``eco-removed``        ``eco/dfe_eco1.removed.toml``
====================== =====================================================================

The rules of the release for views, pictures and the project's own checks serve the ECO when
make is pointed at its folder, as ``ECO_VARS`` in the Makefile does::

    make views check own-checks DESIGN=eco/design.json SYNTH=build/eco1/synth PD=build/eco1/pd \
      VIEWS=build/eco1/views STAMPS=build/eco1/stamps EQ=build/eco1/equivalence

With ``PD`` at ``build/eco1/pd`` the final database is the ECO's, and the checks read it in place
of the placed database that the release's checks read.

Changed registers
-----------------

Synthesis draws the cells of the whole design anew on any change of the RTL, so most cones of
the new netlist differ in structure from the released ones while computing the same function.
``scripts/eco_cones.py`` compares the fan-in cone of every register, macro input and output port
of the two netlists, through combinational cells up to registers, ports, macro pins and ties,
with gate and net names, sizes and threshold voltages abstracted away. Cones that differ in
structure are then simulated with 18,432 random patterns at several densities of ones, with
the same values at equally named leaves.

The list in ``eco/dfe_eco1.registers`` must hold every register that is new, removed or
simulates otherwise, and no register whose cone is unchanged in structure. Registers that
differ in structure alone stay as released, and the equivalence proof of the ECO's netlist
holds them. Cones of macro inputs and output ports are not rebuilt, so a change that reaches
one stops at ``eco-cones``.

The ECO stage
-------------

``flow/eco1.tcl`` runs in the router on the release's routed database. It removes the fill,
builds the listed registers' cones from the new netlist under names that begin with ``eco1``,
and joins their leaves to the released nets that carry the same signal: a register's output
at the register, an input port's net behind its port buffer, a macro's pin. A released net
whose structure in the routed netlist equals a cone's inner net is used in its place, and so
is one that gives the same values in the random patterns and reads the same leaves, since
synthesis seldom keeps the structure where a cone reaches unchanged logic. The signatures
and values come from the routed netlist, because the release's repairs rebuffered nets with
inverters, so a net of the synthesized netlist may hold the complement in the layout.

Changed registers keep their released flop, with its name and place, and take the new cone
on their D pin. The gates that no longer drive anything are swept. New cells are put at the
mean place of their connections, spread by the placer around the held cells with two sites
of padding on each side, and legalized with every released cell LOCKED. The new logic is
repaired for slew, capacitance, setup and hold with the released cells and the nets that
the ECO left alone marked dont_touch. Setup is repaired to a margin of 30 ps, because a
released driver that gains new loads cannot be resized, so the new branch must be buffered
instead where the path would fail. The wires of every net whose pins changed are destroyed,
the incremental global route and the fill follow, and the detailed route wires the touched
nets, called again while markers remain and fall. Parasitics and timing are reported as in
the final stage of the release.

``build/eco1/pd/reports/eco.rpt`` gives the cells added, removed, resized and moved, the nets
rerouted, the router's markers and the worst setup and hold slack per corner, before and after.
``eco_place.rpt`` lists the new cells that the legalizer put more than 10 um from their
connections.

New and removed registers
-------------------------

A new register is the scan twin of its synthesized flop. It takes the clock leaf net and the
scan enable of the nearest released register whose clock tree starts at the same port or
clock gate, and it goes into that register's chain just ahead of it, so that no chain ends on
it. A register of a scheduler copy joins that copy's region. A removed register's chain is
joined across it. The ECO walks every chain before and after, holds the lengths to those of
the release's stitch report, and writes ``reports/scan_chains.rpt``, which the scan shift
check reads. A chain may hold at most 400 flops.

Sign-off
--------

``signoff/dfe_eco1.toml`` includes the locked limits unchanged and has the modes, macros,
inserted scan, crossings, allowances and rebuilt views of ``signoff/dfe.toml``. Its frozen check
starts from the release's routed DEF and keeps the ports, pins, pin order, outline and
placement, with the removed cells as exceptions. The views must be rebuilt equal to the
committed ones from the ECO's layout.

``make signoff`` builds release 1.0, signs it off, and then takes the ECO to GDS on its
database, proves the ECO's routed netlist equal to the synthesis of the patched copies
(``make eco-equivalence``), writes the ECO's views, holds its routed layout to the
floorplan and scan targets (``make check`` with the ECO's variables), runs the other
own checks and ``signoff run signoff/dfe_eco1.toml``. Release 1.1 is run 15 of that
target (run record 013).

The sign-off's deck runs on a draw of 91 of the die's 451 windows. After ``make eco``,
``make drc-seed SEED=N`` runs the deck on the ECO's layout with a further draw, into
``build/drc_seedN``, and ``make drc-windows`` names the windows covered by the default
draw and the seeds run so far. It maps each window's GDS to the die's 41 x 11 grid by
the via centres it holds, and reports the median route points of the windows drawn and
of those left.

ECO 2 on revision B
-------------------

ECO 2 changes the lockstep's self-test and the write path of revision B. The write path's
change alters the fan-in cones of over 3,600 registers, so the level is not made on the
revision's routed database: its patched copies go through the whole flow with revision B's
floorplan settings, and its products go under ``build/dfe_900b_eco2``.

====================================== =========================================================
File                                   Content
====================================== =========================================================
``eco/dfe_900b_eco2.patch``            The change of the RTL and tests, applied after revision
                                       B's
``eco/dfe_900b_eco2.json``             Revision B's design description with the patched copies
                                       under ``build/dfe_900b_eco2/src`` and the bench's own runs
``eco/faults/dfe_900b_eco2/``          Revision B's deliberate bugs on files that the patch
                                       touches, on the patched copies, and the ECO's own
``signoff/dfe_900b_eco2.toml``         The sign-off configuration of the level
====================================== =========================================================

The patch applies to copies taken from revision B's patched copies where those exist, then
from ECO 1's, then from the released files, and ``scripts/check_eco_design.py`` holds
``eco/dfe_900b_eco2.json`` to ``revb/design.json``, except for the bench's runs. The targets
are revision B's with the prefix ``eco2`` (``eco2-source``, ``eco2-synth``, ``eco2-place``,
``eco2-route``, ``eco2``, ``eco2-equivalence``, ``eco2-views``, ``eco2-faults`` and
``eco2-signoff``), with ``ci-eco2`` for the lock, design and bench checks and the flow through
placement. ``ECO2_VARS`` in the Makefile points the release's rules at the level's folder with
the grade's constraints (``constraints/dfe_900_*.sdc``) and revision B's level settings, so that
the layout and ``make check`` keep the revision's 0.312 um M5 straps. The lockstep self-test
bench is the patch's own ``tests/lockstep_selftest_tb.sv``.

The ECO stage on revision B's routed database that built this level before the write path's
change (``make eco2`` with ``eco/dfe_900b_eco2.registers``, ``ECO_PREFIX=eco2`` and
``ECO_ROUTE_REPAIR=1`` of ``flow/eco1.tcl``) runs at commit f34e91d. Its options stay in
``flow/eco1.tcl`` and ``scripts/eco_cones.py``, and no target of the build uses them.

``make eco2-faults`` carries every deliberate bug of ``signoff/dfe_900b.toml`` that falls on a
file the patch touches over to the patched copies, as ``scripts/eco_faults.sh`` does for ECO 1.
A bug on lines that the ECO changes does not carry over. It is written again in
``eco/faults/dfe_900b_eco2``, and the target fails unless that copy applies. Two of them must also switch
off the part of the quiet phase that would otherwise catch the bug itself:
``eco1_self_test.patch`` drops the quiet phase's flag and window checks, and
``eco1_delay_parity.patch`` leaves the parity flags only in its check that each flag can rise.

The sign-off configuration has revision B's modes, limits, macro, inserted scan, crossings and
allowances, and ECO 1's goals on the alarm and BIST lengths. Its frozen check starts from the
revision's routed DEF and keeps the ports, pins, pin order and outline. ``make signoff`` ends
with ``make eco2-signoff``. After ``make eco2``, ``make eco2-drc-seed SEED=N`` runs the deck on
a further draw of the level's windows into ``build/drc_eco2_seedN``, and ``make
eco2-drc-windows`` names the windows covered so far.

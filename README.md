# Bandung-DFE

Bandung-DFE is the lockstep DRAM front end of one DDR5-6400 ECC sub-channel of an
automotive SoC's memory controller. It takes 64-byte line reads and writes from the NoC
on a 256-bit AXI4 slave port, stores write data SEC-DED encoded in a 128-line write
buffer, schedules one command per cycle to the DRAM back end through a duplicated
command queue whose checker copy runs two cycles behind, and returns read data through
a 128-line read buffer, corrected on its way out. An AHB-Lite slave on the 400 MHz
fabric clock holds configuration, error logs, error injection and the memory BIST
control. The block is built flat in ASAP7 at 800 MHz with nineteen 128x64 SRAM macros,
in a 407 x 102 um strip.

![Routed layout](doc/img/dfe_route.png)

**Release 1.0, commit f3ee5c3, run 12.** `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of f3ee5c3, the commit that holds the record it compares with, rebuilt the
layout to GDS and the hand-off views, passed the project's own checks and the views'
checks, and ended in SIGNOFF PASS with 31 checks passed and nothing open (89.7 minutes,
[runs/011_release_rerun.rst](runs/011_release_rerun.rst)). frozen, antenna and levels
had nothing to judge. Run 11, which earlier stood for this release on commit 36fdc37,
read a record that was renewed while it ran, so 36fdc37 does not pass as committed.

## Targets and results

Figures are from run 12 (`make signoff SIGNOFF_FLAGS=--release` on the clean clone of
commit f3ee5c3, in the modes `func`, `mbist` and `shift`) and from the project's own
checks in the same make run, unless the source says otherwise. The SRAM macro has a
typical-only timing view, so every path that touches it is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup slack +114.2 ps (`func` and `mbist`), no failing endpoint | sign-off `slack` |
| Fabric clock `hclk` | 2.5 ns, 75 ps setup uncertainty | met in every mode and corner | sign-off `slack` |
| Hold | SS and FF, 8 ps uncertainty | worst hold slack +10.7 ps at FF, +28.2 ps at SS | sign-off `slack` |
| Scan shift | 10 ns, 4 ns port budget | worst setup slack +694.9 ps | sign-off `slack` |
| Port budgets | AXI 500 ps, back end 440 ps, AHB-Lite 1,100 ps, fault and BIST outputs 680 ps, scan 4 ns | every port path met, port skew at most 11.3 ps on `clk` (62.5 ps allowed) in `func` and `mbist` | sign-off `slack`, `clocks` |
| Clock tree | no limit beyond sign-off's | skew 36 ps, insertion 293 ps at SS, slew 41.1 ps at TT | sign-off `clocks` |
| SLVT share | at most 32% of cells | 2.5% (2,189 of 88,539 placed cells) | `scripts/check_floorplan.tcl` |
| Scan chains | at most 400 flops | 48 chains, 17,530 flops, longest 372; every chain shifts in the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Static IR drop | at most 3% per rail, 3 mW per active macro | 1.01% on VDD and 1.01% on VSS at TT, fed at every M9 pin shape; the flow's own estimate at SS with the same feed is 2.28% and 2.50% | sign-off `ir`, flow final stage |
| Lockstep separation | at least 15 um | 18.04 um between the copies' cells | `scripts/check_floorplan.tcl` |
| Lockstep alarm | at most 6 cycles | 2 cycles in the bench; at most 4 edges after any upset in the fault campaign | bench `lockstep`, sign-off `goals`, `make fault-campaign` |
| Lockstep coverage | a divergence raises the alarm; BIST tells hard from soft | 4,854 upsets: 0 missed; 7,290 of 7,298 divergent stuck faults reported hard | `make fault-campaign` (commit 81654a0) |
| Throughput | at most 2.0 cycles per line | 1.481 | bench `workload`, sign-off `goals` |
| MBIST | all 19 macros within 3,000 cycles | 1,847 cycles from the start write in the bench, 1,833 in BIST_CYCLES | bench `mbist`, sign-off `goals` |
| Outline | 4:1 at 52% utilization, frozen | die 407.16 x 101.79 um (41,445 um2, 4.00:1), core 52.6% utilized | `scripts/check_floorplan.tcl`, sign-off `goals` |
| Size | about 50,000 cells planned, corrected to 82,590 in the specification (section Size); the locked count is 100,000, which the size check allows 1.5 times | 82,590 after synthesis at `QUEUE_DEPTH` 16, 95,091 placed | sign-off `size`, `placement`, `make size-breakdown` |
| Coverage | at least 90% of lines and branches | 99.5% of lines, 99.2% of branches | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 93% (28 of 30), control 95% (19 of 20); seeds 1 and 2 also pass both bars | sign-off `mutants` |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules on the 91 windows of the default draw (255 of 451 with seeds 1 to 4, run record 008); 66,571 markers in rules that stock blocks break too | sign-off `drc` |
| LVS, equivalence | pass | pass; the rtl check proves 15,753 of 17,530 registers and leaves the rest to its random runs, with no difference | sign-off `lvs`, `equiv`, `rtl` |
| Crossings | every crossing has a listed scheme | 58 crossings in the listed schemes, none unlisted | sign-off `crossings` |
| Functional SRAM paths | no timing exception | none on the 19 macros | `scripts/check_sram_timing.tcl` |
| Reset | no control output unknown after reset | none, in four-state simulation | `scripts/reset_x.sh` |
| Safety mechanisms | every disabled mechanism fails a test | 8 of 8 deliberate bugs caught (dynamic and static comparison, read correction, merge poisoning, merge correction, MBIST compare, comparator self-test, pattern end counts) | sign-off `faults`, `make lockstep-selftest` |
| Hand-off views | stand alone, match the block | plain SDC per mode read cleanly (1,462, 1,462 and 1,556 ports); SS and FF models within 2 ps or 1% of the flat block; pin orders and LEF equal to the committed ones | `make view-checks`, sign-off `rebuilt` |
| Power | no limit | 135.9 mW at TT on the bench workload, 101.3 mW of it in the macros | sign-off `power` |

The plan estimated about 50,000 cells. Its estimate left out the inverter on nearly
every flop output (15,637 cells, because the kit's scan flop has an inverted output
only) and came before the whole-state lockstep comparison. The specification's size
section gives the corrected estimate by kind and unit, 82,590 cells at the smallest
`QUEUE_DEPTH` (16), within the 1.5 times ceiling that the size check applies to the
locked count.

## What is closed and what is open

Closed, with the figures above:

* Every target of the requirements that sign-off or the project's own checks measure,
  in the modes `func`, `mbist` and `shift`, at SS, TT and FF.
* The review of the frozen design (F1 to F6) and of the change plan (P1 to P11), in
  [doc/design_review.rst](doc/design_review.rst). The RTL freeze was reopened for those
  findings alone and the outline stayed frozen (specification, section RTL freeze).
* The fault-injection campaign (`make fault-campaign`, commit 81654a0): 4,854 sites
  of both scheduler copies, the checker's delay line and the comparator, each flipped
  for one cycle at a busy cycle of the workload. 4,303 were detected, 550 masked and
  none missed, with the alarm at most 4 edges after the upset (48 missed on the frozen
  design). Of 7,298 stuck faults that make the copies diverge in traffic, 7,290 are
  reported hard by the BIST after a core reset. A sample of 43 sites runs in CI
  (`make fault-sample`). [runs/008_lockstep_closure.rst](runs/008_lockstep_closure.rst)
* The outline in the locked limits: a goal on `die_area_um2` holds 407.16 x 101.79 um.
* The buffers' occupancy: at most 33 write-buffer and 50 read-buffer lines, derived in
  the specification, asserted in every bench run and reached by the `occupancy` run.
* The grid: M5 straps at 2.7 um, so that the flow's own estimate at SS (2.28% and
  2.50%) and sign-off's at TT (1.01% on each rail) both meet 3% with the block fed at
  its M9 straps. The specification and the integration notes give the feed and the share left to the
  SoC.
* The hand-off: plain SDC for each mode with a check in a plain timing session
  (`make handoff-sdc-check`), the timing models compared with the flat block
  (`make views-check`, within 2 ps or 1%), the pin orders and the LEF abstract held to
  the layout by `[[rebuilt]]`, the integration notes, and eight deliberate bugs that
  disable a safety mechanism each, caught under `[[fault]]`.
* The Murphi models of the message and pipeline protocols (`make model`, last run on
  the frozen design). The changes of this release leave those protocols alone, so they
  were not run again.

Open, or measured only in part:

* Eight stuck faults in the checker's input delay line are not reported by the BIST:
  six hold a checker bank-ready bit at 1 for banks that the pattern never holds busy at
  a moment that matters, and two hold the checker's delayed reset, which leaves the
  checker unknown in the four-state simulator. 310 comparator stuck faults that
  traffic never contradicts were not run through the BIST. One upset of the insert
  select ahead of the copy split (`prefer_read_q`) reorders one write and read, which
  the lockstep cannot see and which is legal.
* DRC: the deck ran on the 91 windows of the default draw in the release run, and on
  four more draws (seeds 1 to 4) of the same layout. Their union is 255 of the die's 451
  windows, with no marker in a judged rule; the other 196 windows were not run
  ([runs/008_lockstep_closure.rst](runs/008_lockstep_closure.rst)).
* The SRAM macro has a typical-only timing view with a 10% derate, so every path that
  touches it is an estimate. Its model follows the kit's models of the `fakeram7`
  family, written from its ports.
* Mutants: every draw on the final RTL passes both bars (default draw 28 of 30 and 19 of 20,
  seed 1 29 of 30 and 17 of 20, seed 2 27 of 30 and 19 of 20). Two former survivors are
  caught by checks added after the release, and the eleven left change no port, register
  or alarm, as run record 010 derives for each
  ([runs/010_mutant_survivors.rst](runs/010_mutant_survivors.rst)).
* F6 is answered in the interface document, not the RTL: an AHB transfer waiting when
  `rst_n` falls can end OKAY within two `clk` and five `hclk` cycles, and its write is
  undone by the reset.
* In shift mode a plain timing session leaves 838 internal endpoints behind the BIST
  clock gate untimed, because it passes no edge through an ASAP7 clock gate with its
  test enable held; sign-off times them.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: structure, pipeline, lockstep, BIST, floorplan, grid, clocking, budgets, sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ordering outcomes, credits, resets, BIST, error injection |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration, safety and the hand-off views |
| [runs/](runs/README.rst) | Run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |
| [eco/README.rst](eco/README.rst) | Functional ECO on the routed database of release 1.0: patch, targets, changed registers, the ECO stage, sign-off |

## Build

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes
the design through synthesis and placement with the gate on the placed database
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies), proves the placed netlist equal to the RTL, runs the early sign-off on the
placed DEF, holds the placed design to the floorplan and scan targets, runs the
project's own checks with their bad cases and a sample of the fault campaign. It ends
with a line of passed and failed steps. On a clean clone of commit 381de22, with an empty home folder, it passed 8 of 8
steps in 19.3 minutes; the later commits change documents and the record only.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views,
runs the project's own checks on the routed netlist and runs the whole sign-off
(`SIGNOFF_FLAGS=--release` for the release bars). `make views` builds the hand-off
views alone (GDS, LEF, Liberty per corner, netlist, SPEF, plain SDC per mode, north
and south pin orders, under `build/views`), and `make committed-views` copies the pin
orders and the abstract into `views/`. `make eco` changes the routed database of release 1.0 by the patch in `eco/`, and
`signoff/dfe_eco1.toml` signs the result off ([eco/README.rst](eco/README.rst)).
`make fault-campaign` runs the whole campaign
(about 30 minutes on six jobs), `make model` the Murphi models and `make bench` the
testbench in the simulator, all outside CI.

The project needs the machine's EDA tools (see [tools/README.rst](tools/README.rst)),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator,
Rumur (installed by `model/run.sh`) and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off. `build/` may be a link to a cache
folder, and every result is rebuilt from the committed files.

# Bandung-DFE

Bandung-DFE is the lockstep DRAM front end of one DDR5-6400 ECC sub-channel of an
automotive SoC's memory controller. It takes 64-byte line reads and writes from the NoC
on a 256-bit AXI4 slave port, stores write data SEC-DED encoded in a 128-line write
buffer, schedules one command per cycle to the DRAM back end through a duplicated
command queue whose checker copy runs two cycles behind, and returns read data through
a 128-line read buffer, corrected on its way out. An AHB-Lite slave on the 400 MHz
fabric clock holds configuration, error logs, error injection and the memory BIST
control. The block is built flat in ASAP7 at 800 MHz with nineteen 128x64 SRAM macros,
in a 407 x 102 um strip, and as the speed grade `dfe_900` at 900 MHz and its revision B
`dfe_900b` in the same strip.

![Routed layout of revision B of the 900 MHz part](doc/img/dfe_900b_route.png)

**ECO 2, `dfe_900b_eco2`, record run 26 at commit a691dd8; release 1.4 not cut yet.**
ECO 2 is revision B with two mends (specification, section ECO 2 on revision B). Its
comparator's self-test gains a quiet phase in the BIST pattern's drain, which raises each
of the 68 comparator flags alone, steps both window line registers through every line with
and without inserts and flips grant valid and grant write in both polarities, and a run
flag fails the BIST when the self-test does not reach its end. Its write path carries one
line every two cycles in any mix: the back-end link's write-data FIFO holds seven beats
instead of five, and the merge takes the next old line while a merge runs. The released
levels miss that requirement for write-heavy traffic (full-line writes alone take 3.000
cycles a line, partial-line writes alone 6.000 cycles a transfer, three writes to one read
2.250), and ECO 2 reaches 2.000, 2.000 and 1.500 (table below). The write path's mend
changes the cones of over 3,600 registers, so ECO 2 is laid out again from its synthesis
on revision B's floorplan rather than changed on revision B's routed database. Its
register map, ports, outline, pins, pin orders and LEF abstract are revision B's, and its
placement and routing are its own. Its record run (run 26, `signoff run
signoff/dfe_900b_eco2.toml --record` at a691dd8) gave SIGNOFF PASS for `dfe_900b_eco2`
(31 checks passed) with +51.8 ps of setup at SS and +10.9 ps of hold at FF. BIST_CYCLES
grows from 1,833 to 2,091 (limit 3,000). The ECO stage on revision B's routed database
that carried the self-test alone (run 24) runs at commit f34e91d and is no longer part of
the build ([eco/README.rst](eco/README.rst)). On that stage's synthesized netlist the
comparator campaign, with its unmodelled faults in closed loop, left 28 of 11,438 faults
latent against revision B's 112 of 10,382 ([runs/020_eco2.rst](runs/020_eco2.rst)); it has
not run on the new synthesis or on ECO 2's routed netlist. `make signoff` builds and signs
off all five levels; its release run on a clean clone, which would be release 1.4, has not
run.

**Release 1.3, commit 407a12e, run 22.** Release 1.3 adds revision B of the 900 MHz
part, `dfe_900b`, with two changes that an ECO on a routed database cannot carry
(specification, section Revision `dfe_900b`). The lockstep's self-test flips every
static position and the last two dynamic ones at the main operand ahead of the compare
and the write-window mask, so a compare gate stuck at equal or a mask stuck closed fails
the BIST, and the M5 straps are 0.312 um wide, so the block's drop at SS stays within
2.25% with the SoC's grid landing at 21.6 um. Its first layout closed on the flow's own
repair, and its record run (run 20, record at commit 34620eb) gave SIGNOFF PASS for
`dfe_900b` with +78.6 ps of setup at SS ([runs/016_revision_b.rst](runs/016_revision_b.rst)).
Its outline, pins, pin orders and LEF abstract are release 1.0's, byte for byte.
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of 407a12e, which holds the
revision's record, rebuilt all four levels to GDS and their views, with each routed DEF
byte for byte that of runs 12, 13, 18 and 20, passed the project's own checks on all
four, and ended in SIGNOFF PASS for `dfe` (31 checks passed), `dfe_eco1` (32),
`dfe_900` (32) and `dfe_900b` (32) in 175 minutes
([runs/017_release13.rst](runs/017_release13.rst)). The comparator's netlist campaign,
with its unmodelled faults decided in closed loop, leaves 112 of 10,382 faults latent
on the revision, none on a compare gate, against 5,038 of 16,238 on the grade
([runs/018_comparator_closed_loop.rst](runs/018_comparator_closed_loop.rst)); the
revision's goal of none latent is not met (see What is closed and what is open).

**Release 1.2, commit 180728e, run 19.** Release 1.2 adds `dfe_900`, a 900 MHz speed
grade for a DDR5-7200 sub-channel (28.8 GB/s at one line every two cycles of a 1.111 ns
`clk`). It has release 1.1's function, ports, outline, pins, pin orders and LEF
abstract, so the SoC can take either part in the same place, and its own netlist,
layout and timing models (specification, section Speed grade `dfe_900`). It closed on
synthesis at the new period and the flow's own repair, with no RTL change, and its
record run (run 18, commit 2787125) gave SIGNOFF PASS for `dfe_900` (31 checks passed).
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of 180728e, the commit that holds
the grade's record, rebuilt release 1.0, ECO 1 and the grade to GDS and their views, with
each routed DEF byte for byte that of runs 12, 13 and 18, passed the project's own
checks on all three, and ended in SIGNOFF PASS for `dfe` (31 checks passed), `dfe_eco1`
(32) and `dfe_900` (32; antenna and levels not applicable) in 129 minutes
([runs/015_release12.rst](runs/015_release12.rst)). The grade's setup margin at SS is
+35.3 ps.

**Release 1.1, commit ad97970, run 15.** ECO 1, a functional ECO on release 1.0's
routed database, gives every latent stuck fault of the lockstep's comparator and delay
line a diagnostic or a written derivation (specification, section ECO 1). The campaign
finds 116 such faults on the release RTL and none on the ECO's. The ECO keeps the
outline, pins, pin orders and abstract, adds 1,351 cells, removes 619 and moves none.
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of ad97970 rebuilt release 1.0
and then the ECO to GDS and their views, held both routed layouts to the floorplan and
scan targets, proved the ECO's routed netlist equal to its synthesis, passed the
project's own checks on both, and ended in SIGNOFF PASS for `dfe` (31 checks passed)
and for `dfe_eco1` with `signoff run signoff/dfe_eco1.toml --release` (32 passed;
antenna and levels not applicable), in 69 minutes
([runs/013_release11.rst](runs/013_release11.rst)). DRC has run on 345 of the ECO
layout's 451 windows, not on all of them.

**Release 1.0, commit f3ee5c3, run 12.** `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of f3ee5c3, the commit that holds the record it compares with, rebuilt the
layout to GDS and the hand-off views, passed the project's own checks and the views'
checks, and ended in SIGNOFF PASS with 31 checks passed and nothing open (89.7 minutes,
[runs/011_release_rerun.rst](runs/011_release_rerun.rst)). frozen, antenna and levels
had nothing to judge. Run 11, which earlier stood for this release on commit 36fdc37,
read a record that was renewed while it ran, so 36fdc37 does not pass as committed.

## Targets and results

The table gives release 1.0. Its figures are from run 12 (`make signoff
SIGNOFF_FLAGS=--release` on the clean clone of commit f3ee5c3, in the modes `func`,
`mbist` and `shift`) and from the project's own checks in the same make run, unless the
source says otherwise. Run 15 rebuilt the same routed DEF at ad97970 and gave the same
sign-off figures. The SRAM macro has a
typical-only timing view, so every path that touches it is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV, 40 ps setup uncertainty | worst setup slack +114.2 ps (`func` and `mbist`), no failing endpoint | sign-off `slack` |
| Fabric clock `hclk` | 2.5 ns, 75 ps setup uncertainty | met in every mode and corner | sign-off `slack` |
| Hold | SS and FF, 8 ps uncertainty | worst hold slack +10.7 ps at FF, +28.2 ps at SS | sign-off `slack` |
| Scan shift | 10 ns, 4 ns port budget | worst setup slack +694.9 ps | sign-off `slack` |
| Port budgets | AXI 500 ps, back end 440 ps, AHB-Lite 1,100 ps, fault and BIST outputs 680 ps, scan 4 ns | every port path met, port skew at most 11.3 ps on `clk` (62.5 ps allowed) in `func` and `mbist` | sign-off `slack`, `clocks` |
| Clock tree | no limit beyond sign-off's | skew 36 ps, insertion 293 ps at SS, slew 41.1 ps at TT | sign-off `clocks` |
| SLVT share | at most 32% of cells | 1.7% (1,641 of 95,091 cells of the routed layout, run 15) | `scripts/check_floorplan.tcl` |
| Scan chains | at most 400 flops | 48 chains, 17,530 flops, longest 372; every chain shifts in the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Static IR drop | at most 3% per rail, 3 mW per active macro | 1.01% on VDD and 1.01% on VSS at TT, fed at every M9 pin shape; the flow's own estimate at SS with the same feed is 2.28% and 2.50% | sign-off `ir`, flow final stage |
| Lockstep separation | at least 15 um | 18.04 um between the copies' cells | `scripts/check_floorplan.tcl` |
| Lockstep alarm | at most 6 cycles | 2 cycles in the bench; at most 4 edges after any upset in the fault campaign | bench `lockstep`, sign-off `goals`, `make fault-campaign` |
| Lockstep coverage | a divergence raises the alarm; BIST tells hard from soft | 4,854 upsets: 0 missed; 6 of 7,338 divergent stuck faults unreported and 116 of 1,528 comparator and delay-line stuck faults latent (ECO 1: 0 and 0) | `make fault-campaign`, `make eco-fault-campaign` (run record 012) |
| Throughput | at most 2.0 cycles per line in any mix | 1.481 on the mixed workload and 2.000 for reads alone; missed for write streams: 3.000 for full-line writes alone, 6.000 per transfer for partial-line writes alone, 2.250 for three writes to one read | bench `workload`, sign-off `goals`; the other mixes from `make throughput-mixes` at a691dd8 |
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

Release 1.1 (ECO 1's layout) against release 1.0's, both from run 15 (`make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit ad97970, which ran
`signoff run signoff/dfe_eco1.toml --release` on the ECO built from the release's
database) and the project's own checks in the same make run, unless the source says
otherwise. Run 13 at bf209bc gave the same figures for the ECO.

| Figure | Release 1.0 | Release 1.1, ECO 1 |
|---|---|---|
| Worst setup slack at SS, `func` and `mbist` | +114.2 ps | +59.8 ps |
| Worst hold slack at FF | +10.7 ps | +9.2 ps (SS +28.1 ps) |
| Scan shift setup slack at SS | +694.9 ps | +684.2 ps |
| Static IR drop at TT | 1.01% | 1.01% |
| Power at TT on the workload | 135.9 mW | 136.2 mW, 101.3 mW of it in the macros |
| DRC markers in judged rules (default 91 windows) | 0, 66,571 in stock rules | 0, 68,907 in stock rules |
| Cells placed, utilization | 95,091, 52.6% | 95,823, 52.9% |
| Cells added, removed, resized, moved | | 1,351, 619, 0, 0 (sign-off: 1,351 added, 619 removed, 0 resized, 0 moved, 6,418 nets rerouted) |
| Scan chains, longest | 48, 372 | 48, 399 |
| Latent comparator and delay-line stuck faults (campaign, run record 012) | 116 of 1,528 | 0 of 1,612 (15 shown safe) |
| Lockstep alarm, BIST length in the bench | 2 cycles, 1,847 | 2 cycles, 1,847 |
| Mutants (default draw), coverage | 93%, 95% control; 99.5% and 99.2% | 93%, 95% control; 99.5% and 99.2% |
| Mutants, seeds 1 and 2 (run record 013; release from run record 010) | 97% and 85% control; 90% and 95% control | 100% and 85% control; 90% and 95% control |
| DRC windows drawn, judged markers in them (run record 013) | 255 of 451 (seeds 0 to 4), 0 | 345 of 451 (seeds 0 to 17), 0 |
| LEF and pin orders | committed | equal to release 1.0's |

The speed grade against its locked targets, beside releases 1.0 and 1.1. The grade's
figures are from run 18 (`signoff run signoff/dfe_900.toml --record` at commit 2787125)
and the project's own checks on the same build, and run 19 rebuilt the same routed DEF;
the releases' are from run 15. Run 19 gave the same figures for all three.

| Target (grade) | Required | Release 1.0 (1.25 ns) | Release 1.1 (1.25 ns) | Grade `dfe_900` (1.111 ns) |
|---|---|---|---|---|
| Core clock `clk` at SS, 5% OCV, 40 ps uncertainty | 1.111 ns | +114.2 ps at 1.25 ns | +59.8 ps at 1.25 ns | +35.3 ps, no failing endpoint |
| Hold at FF (SS) | 8 ps uncertainty | +10.7 ps (+28.2) | +9.2 ps (+28.1) | +11.3 ps (+33.1) |
| Scan shift at SS | 10 ns | +694.9 ps | +684.2 ps | +810.9 ps |
| Port budgets | AXI 500 ps, back end 440 ps, AHB-Lite 1,100 ps, fault and BIST 680 ps | met | met | met; worst output +80.4 ps at SS, port skew 15.3 ps on `clk` (55.6 ps allowed) |
| Line rate, mixed workload | at least 28.8 GB/s (2.0 cycles a line) | 34.6 GB/s (1.481 cycles) | 34.6 GB/s (1.481) | 38.9 GB/s (1.481 cycles at 1.111 ns) |
| Line rate, write streams (`make throughput-mixes`) | 2.0 cycles a line in any mix | missed: 3.000, partial 6.000 | missed: 3.000, partial 6.000 | missed: 3.000, partial 6.000 |
| Lockstep alarm, BIST | 6 cycles, 3,000 cycles | 2, 1,847 | 2, 1,847 | 2, 1,847 |
| Static IR drop at TT | 3% a rail, 3.375 mW a macro (grade) | 1.01% | 1.01% | 1.13% on each rail |
| Power at TT on the workload | no limit | 135.9 mW | 136.2 mW | 152.4 mW, 113.6 mW in the macros |
| SLVT share | at most 32% | 1.7% | 1.7% | 0.9% |
| Scan chains | at most 400 flops | 48, longest 372 | 48, longest 399 | 48, longest 373 |
| Lockstep separation | at least 15 um | 18.04 um | 18.04 um | 18.04 um |
| Outline, pins, pin orders, LEF | release 1.0's | frozen | equal | equal (frozen check: 0 changes; pin orders and LEF byte for byte) |
| Cells after synthesis, placed | size check | 82,590, 95,091 | 82,872, 95,823 | 82,946, 95,020 |
| Coverage, mutants | 90%; 85% and 70% | 99.5%/99.2%; 93%, 95% | the same | 99.5%/99.2%; 93%, 95% |
| DRC, LVS, equivalence | pass | pass | pass | pass; 0 judged markers on the default 91 windows |
| Resets, port to first synchronizer flop | 200 ps (integration notes) | met | met | 112.1 ps `rst_n`, 64.8 ps `hresetn` at SS |
| Hand-off views | match the block | 2 ps or 1% | 2 ps or 1% | 2 ps or 1%, resets within 200 ps |

Revision B against the same locked targets, beside the grade. Its figures are from run
20 (`signoff run signoff/dfe_900b.toml --record` at commit a918eeb), the project's own
checks on the same build and `make supply-feed` on its layout; release run 22 rebuilt
the same routed DEF and its sign-off gave the same slack, skew, power, drop and mutant
figures.

| Target (grade's limits) | Required | Grade `dfe_900` (run 18) | Revision B `dfe_900b` (run 20) |
|---|---|---|---|
| Core clock `clk` at SS, 5% OCV, 40 ps uncertainty | 1.111 ns | +35.3 ps | +78.6 ps, no failing endpoint |
| Hold at FF (SS) | 8 ps uncertainty | +11.3 ps (+33.1) | +11.6 ps (+37.6) |
| Scan shift at SS | 10 ns | +810.9 ps | +570.9 ps |
| Port budgets, port skew on `clk` | budgets; 55.6 ps | met; 15.3 ps | met; 25.1 ps |
| Line rate, mixed workload | at least 28.8 GB/s | 38.9 GB/s | 38.9 GB/s (1.481 cycles a line) |
| Line rate, write streams (`make throughput-mixes`) | 2.0 cycles a line in any mix | missed: 3.000, partial 6.000 | missed: 3.000, partial 6.000 |
| Lockstep alarm, BIST | 6 cycles, 3,000 cycles | 2, 1,847 | 2, 1,847 |
| Static IR drop at TT | 3% a rail | 1.13% | 0.60% on each rail |
| Drop at SS, flow, SoC grid landing at 21.6 um | at most 2.25% (the revision's own goal) | 2.90%, 2.94% | 1.83%, 1.88% |
| Power at TT on the workload | no limit | 152.4 mW | 152.8 mW, 113.7 mW in the macros |
| SLVT share, scan chains | 32%, 400 flops | 0.9%, longest 373 | 1.1%, longest 373 |
| Lockstep separation | at least 15 um | 18.04 um | 18.04 um |
| Outline, pins, pin orders, LEF | release 1.0's | equal | equal (frozen check: 0 changes; pin orders and LEF byte for byte) |
| Cells after synthesis, placed | size check | 82,946, 95,020 | 79,728, 92,624 |
| Coverage, mutants (default draw) | 90%; 85% and 70% | 99.5%/99.2%; 93%, 95% | 99.5%/99.2%; 90%, 95% |
| DRC, LVS, equivalence | pass | pass | pass; 0 judged markers on the default 91 windows |
| Resets, port to first synchronizer flop | 200 ps | 112.1 ps, 64.8 ps | 166.7 ps, 70.7 ps |
| Comparator gate faults latent (own campaign, its unmodelled faults in closed loop) | none (the revision's goal) | 5,038 of 16,238 | 112 of 10,382, none on a compare gate, none undecided |

ECO 2 against the same locked targets, beside revision B. Its figures are from run 26
(`signoff run signoff/dfe_900b_eco2.toml --record` at commit a691dd8), the project's own
checks on the same build, `make supply-feed` on its layout and `make throughput-mixes`.

| Target (grade's limits) | Required | Revision B `dfe_900b` (run 20) | ECO 2 `dfe_900b_eco2` (run 26) |
|---|---|---|---|
| Core clock `clk` at SS, 5% OCV, 40 ps uncertainty | 1.111 ns | +78.6 ps | +51.8 ps, no failing endpoint |
| Hold at FF | 8 ps uncertainty | +11.6 ps | +10.9 ps |
| Throughput, reads alone | 2.0 cycles a transfer | 2.000 | 2.000 |
| Throughput, full-line writes alone | 2.0 | 3.000, missed | 2.000 |
| Throughput, partial-line writes alone (a read-modify-write is two transfers) | 2.0 | 6.000, missed | 2.000 |
| Throughput, three full writes to one read | 2.0 | 2.250, missed | 1.500 |
| Throughput, mixed workload | 2.0 | 1.481 | 1.035 |
| Lockstep alarm, BIST | 6 cycles, 3,000 cycles | 2, 1,847 | 2, 2,105 (BIST_CYCLES 2,091) |
| Static IR drop at TT | 3% a rail | 0.60% on each rail | 0.61% and 0.60% |
| Drop at SS, flow, SoC grid landing at 21.6 um | at most 2.25% | 1.83%, 1.88% | 1.94%, 2.13% |
| Power at TT on the workload | no limit | 152.8 mW | 158.4 mW, 113.6 mW in the macros |
| Scan chains | 400 flops | longest 373 | 48, longest 400 |
| Outline, pins, pin orders, LEF | revision B's | | equal (frozen check against revision B's routed DEF; pin orders and LEF byte for byte) |
| Cells after synthesis, placed | size check | 79,728, 92,624 | 84,170, 96,807 |
| Coverage, mutants (default draw) | 90%; 85% and 70% | 99.5%/99.2%; 90%, 95% | 99.5%/99.1%; 93%, 95% |
| DRC, LVS, equivalence | pass | pass | pass; DRC on the default 91 windows |
| Resets, port to first synchronizer flop | 200 ps | 166.7 ps, 70.7 ps | 71.9 ps, 62.1 ps |
| Comparator faults latent, synthesized netlist (own campaign, closed loop) | none (the ECO's goal) | 112 of 10,382 | 28 of 11,438 on the synthesis of f34e91d (run record 020); not run on this synthesis |
| Comparator faults latent, routed netlist, collapsed | none (the ECO's goal) | 2,666 of 22,719 | not run |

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
* The fault-injection campaign, whose stuck phase now takes every comparator and
  delay-line fault through the BIST after a core reset, decides unknown outcomes in
  two-state simulation, and classes each fault as reported hard, found by the start-up
  test, shown safe by a written derivation or latent. On the release RTL
  (`make fault-campaign`) 116 of 1,528 such faults are latent and 6 divergent faults
  go unreported. On ECO 1's RTL (`make eco-fault-campaign`) none of 1,612 is latent, 15
  are shown safe, every divergent fault is reported and no upset of 4,896 is missed,
  with the alarm at most 4 edges after it. A sample runs in CI on the ECO's RTL
  (`make eco-fault-sample`). [runs/012_eco1.rst](runs/012_eco1.rst)
* ECO 1 as a functional ECO on release 1.0's routed database: patch in `eco/`, the
  copies synthesized with the release's script, the changed registers' cones copied
  in by `flow/eco1.tcl`, released cells held, the netlist proved equal to its
  synthesis, and its own sign-off configuration with a `[frozen]` table
  ([eco/README.rst](eco/README.rst)). Its plan was reviewed before its RTL (E1 to E8 in
  the design review).
* Release 1.1: `make signoff SIGNOFF_FLAGS=--release` from a clean clone of ad97970 gave
  SIGNOFF PASS for release 1.0 and for ECO 1 (run 15, run record 013).
* The review of release 1.0 (G1 to G5): G1 by run 12, G2 by ECO 1, G3 by run record 010
  on the release and the three draws on the ECO (run record 013), G5 by the
  specification's corrected size estimate (`make size-breakdown`). G4 is met in part
  (below).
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

* The 900 MHz speed grade `dfe_900` (release 1.2): the grade's plan and its review
  (T1 to T5), the review of release 1.1 (H1 to H4) in
  [doc/design_review.rst](doc/design_review.rst), the layout at 1.111 ns with the
  release's floorplan scripts, its views, its own checks on the routed layout and
  netlist, and SIGNOFF PASS in run 18 ([runs/014_speed_grade.rst](runs/014_speed_grade.rst)).
  H2 is met on the grade (longest chain 373) and H4's path has +84.0 ps there.

* Revision B `dfe_900b`: the campaign on the grade's netlist before the plan, the plan
  and its review (V1 to V10) committed before the patch and the first layout, the review
  of release 1.2 (J1 to J6), the patch with kept compare nets, the bench's `mbist` run
  holding the W beats until the start is pending (J2; six simulator seeds pass), the
  0.312 um M5 straps (J3: 1.83% and 1.88% at SS with a 21.6 um landing, 0.60% at TT),
  its layout, views, own checks and SIGNOFF PASS in run 20 and again in release run 22
  with the other three levels, and a deliberate bug that
  removes one static position's flip, which the BIST run catches. J1 was two paths
  compared as one: path for path the flow is 10 to 23 ps pessimistic on the paths that
  bind, and optimistic by at most 10.8 ps on port paths that have 80 ps or more at
  sign-off, so no flow setting was changed ([runs/016_revision_b.rst](runs/016_revision_b.rst)).
* J6: the grade's plan review rows are T1 to T5, and every citation names them.

* ECO 2 `dfe_900b_eco2` (record run 26): the campaign on revision B's routed netlist and
  the reset path measured before the plan (run record 019; K4, K6: the synchronizer flop
  sits 27 um further from the pin and its branch carries two more inverters), the plan
  and its review (L1 to L18) committed before the patch, the patch with its tests and
  five deliberate bugs of the new steps (run record 020), and the write path's mend: four
  throughput runs in the bench, three of which fail on the RTL before the mend, every mix
  at 2.0 cycles a transfer or better, the layout from its synthesis on revision B's
  floorplan, its routed netlist proved equal to its RTL, its own checks, views and
  sign-off (run record 021). K1 to K3 are met on the synthesized netlist of f34e91d as far
  as the list below says.
* The interface specification's two false statements (when an AW is accepted, and the
  INJECT_LOCK flips of a read's sector mask) are corrected, and eleven behaviours that
  it left open are stated.

Open, or measured only in part:
* The released levels (`dfe`, `dfe_eco1`, `dfe_900`, `dfe_900b`) miss one line every two
  cycles for write-heavy traffic: full-line writes alone take 3.000 cycles a line,
  partial-line writes alone 6.000 cycles a transfer and three writes to one read 2.250
  (`make throughput-mixes`, integration notes, section Throughput by level). Their RTL and
  benches are locked, so their sign-off goal is judged on their own bench, whose only
  throughput run is the mixed workload (1.481). ECO 2 carries the mend.
* In ECO 2's bench the reads-alone run does not fail on the RTL before the mend: reads
  alone were at 2.000 cycles a line there too.
* ECO 2's goal of no latent comparator fault is not met. On the synthesized netlist of
  f34e91d 28 of 11,438 faults stayed latent, none on a compare gate, OR tree or the
  alarm's reduction: 13 in the multiplexer of the merge FIFO's head ahead of the line
  registers, 7 in the quiet phase's own control, 2 on the pattern-start term, 1 on the core
  reset's inverter, 3 window and parity terms and 2 from the closed loop, each with its
  reason in run record 020. None has a derivation that the campaign checks. 16 faults of
  the insert path make the bench fail with the alarm low. The campaign has not run on the
  synthesis that carries the write path's mend, whose `dfe_lockstep` RTL is the same.
* The campaign on ECO 2's routed netlist has not run. On revision B's routed netlist
  2,666 of 22,719 collapsed classes are latent, 715 of them compare pins on state bits
  that are 0 in every run, which no step of the comparator's own self-test can reach.
* K5: DRC on ECO 2's layout has run on the default 91 of 451 windows only; the further
  draws (`make eco2-drc-seed`) have not run.
* Mutant draws of seeds 1 and 2 on ECO 2 have not run; the default draw passed in run 26.
* Release 1.4, `make signoff SIGNOFF_FLAGS=--release` on a clean clone with all five
  levels, has not run. The routed campaign's bad case
  (`make revb-comparator-routed-case`) is not in CI, because it needs the routed campaign
  first.
* H1 on the released levels: releases 1.1 and 1.2 keep their comparator, whose static
  positions are flipped behind the compare. On the grade's netlist the comparator
  campaign, with its 213 unmodelled faults decided in closed loop, leaves 5,038 of
  16,238 faults latent, 4,707 of them on static compare cells (run record 018).
  Revision B is the answer.
* Revision B does not meet its goal of no latent comparator fault: 112 stay latent
  (92 write-window decode terms, 18 in the reduction of the 68 flags into the alarm,
  which the self-test drives all at once (V3), one OR-tree fault that the walk never
  activates, and `compare_test` stuck at 0 inside the lockstep, which stops the
  self-test while `pat_fail` reads pass). Its 107 unmodelled faults, which change the
  checker's inputs, were decided in closed loop (`make revb-comparator-closed-loop`,
  run record 018): 99 raise the alarm in traffic and 8 fail the self-test. The
  campaign ran on the synthesized netlist and on cell outputs only, not on the routed
  netlist or on input pins (specification, Revision `dfe_900b`, Result). A trace found two gaps of the
  self-test among them: 17 window terms that close a line only when the line
  registers point above line 15, which they never do in the self-test, and the
  `compare_test` fault. The specification gives the changes that would close them; they
  were not made.
* The grade's supply margin at SS (design review, T1): the grade keeps its grid, so the
  SoC's grid must land at 10.8 um or finer at SS for it (2.94% at 21.6 um). Revision B
  widens its own grid.
* In the simulator (`make bench DESIGN=grade/design.json`), the grade's `mbist` run
  fails for four of six seeds on the locked bench's own precondition that held W beats
  are still waiting when the BIST start completes. Sign-off's Verilator runs pass.
  Revision B's bench holds the beats until the start is pending and passes on all six
  ([tools/README.rst](tools/README.rst)).
* On revision B, DRC ran on the default 91 of 451 windows. Mutants pass both bars on
  the default draw and seeds 1 and 2 (J5); the survivors are worked out in run record
  016, two of them caught by the new write-window bench of the lockstep unit.
* On the grade, DRC ran on the default 91 of 451 windows, and mutants on the default
  draw only. Its setup margin at SS is +35.3 ps.

* Release 1.0 keeps its 116 latent comparator and delay-line faults; ECO 1 is their
  answer. The latent stuck faults that ECO 1 leaves: 38 faults of the pattern's
  stand-in for the back end that leave the pattern unchanged (counter and line bits
  that the pattern never sets, and one bit whose cause was not worked out). The
  campaign's sites are registers, so the combinational compare, mask and OR gates and
  the fail register's terms are exercised but their coverage is not measured. One
  upset of the insert select ahead of the copy split (`prefer_read_q`) reorders one
  write and read, which the lockstep cannot see and which is legal.
* DRC has not judged every window of the handed-off layout. On ECO 1's layout the deck
  ran on 345 of the die's 451 windows (seeds 0 to 17, no marker in a judged rule),
  and 106 were never run. The sign-off's draw favours windows with many signal
  wires, so later seeds add fewer new windows; the windows left hold fewer route
  points than those drawn (run record 013). On release 1.0 it ran on 255 (seeds 0 to
  4, run record 008).
* Mutants on ECO 1: each draw passes both bars. Its ten survivors over the three draws
  are changes that run record 010 works out on the release (run record 013).
* ECO 1's setup margin at SS is +59.8 ps at sign-off (release 1.0: +114.2 ps), on
  `u_lockstep.env_lfsr_q[7]` to `u_sched_main.eligible_q[2]`, and its longest scan
  chain holds 399 flops of the 400 allowed.
* The SRAM macro has a typical-only timing view with a 10% derate, so every path that
  touches it is an estimate. Its model follows the kit's models of the `fakeram7`
  family, written from its ports.
* Mutants on release 1.0: every draw on the final RTL passes both bars (default draw 28 of 30 and 19 of 20,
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
| [eco/README.rst](eco/README.rst) | Functional ECO on the routed database of release 1.0: patch, targets, changed registers, the ECO stage, sign-off; ECO 2's patch, targets and sign-off |
| [grade/design.json](grade/design.json), [signoff/dfe_900.toml](signoff/dfe_900.toml) | The 900 MHz speed grade's design description and sign-off configuration, whose plan is a section of the specification |
| [revb/](revb/), [signoff/dfe_900b.toml](signoff/dfe_900b.toml), [flow/dfe_900b.tcl](flow/dfe_900b.tcl) | Revision B: its patch after ECO 1's, design description, deliberate bugs, sign-off configuration and level settings |

## Build

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
same lock, design and bench checks of ECO 1's configuration on its patched sources
(`make ci-eco`), takes the design through synthesis and placement with the gate on the
placed database (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), proves the placed netlist equal to the RTL, runs the
early sign-off on the placed DEF, holds the placed design to the floorplan and scan
targets, runs the project's own checks with their bad cases and a sample of the fault
campaign on ECO 1's RTL. Beside these steps, `make ci-grade` runs the speed grade's
lock, design and bench checks, whose bench runs at 1.111 ns, and takes the grade
through synthesis and placement with the gate, the proof against the RTL, the early
sign-off and the floorplan and scan check, and `make ci-revb` runs revision B's lock,
design and bench checks (its patched bench at 1.111 ns) and takes the revision through
synthesis and placement with the gate and the proof against its RTL, and `make ci-eco2`
does the same for ECO 2. Last, `make throughput-mixes` measures every level's cycles per
back-end transfer under ECO 2's throughput runs. It ends with a line of passed and failed
steps. With an empty home folder it passed 13 of 13 steps on a clean clone of commit
8089efe, alone on the machine, in 13.9 minutes. Nothing left CI for the grade, the
revision or ECO 2, because their steps run beside the others. The release's fault sample left CI earlier: `make
fault-sample` runs it, and it fails by design on the release RTL, whose latent
comparator faults the ECO answers.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and the hand-off views,
holds the routed layout to the floorplan and scan targets (`make check`), runs the
project's other own checks on the routed netlist, the views' checks and the whole
sign-off, and then takes ECO 1 to GDS and its views on that database, proves the ECO's
routed netlist equal to its synthesis (`make eco-equivalence`) and does the same with
`signoff/dfe_eco1.toml` (`SIGNOFF_FLAGS=--release` for the release bars). Then it takes
the speed grade from synthesis to GDS and its views in `build/dfe_900`, holds its routed
layout to the floorplan and scan targets, proves its routed netlist equal to the RTL,
runs the own checks and the views' checks on it and signs it off with
`signoff/dfe_900.toml` (`make grade-signoff`, while `make grade` and `make grade-views`
stop earlier), then does the same for revision B in `build/dfe_900b` and last for ECO 2 in `build/dfe_900b_eco2`. `make grade-slack STAGE=4_place` (or `5_cts`, `6_global`, `6_final`) groups
the grade's failing setup endpoints by start and end unit. `make views`
builds the hand-off views alone (GDS, LEF, Liberty per corner, netlist, SPEF, plain SDC
per mode, north and south pin orders, under `build/views`), and `make committed-views`
copies the pin orders and the abstract into `views/`. `make eco` changes the routed
database of release 1.0 by the patch in `eco/` ([eco/README.rst](eco/README.rst)).
After it, `make drc-seed SEED=N` runs the deck on a further draw of the ECO layout's
windows, and `make drc-windows` counts the windows that the draws have covered.
`make fault-campaign` and `make eco-fault-campaign` run the whole campaign on either
RTL (about 30 minutes on four jobs), `make model` the Murphi models and `make bench`
the testbench in the simulator, all outside CI.

Revision B has the same targets under its own names: `make revb` (to GDS in
`build/dfe_900b`), `make revb-views`, `make revb-signoff` (own checks and sign-off with
`signoff/dfe_900b.toml`, the last step of `make signoff`) and `make revb-slack STAGE=...`
with the comparator's paths watched. ECO 2 has them with the prefix `eco2` (`make eco2`,
`make eco2-views`, `make eco2-signoff`), and `make throughput-mixes` writes the table of
every level's mixes to `build/throughput/mixes.txt`. `make comparator-campaign` and `make
revb-comparator-campaign` run the comparator's netlist campaign on the grade's and the
revision's synthesized netlists (about 10 and 3 minutes on six jobs), and `make
comparator-campaign-case` and `make revb-comparator-window-case` their bad cases. After
a campaign, `make comparator-closed-loop` and `make revb-comparator-closed-loop` decide
its unmodelled faults through the whole bench with the lockstep's netlist (about 13 and
5 minutes on four jobs), and `make comparator-closed-loop-case` and `make
revb-comparator-closed-loop-case` are their bad cases. `make
flow-against-signoff`, with a level's variables, puts the flow's slack beside sign-off's
for sign-off's twenty worst endpoints, and `make lockstep-windows`, one of the own
checks, opens every write window of the lockstep unit alone.

The project needs the machine's EDA tools (see [tools/README.rst](tools/README.rst)),
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator,
Rumur (installed by `model/run.sh`) and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS counts as signed off. `build/` may be a link to a cache
folder, and every result is rebuilt from the committed files.

# Lastovo-LDPC

Lastovo-LDPC is a column-layered offset min-sum LDPC decoder for the enterprise
SSD controller. It decodes one fixed quasi-cyclic code (16,384 bits, rate 7/8,
128-bit circulants in 128 block columns and 16 block rows) from 3-bit soft
reads and returns the 1,792-byte payload with a status. Sixteen lanes take one
residue class of a block column a cycle, and a monitor counts unsatisfied
checks to stop at zero or give up when the count stops falling. The block
`lastovo` is hardened flat on ASAP7 at 1.0 GHz, with ten SRAM macros and its
datapath registers placed in 16 lane slices, and in a 1,200 MHz grade laid
out again in the same outline.

![Layout of release 1.3 by unit and slice, with its spare clusters, run r26](doc/layout_1_3.png)

The picture shows the layout of release 1.3, the 1,200 MHz grade with spare
cells (run [r26](runs/r26_release_1_3_layout.rst)), with its wires left out:
the ten macros, the 16 lane slices between the macro rows, the units around
them, the 32 spare clusters (blue squares), the core reset synchronizer (red)
in the stream corner at the south east, and the register port's front end at
its pins in the south west. Release 1.4 has the same cells in the same
places. The grade's own picture is `doc/layout_1_2.png`.

## Releases

Each release is named by the commit that was signed off; the release notes
(`doc/release_notes.rst`) list them with the runs that signed them off. The
repository carries no tags, so use the commit.

### Release 1.4, the counter clear as a metal-only ECO

Release 1.4 adds one function to release 1.3: a write of any value to
`CODEWORDS` (0x08) clears `CODEWORDS`, `FAILURES`, `ITERATIONS` and
`DEC_CYCLES` at the `clk` edge at which the core side performs it, and wins
over a decode that stops at that edge. `REVISION` reads 0x0000_0104. Writes
to 0x08 were ignored before. The interface description (Clearing the
counters) gives the edge, the resets and why interval statistics stay
differences of the wrapping counters. The RTL, bench, model, generator and
case changes are patches in `eco/metal/`, applied by `make metal-source` to a
copy on top of release 1.1's (`build/metal/src`).

The change is made by hand on release 1.3's routed netlist with 15 spare
cells (`flow/metal_eco.tcl`), and only metal changes: a session from release
1.3's DEF routes the 46 changed nets on M2 to M5 with every other net held,
and their wiring is spliced into the DEF (`make metal-eco`). The edited
netlist proves equal to the resynthesized patched RTL, hold and setup at 833
ps are those of release 1.3, and the views keep release 1.0's abstract
([r27](runs/r27_release_1_4_eco.rst)). Configuration `lastovo_metal` holds
ports, pins, pin order, outline, clock tree and base layers against release
1.3's routed layout, and the layers M6 to M9 and V6 to V8.

Release 1.4 is signed off at commit af0bfa3: `make release` on a fresh clone
with an empty build folder gave `SIGNOFF PASS lastovo_metal: 31 passed` with
the release bars, and every own check passed (run
[r31](runs/r31_release_1_4.rst)). Earlier attempts at 3a11113 and 5092ccb
failed only `record` ([r29](runs/r29_release_1_4.rst)).

All five releases pass `make signoff` together: on a fresh clone of 34f14a3
with an empty build folder, `make signoff SIGNOFF_ARGS=--release` gave
`SIGNOFF PASS` with the release bars for `lastovo`, `lastovo_eco`,
`lastovo_1200`, `lastovo_spares` and `lastovo_metal`, every own check passed on
each layout, and the final DEFs of releases 1.0 to 1.2 were byte-equal to run
r24's ([r33](runs/r33_signoff_five_releases.rst)). An earlier attempt at
247e63d lost release 1.1's routing check to the out-of-memory killer with four
sign-off runs on the machine ([r30](runs/r30_signoff_five_releases.rst)).

### Release 1.3, the base with spare cells

Release 1.3 is the 1,200 MHz grade laid out again with 32 clusters of 18
spare cells (576 cells, 1% of the block's cells), so that a later fix changes
only metal masks. It has release 1.2's RTL, netlist, constraints, outline,
pins, pin order and abstract, and `REVISION` reads 0x0000_0101 in it. `make
spares-final` lays it out with `flow/config_spares.mk`; the clusters are
inserted after global placement near the registers of the units that take
ECOs, every such register within 20 um of one (`make spares-check-final`,
`scripts/check_spares.py`). `doc/plan.rst` (Spare cells) gives the plan and
`doc/integration.rst` the spare list that a chip team gets. The layout reads
the SRAM views marked as macros, which fixes the grade's miss at placement
seed 3 at its cause ([r25](runs/r25_seed_three.rst)), and meets setup and
hold at 833 ps at seeds 1, 2 and 3 ([r26](runs/r26_release_1_3_layout.rst)).
Its timing models carry sign-off's derates in their delay arcs, which the
models of releases 1.0 to 1.2 lack.

Release 1.3 is signed off at commit f776a5b: `make release` on a fresh clone
of it, with an empty build folder, gave `SIGNOFF PASS` with the release bars
(31 checks passed, nothing pending), every own check passed and the views
were built ([r28](runs/r28_release_1_3.rst)). Earlier runs at 443b6c6 and
3273bce passed every check but `record`, for want of the rows that
0ce96f5 and 247e63d add to `runs/signoff.csv`.

### Release 1.2, the 1,200 MHz grade

Release 1.2 is the 1,200 MHz grade of release 1.1: the same RTL and function,
laid out again for a `clk` period of 833 ps, with every other target of the
specification as it stands. It keeps release 1.0's outline, pins, pin order,
supply pins and abstract, so it replaces release 1.1 in place, and `REVISION`
reads 0x0000_0101 in it as in release 1.1. `make grade-final` synthesizes the
patched copy at 833 ps and lays it out with `flow/config_1200.mk`, which
changes against release 1.0 only what the specification (section The 1,200
MHz grade) lists: the core reset synchronizer in the stream corner, the two
stages of every synchronizer abutted, the status and output stream registers
at their pins, the register port's `reg_clk` registers in a region at its
west pins, and the macros' clock taps one level further up the tree. `make
grade-views` builds its views into `build/grade/views/`, with the abstract
held equal to release 1.0's, and its timing models are committed as
`views/lastovo_1_2_ss.lib` and `views/lastovo_1_2_ff.lib`.

Release 1.2 is signed off at commit e285682. `make release` on a fresh clone
of that commit, with an empty build folder, built the layouts, the grade's
views and its own checks, and ran the grade's whole sign-off run with the
release bars: `SIGNOFF PASS` with 31 checks passed and nothing pending, and
every own check passed ([r23](runs/r23_release_1_2.rst)). The commits after
e285682 change only records and documents. `make signoff` in the same checkout
then signed off all three releases side by side: `SIGNOFF PASS` for releases
1.0, 1.1 and 1.2, every own check passing on the three layouts, and the final
DEFs of releases 1.0 and 1.1 byte-equal to those of run r20, in 49 minutes
([r24](runs/r24_signoff_three_releases.rst)).

Until run r21 the grade could not be signed off, because three runs of the
testbench (`test=registers`, `test=core_reset`, `test=port_reset`) failed at
every `clk` period but 1.0 ns. The bench had treated the two asynchronous
clocks as phase-locked, with every `reg_clk` edge 0.13 ns after a `clk` edge,
in releases 1.0 and 1.1 too (design review, row R18). It now derives every
delay from the periods that it is given, runs `reg_clk` 0.2% to 0.8% off
4.0 ns so that its edges walk through every phase of `clk`, and checks the
register accesses against the latency ranges that the interface description
now states (Register port, Access latency). All twelve runs pass on release
1.0 at 1.0 and 0.833 ns and on release 1.1 at 1.0, 0.9, 0.833 and 0.75 ns
(`make bench-periods`), and the walking phase found no fault in the RTL's
crossing or reset logic ([r21](runs/r21_bench_any_period.rst)). The grade's
placement also holds the register port's registers at their pins now (row
R19), which takes the port's clock to output 226 ps below release 1.1's at SS
([r22](runs/r22_register_port_region.rst)).

### Release 1.1

Release 1.1 adds two read-only registers: `CORRECTED` (0x0D), the number of
code bits that the last decode changed against the hard decisions of their
reads, and `REVISION` (0x0E), which reads 0x0000_0101. It is made as an ECO
on the routed database of release 1.0 (`eco/README.rst`). The RTL, test
cases, flow scripts and settings of release 1.0 stay frozen, and its testbench
changed once since, in run r21; the change
is held as patches in `eco/`, which make applies to a copy under
`build/eco/`. The ports, pins, outline, macros, power grid, abstract and the
place of every 1.0 cell are unchanged. `make eco-views` builds the 1.1 views
into `build/eco/views/`, and the 1.1 timing models are committed as
`views/lastovo_1_1_ss.lib` and `views/lastovo_1_1_ff.lib`.

Release 1.1 is signed off at commit 39aa394. `make release` (today `make
release-1.1`) on a fresh clone of that commit, with an empty build folder, built both layouts, the
ECO and the views, and ran the ECO configuration's whole sign-off run with
the release bars: `SIGNOFF PASS` with nothing pending, and every own check
passed on the ECO's layout ([r13](runs/r13_release_1_1.rst)). The ECO added
698 cells, removed 161 dead gates, moved no 1.0 cell and routed 2,191 nets
again ([r12](runs/r12_release_1_1_eco.rst)). The commits after 39aa394
change only records and documents. `make signoff` on a fresh clone of
dc3a3c7 then gave `SIGNOFF PASS` for both configurations, with every own
check passing on both layouts ([r14](runs/r14_signoff_both_releases.rst)).

### Release 1.0

Release 1.0 is signed off at commit fe0fdf6. `make release` on a fresh clone
of that commit (today `make release-1.0`), with an empty build folder, ran
the layout, the whole sign-off run with the release bars, the project's own
checks and the views on one build: `SIGNOFF PASS` with nothing pending, and
every own check passed ([r10](runs/r10_release_1_0.rst)). The commits after
fe0fdf6 up to ec4cccb change only the records, this README, the tools' notes
and the picture's PNG date chunks. `make signoff` on a fresh clone of aaa245c
gave `SIGNOFF PASS` as well, with every own check passing and the checkout
left unmodified ([r11](runs/r11_signoff_at_v1_0.rst)).

The testbench of releases 1.0 and 1.1 changed after their sign-off: since run
[r21](runs/r21_bench_any_period.rst) it runs at any `clk` period and walks
`reg_clk`'s phase against `clk` (see Release 1.2). Before, the register-port
crossing, the core reset sequence and the port-reset sweep had been simulated
at one phase only. Their RTL and layouts are unchanged, every run passes with
the new bench at both releases' own period and at others, with coverage and
mutant counts unchanged, and run [r24](runs/r24_signoff_three_releases.rst)
signed both off again with it, with final DEFs byte-equal to run r20's.

Chip integration takes the block as views. `make views` builds those of
release 1.0 into `build/views/` from the final layout: the merged GDS, the
abstract, timing models at SS and FF, SPEF at both corners, the netlists for
LVS and for simulation, the signed-off SDCs, the pin order and the slice
script. The abstract and both models are also committed in `views/`, and
the sign-off run holds them equal to the built ones. The integration notes
(`doc/integration.rst`) tell the chip team how to instantiate, clock, reset,
program, power, route over and scan the block, and what changed in releases
1.1 and 1.2.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | setup WNS +90.8 ps, TNS 0 | [r10](runs/r10_release_1_0.rst) |
| Hold | met at FF, 8 ps uncertainty | hold WNS +3.0 ps | [r10](runs/r10_release_1_0.rst) |
| Scan shift at 200 MHz | met | setup WNS +262.7 ps at SS | [r10](runs/r10_release_1_0.rst) |
| Iteration time | at most 1,152 cycles | 1,085 cycles (`FIGURE iteration_cycles 1085`) | bench run `test=workload`, [r10](runs/r10_release_1_0.rst) |
| Size | about 50,000 cells, at most 100,000 | 48,913 cells after synthesis, 54,282 routed (taps, fill and macros left out) | [r10](runs/r10_release_1_0.rst) |
| Outline | 2:1, long edge south, 52% utilization, die at most 53,400 um2 | die 326.70 x 163.35 um (53,366 um2), fixed in the floorplan settings, 52.07% at the floorplan | [r10](runs/r10_release_1_0.rst) |
| Slices | every slice register in its slice, within 2 um of its site | 12,544 registers, all on their site after routing | [r10](runs/r10_release_1_0.rst) |
| SLVT share | at most 32% of cells | 1.3% | [r10](runs/r10_release_1_0.rst) |
| Scan | eight chains | 8 chains of 1,777 to 1,778 flops, one lockup latch; all shift in simulation | [r10](runs/r10_release_1_0.rst) |
| Layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, no router or DRC violation | [r10](runs/r10_release_1_0.rst) |
| Static IR drop | at most 2% per rail | 0.35% (estimate: typical-only macro views) | [r10](runs/r10_release_1_0.rst) |
| Power | none given | 90.2 mW in the sustained workload (estimate) | [r10](runs/r10_release_1_0.rst) |
| Port budgets | the specification's port delays | all met in sign-off; the models' margins are in the integration notes | [r10](runs/r10_release_1_0.rst) |
| Sign-off | `SIGNOFF PASS` and the project's checks | `SIGNOFF PASS` with the release bars, own checks pass | [r10](runs/r10_release_1_0.rst) |

The figures of this table name the run that made them; the run records in
`runs/` give the details. Release 1.1 changes these figures (run
[r12](runs/r12_release_1_1_eco.rst), `make eco-signoff`):

| Target | Specification | Release 1.1 |
|---|---|---|
| Core clock | 1.0 GHz at SS | setup WNS +78.1 ps, TNS 0 |
| Hold | met at FF | hold WNS +3.0 ps |
| Scan shift at 200 MHz | met | setup WNS +241.2 ps at SS |
| Iteration time | at most 1,152 cycles | 1,085 cycles |
| Size | about 50,000 cells, at most 100,000 | 54,819 routed (698 added, 161 removed by the ECO) |
| ECO goals | cells added at most 730, removed at most 170, none moved, nets rerouted at most 2,300 | 698, 161, 0, 2,191 |
| Scan | eight chains | 8 chains of 1,788 to 1,789 flops; all shift in simulation |
| SLVT share | at most 32% of cells | 1.3% |
| Static IR drop | at most 2% per rail | 0.36% (estimate) |
| Power | none given | 90.5 mW in the sustained workload (estimate) |
| Sign-off | `SIGNOFF PASS` and the project's checks | `SIGNOFF PASS` with the release bars from a clean checkout, own checks pass ([r13](runs/r13_release_1_1.rst)) |

The 1,200 MHz grade changes these figures (run
[r23](runs/r23_release_1_2.rst), `make release` from a clean checkout of
e285682, against release 1.1 of run [r14](runs/r14_signoff_both_releases.rst)):

| Target | Specification | 1,200 MHz grade |
|---|---|---|
| Core clock | 833 ps at SS, 30 ps uncertainty, 5% OCV | setup WNS +39.1 ps, TNS 0 (release 1.1: +78.1 ps at 1,000 ps) |
| Hold | met at FF, 8 ps uncertainty | hold WNS +4.0 ps |
| Scan shift at 200 MHz | met | setup WNS +212.0 ps at SS |
| Port budgets | the specification's port delays in ps: 403 ps for the streams, 353 ps for the handshakes, 303 ps for the status inside the block | all met in sign-off; worst margins +96.5 ps input stream, +145.4 ps output stream, +55.5 ps handshake inputs, +101.2 ps handshake outputs, +111.4 ps status (router's timer, [r22](runs/r22_register_port_region.rst)) |
| Register port | 2,080 ps inside the block at 4.0 ns | clock to output 226 ps below release 1.1's at SS in the models ([r22](runs/r22_register_port_region.rst)) |
| Iteration time | at most 1,152 cycles | 1,085 cycles (0.90 us) |
| Size | about 50,000 cells, at most 100,000 | 50,149 cells after synthesis, 56,500 routed |
| Outline | release 1.0's, die at most 53,400 um2 | 326.70 x 163.35 um, pins, pin order and abstract equal to release 1.0's; 53.5% utilization |
| SLVT share | at most 32% of cells | 4.7% |
| Slices | every slice register within 2 um of its site | all on their site |
| Scan | eight balanced chains that shift | 8 chains of 1,788 to 1,789 flops; all shift in simulation |
| Synchronizers | stages abutted, MTBF given | all five pairs abutted with no buffer; lowest MTBF 1.4e11 years for four blocks ([r16](runs/r16_synchronizer_mtbf.rst)) |
| Testbench at 833 ps | every run passes | 12 runs pass on the RTL, and all 24 items of the gate-level check on both netlists; 100% of lines and branches; 29 of 30 mutants and 16 of 20 control mutants caught |
| Static IR drop | at most 2% per rail | 0.49% (estimate) |
| Power | none given | 104.1 mW in the sustained workload (estimate; release 1.1: 90.5 mW) |
| Sign-off | `SIGNOFF PASS` and the project's checks | `SIGNOFF PASS` with the release bars from a clean checkout, own checks pass ([r23](runs/r23_release_1_2.rst)) |

Releases 1.3 and 1.4 change these figures against the grade (runs
[r26](runs/r26_release_1_3_layout.rst), [r27](runs/r27_release_1_4_eco.rst),
[r28](runs/r28_release_1_3.rst) and [r31](runs/r31_release_1_4.rst), from
the release runs of the clean checkouts of f776a5b and af0bfa3):

| Target | Specification | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Core clock | 833 ps at SS, 30 ps uncertainty, 5% OCV | setup WNS +24.1 ps, TNS 0 | +24.1 ps, TNS 0 |
| Hold | met at FF, 8 ps uncertainty | hold WNS +4.0 ps | +4.0 ps |
| Placement seeds | setup and hold met at seeds 1, 2 and 3 (router's final report) | +21.6/+5.3, +34.5/+2.3, +3.8/+5.3 ps | the layout of release 1.3 |
| Spares | about 1% of cells, every ECO-unit register within about 20 um of a cluster | 576 cells in 32 clusters (1.01%), farthest register 15.6 um | 15 spares used, 561 left |
| Metal-only change | only M1 to M5 and V1 to V5 change | none | no cell added, removed, resized or moved; 46 nets rerouted; M6 to M9, V6 to V8, clock tree and base layers held |
| Iteration time | at most 1,152 cycles | 1,085 cycles | 1,085 cycles |
| Size | about 50,000 cells, at most 100,000 | 50,149 after synthesis, 57,123 placed | 50,196 resynthesized, 57,123 placed |
| Outline, pins, abstract | release 1.0's | equal | equal |
| SLVT share | at most 32% of cells | 10.5% | 10.5% |
| Testbench at 833 ps | every run passes | 12 runs, 24 gate-level runs; 630/630 lines, 270/270 branches; mutants 29/30, 16/20 | 12 runs with the clear checks, 24 gate-level runs; the same coverage and mutants; 13 of 13 line mutants |
| Power | none given | 104.3 mW (estimate) | 104.3 mW (estimate) |

## What is closed and what is open

The RTL was frozen at commit 5001e5b and changed after that for two faults of
the design review (rows R12 and R13), at commit 6898fa0: the merge now
restarts a row's pair when the edge that it names returns, so the second
minimum can rise again, and both resets are synchronized for assertion as well
as release, so every handshake output comes from a register. The outline of
that RTL is fixed in the floorplan settings. Hold is repaired only where it
is missed, which took the routed design from 2,417 hold buffers to 810, and a
scripted stage mends the last misses on the routed database.

Closed: the specification (`doc/plan.rst`), the interface description
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review table (`doc/design_review.rst`), the generated code, schedule
and reference model, the RTL at full size at 16 and 8 lanes, the testbench
(12 runs in both simulators and at both lane counts, 100% line and branch
coverage, mutant bars met, clock gating checked by the bench runner), the
constraints of both modes, synthesis with an equivalence proof, the layout
from floorplan to a routed, filled GDS that passes the sign-off command and
the project's own checks, and the hand-off views (`make views`), whose
abstract and timing models are committed in `views/`. For release 1.1: the
register specification, the patches (RTL, bench, model, generator, cases),
the scripted ECO on the routed 1.0 database, its sign-off configuration
with the frozen check and goals, the 1.1 views with the abstract held
equal to 1.0's, and the integration notes on what changed. For the 1,200 MHz
grade: its constraints, the timing of release 1.0's database at 833 ps with
each path split into cell and wire delay (run r15), the synchronizer MTBF from
a circuit simulation of the flip-flops (run r16), the specification's section
on the grade and review rows R14 to R17, synthesis at 833 ps with its
equivalence proof, the floorplan changes, the register port held at its pins
(review row R19), the layout to a routed GDS, its sign-off with the release
bars from a clean checkout, the project's own checks on it, its views and
committed models, the readable picture, and the integration notes on how its
port timing differs from release 1.1's. The testbench runs at any `clk`
period and walks `reg_clk`'s phase against `clk`, with the latency ranges of
the interface description checked (review row R18). For release 1.3: the
cause of the grade's seed-3 miss and its fix (row R22, run r25), the spare
plan in the specification and the integration notes, the spare insertion by
query with its check (row R23), the layout at seeds 1, 2 and 3, the views with
the derates in the models' arcs, and the picture with the clusters (run r26).
Its tree step now runs the grade's through a hook in place of a copy, with
the clock tree databases of seeds 1 and 3 byte-equal to the copy's (run
[r34](runs/r34_tree_step_hook.rst)).
For release 1.4: the specification of the clear (row R21), the patches with
the bench's clear checks, coverage, mutants and the line mutants, the netlist
change by hand on spares with the routing of its nets alone and the splice
(row R20), the proofs and the views (run r27), the sign-off with the release
bars from a clean checkout (run r31), `make signoff` of all five releases
from one clean checkout (run r33), the count of the endpoints that each
exception covers, which explains the rise of the excepted endpoints from 488
to 1,000 by the 128 counter flops that the clear reaches, and the line
mutants judged by each of the clear's runs (13, 11, 11 and 4 of 13 caught by
`registers`, `port_reset`, `first_cycle` and `core_reset`; run r32).

Open:

* Review row R12: the 16-bit row summary keeps one ordinal, so the decoder
  corrects less noise than offset min-sum that keeps every edge's message. In
  64 codewords per level (`make frame-errors`), both correct every codeword up
  to a noise standard deviation of 0.42; at 0.44 the decoder misses 3 and at
  0.46 it misses 59, against 0 and 8.
* Power, IR drop and the timing of macro paths are estimates, because the
  SRAM macros have typical-only timing views. The timing models' clock to
  output arcs of releases 1.0 to 1.2 carry no derate; those of releases 1.3
  and 1.4 do. No chip-level run has used the views yet.
* Hold at FF is met by 3.0 ps, at a stream input port. In the timing
  models, which take the ports as driven with no delay, hold at the stream
  data inputs misses by up to 8.1 ps at FF; with the specification's port
  driver it is met by 5.5 ps.
* The sign-off command refuses the clock-gate watcher in its bench, so its
  runs leave the gating rule unchecked, and two gating mutants survive its
  mutant check. The project's bench runner checks the rule.
* Release 1.1: the status outputs' clock to output grows by up to 29.1 ps
  at SS in the timing models, within the 500 ps budget, and the worst setup
  slack falls from +90.8 ps to +78.1 ps, on a lane path whose launching
  clock leaf took new sinks (run r12). The ECO's frozen check waives the
  161 swept gates by name, from the sweep report of run r12, so any change
  to the patch or the ECO stage needs that list written again. The router's
  repair moved a held 1.0 cell by one site, which the ECO stage puts back.
* The patched testbench checks the exact edge at which `CORRECTED` changes
  only in its registers run, and its check during the next codeword's
  decode proves little when that decode runs no iteration.
* Release 1.2: hold is met by 4.0 ps. The register port region met every bar
  at the flow's placement seed, but with another seed the layout missed setup
  by 3.8 ps on the handshake path from `out_ready`, where the layout without
  the region kept +34.8 ps; run r25 found the cause, which release 1.3 fixes. The stream
  inputs' setup requirement at SS grows by up to 113 ps against release 1.1
  in the models, inside the stream budget (integration notes). Power rises to
  104.1 mW (estimate).
* Testbench: the range check of a request raised as both resets are released
  allows one edge for the synchronizers' window, so at 1.0 ns it did not fail
  on a copy with a third synchronizer stage, which the other two range checks
  caught (run r21). The bench's own timing is ideal: the 50 ps window stands
  for the synchronizers' setup and hold, and zero-delay simulation never
  resolves a sample late.
* Release 1.3: at placement seed 3 setup is met by only 3.8 ps at the
  router's final report, on the handshake path from `out_ready`, whose
  register takes its clock 39 ps before the reference at SS; the sign-off
  command ran at the flow's seed only. The spares' `dont_touch` is not in
  the DEF; `make spares-check-final` reads it from the final database (576 of
  576 held, and it failed on the placed database, whose 64 spare flip-flops
  are not held yet). Release 1.4's database is read back from its DEF and so
  holds none; the metal-only stage starts from the DEF and needs none.
  Release 1.2 keeps the kit's SRAM views and so its seed-3 miss; its layout at
  the flow's seed is not affected (run r25).
* Release 1.4: the netlist change names repair buffers and nets of release
  1.3's layout at the flow's seed (DEF 046ee125304e), so another layout of
  release 1.3 needs its pin lists derived again; the stage stops on a cell or
  pin that is missing. The router's top layer stays M7 and the changed nets
  are held to M2 to M5 by their routing range, because with M5 as the top
  layer the router removed their M6 wire. Nine wire ends of two nets' kept
  branches stay open. The timing models are up to 9.2 ps more pessimistic on
  clock latency than release 1.3's, for the same layout: they are written
  from the database read back from the spliced DEF, whose extraction splits
  the wires into more parasitic nodes, and release 1.3's own DEF read back
  the same way moves its model alike (run
  [r32](runs/r32_exception_ends_and_models.rst)). Which of the two is nearer
  sign-off's timing was not measured beyond the mean clock arrival. The edited netlist is
  proved against the resynthesized one, since a proof against the RTL gave no
  answer (the sign-off command's own equivalence check compares it with the
  resynthesized netlist too). The bench runner's `--quick-build` option (an
  unoptimized Verilator build) is not in the testbench guide's option table,
  which is locked.
* CI runs release 1.4's bench at 833 ps and release 1.3's flow through
  placement in place of release 1.2's, which only `make signoff` runs now.
* Release 1.2: the SLVT estimate of review row R16 (run r15) was made while
  the first layout of the grade ran, not before it. The synchronizer MTBF
  assumes abutted flip-flops with 1 fF of wire; the grade's own QN nets were
  not extracted into the simulation, which ran at SS only.

## Building and testing

The test command is

    make ci

It runs the model and generator tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench at 8 lanes, synthesis, the equivalence
proof, the layout through detailed placement with the placement and supply
checks, the floorplan, scan and slice checks, the early sign-off run on
the placed design, the lock, design and bench checks of the release 1.1
configuration on the patched copy, the equivalence proof of the 1,200 MHz
grade's netlist, release 1.3's layout of that netlist through detailed
placement with its spares and the floorplan, scan, slice, synchronizer and
spare checks, release 1.3's early sign-off run, and release 1.4's model tests
and the sign-off command's lock, design and bench checks of its patched copy,
which run the bench at 833 ps. Release 1.2's own layout and its bench at 833
ps run only in `make signoff` now, since release 1.3 runs the same flow with
the spares added and release 1.4's bench runs release 1.2's with the clear
checks added. It took 19 minutes on 15 cores from a fresh clone of eaecf71,
with an empty HOME, alone on the machine (28 minutes at ff1300d beside two
sign-off runs of run r33). CI runs it through
`.ci/run`, which first installs the system packages that are missing (make,
g++, Verilator, Python, pip, patch) with apt-get, checks the sign-off command and the
team tools, and installs the Python packages in `requirements.txt`.

Other targets:

| Target | What it does |
|---|---|
| `make` | the layouts of releases 1.0 to 1.4 to GDS, the placed-timing reports, the pictures and the placement checks |
| `make gen` | regenerates the code tables, the schedule and the test cases |
| `make frame-errors` | the model's frame error rate against full min-sum (outside CI, about a minute) |
| `make bench`, `make bench-lanes8`, `make bench-four-state` | the testbench in the two-state and four-state simulators |
| `make bench-periods` | every run of release 1.0 at 1.0 and 0.833 ns and of release 1.1 at 1.0, 0.9, 0.833 and 0.75 ns |
| `make synth`, `make equiv`, `make synth-cells` | synthesis, the equivalence proof, cells by unit |
| `make place report check` | layout through detailed placement, its reports and checks |
| `make early` | the sign-off command's early run on the placed design |
| `make views` | the hand-off views of release 1.0 in `build/views/` from the final layout |
| `make eco-source`, `make eco-final` | the patched copy of release 1.1, and its ECO on the routed 1.0 database to GDS |
| `make eco-views` | the hand-off views of release 1.1 in `build/eco/views/`, with the abstract held equal to 1.0's |
| `make eco-bench`, `make eco-ci` | the patched testbench, and the ECO configuration's lock, design and bench checks |
| `make grade-synth`, `make grade-equiv` | synthesis of the patched copy at 833 ps and its equivalence proof |
| `make grade-place`, `make grade-final`, `make grade-check`, `make grade-early` | the 1,200 MHz grade's layout through placement or to GDS, its placement checks and early sign-off run |
| `make grade-views`, `make grade-picture` | the grade's views in `build/grade/views/`, with the abstract held equal to 1.0's, and its picture |
| `make grade-budgets` | release 1.0's database timed at the grade's constraints, with the paths split into cell and wire delay |
| `make spares-place`, `make spares-final` | release 1.3, the grade with spare cells, laid out through placement or to GDS, with the list of spare cells `spares.csv` beside the DEF |
| `make spares-check`, `make spares-check-final` | the floorplan, scan, slice, synchronizer and spare checks on release 1.3's placed or final layout |
| `make spares-early`, `make spares-views`, `make spares-signoff` | release 1.3's early sign-off run, its views in `build/spares/views/` with the abstract held equal to 1.0's, and its whole sign-off run with the project's own checks |
| `make metal-source`, `make metal-bench`, `make metal-line-mutants` | release 1.4's patched copy in `build/metal/src`, its bench at 833 ps and 1.0 ns, and the mutants of the RTL patch's own lines, each judged by all four of the clear's runs |
| `make metal-exception-ends` | the endpoints that each path exception covers on the layouts of releases 1.3 and 1.4, in both modes, listed in `build/metal/exception_ends/` |
| `make metal-synth`, `make metal-equiv`, `make metal-eco`, `make metal-final`, `make metal-views` | release 1.4's resynthesis and proofs, the metal-only ECO on release 1.3's layout, its GDS and timing, and its views |
| `make signoff` | all five layouts and their views, a whole sign-off run of each configuration, three at a time, and the project's own checks on each layout |
| `make release` | release 1.4: its sign-off run with the release bars, its own checks and views |
| `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0` | the same for releases 1.3, 1.2, 1.1 and 1.0 |

Build products go to `build/`, which can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools, the open tools of the
OpenROAD flow (OpenROAD, KLayout), Verilator, Python 3 with NumPy and pytest,
and the ASAP7 kit of the flow. `tools/README.rst` names the tools, their
versions and which one runs each step. All tool-specific commands and options
live in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review, layout picture |
| `eco/` | release 1.1 as patches against the frozen sources, release 1.4 as patches on top of them in `eco/metal/`, the make includes of both ECOs and their guide |
| `grade/` | the make include of the 1,200 MHz grade |
| `spares/` | the make include of release 1.3, the grade with spare cells |
| `sim/` | the circuit simulation deck of the synchronizer flip-flops |
| `rtl/` | SystemVerilog RTL, one module per file, and the generated code and schedule packages |
| `model/` | bit-exact reference model and the generated tables |
| `scripts/` | generators, bench runner, cell count and layout checks |
| `tb/` | testbench, macro models, the clock-gate cell model for simulation, and the pending list of the bench |
| `tests/` | model tests and the test cases (`tests/cases/`) |
| `constraints/` | SDC of the modes `func` and `shift`, at 1.0 GHz and for the 1,200 MHz grade |
| `flow/` | floorplan, pin order, power grid, scan, slice and placement scripts, the functional ECO scripts, and the grade's settings and placement scripts |
| `tools/` | tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of release 1.0, the 1.1 ECO and the 1,200 MHz grade, their shared settings and the locked limits |
| `runs/` | table of runs and their records |
| `views/` | committed abstract and timing models of the block, generated by `make views`, and the 1.1 and 1.2 timing models, generated by `make eco-views` and `make grade-views` |

# Lastovo-LDPC

Lastovo-LDPC is a column-layered offset min-sum LDPC decoder for the enterprise
SSD controller. It decodes one fixed quasi-cyclic code (16,384 bits, rate 7/8,
128-bit circulants in 128 block columns and 16 block rows) from 3-bit soft
reads and returns the 1,792-byte payload with a status. Sixteen lanes take one
residue class of a block column a cycle, and a monitor counts unsatisfied
checks to stop at zero or give up when the count stops falling. The block
`lastovo` is hardened flat on ASAP7 with ten SRAM macros and its datapath
registers placed in 16 lane slices. Six releases are current, each with a
sign-off configuration: 1.0 (`lastovo`), 1.1 (`lastovo_eco`), 1.2
(`lastovo_1200`), 1.3 (`lastovo_spares`), 1.4 (`lastovo_metal`) and 2.0
(`lastovo_compact`).

![Layout of release 2.0 by unit and slice](doc/layout_2_0.png)

Release 2.0, the compact derivative, has release 1.4's function at 1.0 GHz
in a die 15% smaller than release 1.0's, with `CORRECTED` mended after a core
reset seen at one `clk` edge. It is a new part rather than a drop-in
replacement. It is signed off at commit a716903 (run
[r41](runs/r41_release_2_0.rst)). The picture shows its layout by unit and by lane slice
(run [r39](runs/r39_release_2_0_corrected_count.rst)), and the pictures of releases
1.0, 1.2 and 1.3 are in `doc/` beside it.

## Targets and results

The figures of a column come from the run named at its head unless a cell
names its own. Releases 1.0, 1.1 and 2.0 run `clk` at 1,000 ps, and releases
1.2 to 1.4 at 833 ps. A dash marks a target that does not apply to the
release or whose figure is not repeated here. The Lastovo-LDPC release notes
give the history of each release.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 2.0 |
|---|---|---|---|---|---|---|---|
| Figures from run | | [r10](runs/r10_release_1_0.rst) | [r12](runs/r12_release_1_1_eco.rst) | [r23](runs/r23_release_1_2.rst) | [r28](runs/r28_release_1_3.rst) | [r31](runs/r31_release_1_4.rst) | [r41](runs/r41_release_2_0.rst) |
| Core clock | 1.0 GHz (1.2 to 1.4: 833 ps) at SS, 30 ps uncertainty, 5% OCV | setup WNS +90.8 ps, TNS 0 | +78.1 ps, TNS 0 | +39.1 ps, TNS 0 | +24.1 ps, TNS 0 | +24.1 ps, TNS 0 | +106.9 ps, TNS 0 |
| Hold | met at FF, 8 ps uncertainty | hold WNS +3.0 ps | +3.0 ps | +4.0 ps | +4.0 ps | +4.0 ps | +2.8 ps |
| Scan shift | 200 MHz, met at SS | setup WNS +262.7 ps | +241.2 ps | +212.0 ps | — | — | +227.9 ps |
| Placement seeds | setup and hold met at seeds 1, 2 and 3 (router's final report) | — | — | — | +21.6/+5.3, +34.5/+2.3, +3.8/+5.3 ps ([r26](runs/r26_release_1_3_layout.rst)) | the layout of release 1.3 | +95.8/+4.6, +97.4/+5.2, +61.5/+5.1 ps ([r39](runs/r39_release_2_0_corrected_count.rst)) |
| Port budgets | external delays of 400 ps (streams), 450 ps (handshakes) and 500 ps (status), which leave 570, 520 and 470 ps inside the block at 1.0 ns and 403, 353 and 303 ps at 833 ps | met in sign-off | — | met, worst margin +55.5 ps at the handshake inputs ([r22](runs/r22_register_port_region.rst)) | — | — | met, no input path below the block's worst setup slack of +106.9 ps, outputs +201.8 ps at `out_valid` |
| Register port | 2,080 ps inside the block at 4.0 ns | met in sign-off | — | clock to output 226 ps below release 1.1's at SS in the models ([r22](runs/r22_register_port_region.rst)) | — | — | met in sign-off |
| Iteration time | at most 1,152 cycles | 1,085 cycles (bench run `test=workload`) | 1,085 cycles | 1,085 cycles (0.90 us) | 1,085 cycles | 1,085 cycles | 1,085 cycles |
| Die area | 2:1, long edge south, at most 53,400 um2 (2.0: 45,360 um2) | 326.70 x 163.35 um (53,366 um2) | release 1.0's | release 1.0's | release 1.0's | release 1.0's | 300.78 x 150.39 um (45,234 um2) |
| Utilization | 52% | 52.07% at the floorplan | — | 53.5% | — | — | 61.8% at the floorplan, target 62% |
| Pins and abstract | release 1.0's (2.0: its ports, pin edges and pin order) | — | unchanged | equal | equal | equal | its own abstract with release 1.0's ports, edges and order |
| Cells | about 50,000, at most 100,000 (taps, fill and macros left out) | 48,913 after synthesis, 54,282 routed | 54,819 routed | 50,149 after synthesis, 56,500 routed | 50,149 after synthesis, 57,123 placed | 50,196 resynthesized, 57,123 placed | 50,174 after synthesis, 57,083 routed |
| ECO goals | at most 730 cells added and 170 removed, none moved, at most 2,300 nets rerouted | — | 698, 161, 0 and 2,191 | — | — | — | — |
| Spare cells | about 1% of cells, every register of the ECO units within about 20 um of a cluster | — | — | — | 576 cells in 32 clusters (1.01%), farthest register 15.6 um ([r26](runs/r26_release_1_3_layout.rst)) | 15 used, 561 left ([r27](runs/r27_release_1_4_eco.rst)) | 558 cells in 31 clusters (0.98%), farthest register 14.7 um at seeds 1 to 3 ([r39](runs/r39_release_2_0_corrected_count.rst)) |
| Metal-only change | only M1 to M5 and V1 to V5 change | — | — | — | — | no cell added, removed, resized or moved, 46 nets rerouted, M6 to M9, V6 to V8, clock tree and base layers held ([r27](runs/r27_release_1_4_eco.rst)) | — |
| Slices | every slice register in its slice, within 2 um of its site | 12,544 registers, all on their site after routing | — | all on their site | — | — | 12,544 registers, all on their site |
| SLVT share | at most 32% of cells | 1.3% | 1.3% | 4.7% | 10.5% | 10.5% | 2.5% |
| Scan | eight balanced chains that shift | 8 chains of 1,777 to 1,778 flops and one lockup latch, all shift in simulation | 8 chains of 1,788 to 1,789 flops, all shift | 8 chains of 1,788 to 1,789 flops, all shift | — | — | 8 chains of 1,788 to 1,789 flops, all shift |
| Layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, no router or DRC violation | — | — | — | — | signals on M2 to M7, no router or DRC violation |
| Synchronizers | stages abutted, MTBF given | — | — | all five pairs abutted with no buffer, lowest MTBF 1.4e11 years for four blocks ([r16](runs/r16_synchronizer_mtbf.rst)) | — | — | all five pairs abutted with no buffer, lowest MTBF 1.4e17 years for four blocks ([r39](runs/r39_release_2_0_corrected_count.rst)) |
| Testbench | every run passes | — | — | at 833 ps 12 runs, 24 gate-level items on both netlists, 630/630 lines, 270/270 branches, mutants 29/30 and control mutants 16/20 | 12 runs, 24 gate-level items, the same coverage and mutants | 12 runs with the clear checks, 24 gate-level items, the same coverage and mutants, 13 of 13 line mutants ([r32](runs/r32_exception_ends_and_models.rst)) | at 1,000 ps 12 runs, `core_reset` with 41 one-edge resets during decode that check `CORRECTED`, 24 gate-level items, 634/634 lines, 272/272 branches, mutants 29/30 and 16/20 |
| Static IR drop | at most 2% per rail | 0.35% (estimate) | 0.36% (estimate) | 0.49% (estimate) | — | — | 0.42% (estimate) |
| Power | none given | 90.2 mW in the sustained workload (estimate) | 90.5 mW (estimate) | 104.1 mW (estimate) | 104.3 mW (estimate) | 104.3 mW (estimate) | 90.7 mW (estimate) |
| Sign-off | `SIGNOFF PASS` and the project's checks | `SIGNOFF PASS` with the release bars, own checks pass | the same ([r13](runs/r13_release_1_1.rst)) | the same | the same | the same | `SIGNOFF PASS` with the release bars, own checks pass |

## What is closed and what is open

Closed:

* Release 1.0: the specification, interface description, integration notes and design review, the reference model, the RTL at 16 and 8 lanes, the testbench (12 runs in both simulators and at both lane counts, 100% line and branch coverage, mutant bars met), the constraints, synthesis with its proof, the routed GDS and the views ([r10](runs/r10_release_1_0.rst), [r11](runs/r11_signoff_at_v1_0.rst)).
* Release 1.1: the two registers with their patches, the scripted ECO on release 1.0's routed database with its frozen check and goals, and the views with release 1.0's abstract ([r12](runs/r12_release_1_1_eco.rst), [r13](runs/r13_release_1_1.rst), [r14](runs/r14_signoff_both_releases.rst)).
* Release 1.2: the specification's section on the grade with review rows R14 to R19, the grade's budgets ([r15](runs/r15_grade_budgets.rst)) and synchronizer MTBF ([r16](runs/r16_synchronizer_mtbf.rst)), the bench at any `clk` period ([r21](runs/r21_bench_any_period.rst)), the register port at its pins ([r22](runs/r22_register_port_region.rst)), and the layout, views and sign-off ([r23](runs/r23_release_1_2.rst), [r24](runs/r24_signoff_three_releases.rst)).
* Release 1.3: the cause of the seed-3 miss ([r25](runs/r25_seed_three.rst)), the spares with their check, the layout at three seeds and the derated models ([r26](runs/r26_release_1_3_layout.rst)), sign-off ([r28](runs/r28_release_1_3.rst)) and the tree step as a hook ([r34](runs/r34_tree_step_hook.rst)).
* Release 1.4: the counter clear, its netlist change on spares with its routing and proofs ([r27](runs/r27_release_1_4_eco.rst)), sign-off ([r31](runs/r31_release_1_4.rst)), the endpoints of each exception and the line mutants of each run ([r32](runs/r32_exception_ends_and_models.rst)), and `make signoff` of all five releases ([r33](runs/r33_signoff_five_releases.rst)).
* Release 2.0: the specification's section on the derivative with its outline, pin-escape count and densities, the layout in its first floorplan at three seeds with its congestion map ([r35](runs/r35_release_2_0_layout.rst)), its views, review rows R24 and R25, its first whole sign-off run ([r36](runs/r36_release_2_0_signoff.rst)), sign-off with the release bars at cf54b28 ([r37](runs/r37_release_2_0.rst)), and `make signoff` of all six releases from one clean checkout with the DEFs of 1.0 to 1.4 unchanged ([r38](runs/r38_signoff_six_releases.rst)). Synthesis of every patched copy runs one shared rule, and the netlists of releases 1.1 to 1.4 came out byte-equal ([r36](runs/r36_release_2_0_signoff.rst)).
* Release 2.0's corrected-bit count: its first stage is cleared by the core reset, run `core_reset` checks `CORRECTED` after 41 one-edge resets during decode and fails on release 1.4's RTL at 16 and 8 lanes, the layout at three seeds ([r39](runs/r39_release_2_0_corrected_count.rst)), the recorded figures ([r40](runs/r40_release_2_0_record.rst)), sign-off with the release bars at a716903 ([r41](runs/r41_release_2_0.rst)), and `make signoff` of all six releases from one clean checkout with every final DEF unchanged ([r42](runs/r42_signoff_six_releases_2.rst)).

Open:

* Release 2.0's spare reach relies on the tree's setup repair running without cell moves; with them, two registers ended 22.0 um from their cluster at seed 3 ([r35](runs/r35_release_2_0_layout.rst)).
* Release 2.0's slice band is 68% full and 5.6% of its die is over the router's capacity at global route, against 2.9% in release 1.0, which leaves less room for a later ECO's wires ([r39](runs/r39_release_2_0_corrected_count.rst)). Sign-off ran at the flow's seed only, and its hold margin inside is 2.8 ps, on a scan path between lanes.
* Releases 1.1 to 1.4 keep the fault of `CORRECTED` after a core reset seen at one `clk` edge, and were not laid out again (release notes, section Known limits). Release 2.0's `REVISION` still reads 0x0000_0104, so software cannot tell the mended count from the register.
* Release 2.0's mend clears only the first stage of the count. It relies on the loader taking no beat before edge B + 4, which the RTL holds and the bench checks. A beat at B + 3 would bring a stale sum back ([r39](runs/r39_release_2_0_corrected_count.rst)).
* The check of `CORRECTED` after one-edge resets hits the fault at 9 of its 41 reset points at 16 lanes and 4 at 8 lanes on release 1.4's RTL. Hard-decision changes are not seen at the ports, so a change of the schedule or pipeline moves the points that hit, and on the mended RTL the check cannot show that its resets still land on them.
* The 16-bit row summary keeps one ordinal (design review, row R12), so in 64 codewords per level the decoder misses 3 and 59 at a noise deviation of 0.44 and 0.46, against 0 and 8 for full offset min-sum (`make frame-errors`).
* Power, IR drop and the timing of macro paths are estimates, because the SRAM macros have typical-only timing views.
* The timing models of releases 1.0 to 1.2 carry no derate on their clock to output arcs, and no chip-level run has used any release's views yet.
* Release 1.0's hold at FF is met by 3.0 ps at a stream input port. In the timing models, with ideal port drivers, stream input hold misses by up to 8.1 ps at FF and is met by 5.5 ps with the specification's driver.
* The sign-off command refuses the bench's clock-gate watcher, so its runs leave the gating rule to the project's bench runner and two gating mutants survive its mutant check.
* Release 1.1's worst setup slack falls to +78.1 ps on a lane path whose clock leaf took new sinks, and its status outputs' clock to output grows by up to 29.1 ps at SS, inside the 500 ps budget ([r12](runs/r12_release_1_1_eco.rst)).
* Release 1.1's frozen check waives the 161 swept gates by name from run r12's sweep report, so a change to the patch or the ECO stage needs that list written again ([r12](runs/r12_release_1_1_eco.rst)).
* The router's repair in release 1.1's ECO moves a held 1.0 cell by one site, which the ECO stage puts back ([r12](runs/r12_release_1_1_eco.rst)).
* The patched testbench checks the exact edge at which `CORRECTED` changes only in its `registers` run, and the check during the next decode proves little when that decode runs no iteration.
* Release 1.2's hold is met by 4.0 ps, its stream inputs' setup requirement in the models grows by up to 113 ps against release 1.1 inside the stream budget, and power rises to 104.1 mW (estimate) ([r23](runs/r23_release_1_2.rst)).
* Release 1.2 keeps the kit's SRAM views and so misses setup by 3.8 ps at placement seed 3 on the `out_ready` path, though not at the flow's seed ([r25](runs/r25_seed_three.rst)).
* The bench's reset range check allows one edge for the synchronizer window, so at 1.0 ns it passed a copy with a third synchronizer stage that the other two checks caught ([r21](runs/r21_bench_any_period.rst)).
* The bench's own timing is ideal, with a 50 ps window for the synchronizers' setup and hold, and zero-delay simulation never resolves a sample late ([r21](runs/r21_bench_any_period.rst)).
* Release 1.3 meets setup at seed 3 by only 3.8 ps at the router's final report, on the `out_ready` path, whose register takes its clock 39 ps early at SS, and sign-off ran at the flow's seed only ([r26](runs/r26_release_1_3_layout.rst)).
* The spares' `dont_touch` is not kept in the DEF, so `make spares-check-final` reads it from release 1.3's final database (576 of 576 held), and release 1.4's database, read back from its DEF, holds none, which its metal-only stage does not need.
* Release 1.4's netlist change names buffers and nets of release 1.3's layout at the flow's seed (DEF 046ee125304e), so another layout of 1.3 needs its pin lists derived again, and the stage stops on a missing cell or pin ([r27](runs/r27_release_1_4_eco.rst)).
* Release 1.4's changed nets are held to M2 to M5 by their routing range under an M7 top layer, because with M5 as top layer the router removed their M6 wire, and nine wire ends of two kept branches stay open ([r27](runs/r27_release_1_4_eco.rst)).
* Release 1.4's models are up to 9.2 ps more pessimistic on clock latency than 1.3's for the same layout, and which is nearer sign-off was not measured beyond the mean clock arrival ([r32](runs/r32_exception_ends_and_models.rst)).
* Release 1.4's edited netlist is proved against the resynthesized netlist, because a proof against the RTL gave no answer ([r27](runs/r27_release_1_4_eco.rst)).
* The make rules of each release's layout checks, checks netlist and own checks repeat in `grade/grade.mk`, `spares/spares.mk` and `compact/compact.mk` with other folders; only the synthesis rule is shared.
* The bench runner's `--quick-build` option is not in the locked option table of the testbench guide.
* Release 1.2's SLVT estimate of review row R16 was made while the grade's first layout ran ([r15](runs/r15_grade_budgets.rst)), and the MTBF assumes abutted flip-flops with 1 fF of wire, at SS only, without the grade's extracted QN nets ([r16](runs/r16_synchronizer_mtbf.rst)).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. That script
installs the missing system packages (make, g++, Verilator, Python, pip,
patch) with apt-get, checks the sign-off command and the team tools, and
installs the Python packages in `requirements.txt`. You also need the
machine's `signoff` command, the tools under Tools below, Python 3 with NumPy
and pytest, and the ASAP7 kit of the OpenROAD flow. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

`make ci` runs the model and generator tests, the sign-off command's lock,
design, bench, coverage and mutant checks, the bench at 8 lanes, synthesis and
its equivalence proof, and release 1.0's layout through detailed placement
with its checks and early sign-off run. It then runs the lock, design and bench
checks of release 1.1's patched copy, the proof of the 1,200 MHz grade's
netlist, release 2.0's lock, design and bench checks at 1.0 ns, its synthesis,
proof and layout through detailed placement with its checks and early sign-off
run (`make compact-ci`), and release 1.4's
model tests and lock, design and bench checks, with the bench at 833 ps.
Release 2.0's layout runs release 1.3's flow with the spares, so release 1.3's
own layout, like release 1.2's layout and its bench at 833 ps, runs only in
`make signoff`. CI took 22 minutes on 15 cores from a fresh clone of
5c2cdca, with an empty HOME, alone on the machine.

| Target | What it does |
|---|---|
| `make` | the layouts of releases 1.0 to 1.4 and 2.0 to GDS, with reports, pictures and placement checks |
| `make gen`, `make frame-errors` | the code tables, schedule and test cases, and the frame error rate against full min-sum |
| `make bench`, `make bench-lanes8`, `make bench-four-state`, `make bench-periods` | the testbench at 16 and 8 lanes, in four states, and at several `clk` periods |
| `make synth`, `make equiv`, `make place`, `make early`, `make views` | release 1.0's synthesis, proof, placement, early sign-off run and views |
| `make eco-*`, `make grade-*`, `make spares-*`, `make metal-*`, `make compact-*` | the same steps for releases 1.1, 1.2, 1.3, 1.4 and 2.0 |
| `make signoff` | every layout and its views, a whole sign-off run of each of the six configurations, and the project's own checks on each layout |
| `make release` | release 2.0's sign-off run with the release bars, its own checks and views |
| `make release-1.4` to `make release-1.0` | the same for releases 1.4 to 1.0 |

Build products go to `build/`, which can be a link to a cache folder. The RTL
is in `rtl/`, the testbench in `tb/`, the reference model in `model/`, the
layout scripts in `flow/`, the sign-off configurations in `signoff/` and the
committed abstract and timing models in `views/`. The releases after 1.0 are
built from `eco/`, `grade/`, `spares/` and `compact/`, and `runs/` holds the
table of runs and their records.

## Tools

Synthesis, the router, the simulator and the equivalence check are the
team's tools. The open tools of the OpenROAD flow (OpenROAD, KLayout) and
Verilator do the rest. `tools/README.rst` names the tools, their versions and
the step that each one runs, and every command and option of the team's tools
is kept in `tools/`.

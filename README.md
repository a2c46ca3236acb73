# Lastovo-LDPC

Lastovo-LDPC is a column-layered offset min-sum LDPC decoder for the enterprise
SSD controller. It decodes one fixed quasi-cyclic code (16,384 bits, rate 7/8,
128-bit circulants in 128 block columns and 16 block rows) from 3-bit soft
reads and returns the 1,792-byte payload with a status. Sixteen lanes take one
residue class of a block column a cycle, and a monitor counts unsatisfied
checks to stop at zero or give up when the count stops falling. The block
`lastovo` is hardened flat on ASAP7 at 1.0 GHz, with ten SRAM macros and its
datapath registers placed in 16 lane slices.

![Routed layout](doc/layout.png)

## Releases

Each release is named by the commit that was signed off; the release notes
(`doc/release_notes.rst`) list them with the runs that signed them off. The
repository carries no tags, so use the commit.

### Release 1.1

Release 1.1 adds two read-only registers: `CORRECTED` (0x0D), the number of
code bits that the last decode changed against the hard decisions of their
reads, and `REVISION` (0x0E), which reads 0x0000_0101. It is made as an ECO
on the routed database of release 1.0 (`eco/README.rst`). The RTL, testbench,
test cases, flow scripts and settings of release 1.0 stay frozen; the change
is held as patches in `eco/`, which make applies to a copy under
`build/eco/`. The ports, pins, outline, macros, power grid, abstract and the
place of every 1.0 cell are unchanged. `make eco-views` builds the 1.1 views
into `build/eco/views/`, and the 1.1 timing models are committed as
`views/lastovo_1_1_ss.lib` and `views/lastovo_1_1_ff.lib`.

Release 1.1 is signed off at commit 39aa394. `make release` on a fresh
clone of that commit, with an empty build folder, built both layouts, the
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

Chip integration takes the block as views. `make views` builds those of
release 1.0 into `build/views/` from the final layout: the merged GDS, the
abstract, timing models at SS and FF, SPEF at both corners, the netlists for
LVS and for simulation, the signed-off SDCs, the pin order and the slice
script. The abstract and both models are also committed in `views/`, and
the sign-off run holds them equal to the built ones. The integration notes
(`doc/integration.rst`) tell the chip team how to instantiate, clock, reset,
program, power, route over and scan the block, and what changed in release
1.1.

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
equal to 1.0's, and the integration notes on what changed.

Open:

* Review row R12: the 16-bit row summary keeps one ordinal, so the decoder
  corrects less noise than offset min-sum that keeps every edge's message. In
  64 codewords per level (`make frame-errors`), both correct every codeword up
  to a noise standard deviation of 0.42; at 0.44 the decoder misses 3 and at
  0.46 it misses 59, against 0 and 8.
* Power, IR drop and the timing of macro paths are estimates, because the
  SRAM macros have typical-only timing views. The timing models' clock to
  output arcs carry no derate. No chip-level run has used the views yet.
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

## Building and testing

The test command is

    make ci

It runs the model and generator tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench at 8 lanes, synthesis, the equivalence
proof, the layout through detailed placement with the placement and supply
checks, the floorplan, scan and slice checks, the early sign-off run on
the placed design, and the lock, design and bench checks of the release 1.1
configuration on the patched copy. It took 13 minutes on 15 cores at commit 39aa394. CI runs it through
`.ci/run`, which first installs the system packages that are missing (make,
g++, Verilator, Python, pip, patch) with apt-get, checks the sign-off command and the
team tools, and installs the Python packages in `requirements.txt`.

Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, placement, placed-timing reports, the picture and the checks |
| `make gen` | regenerates the code tables, the schedule and the test cases |
| `make frame-errors` | the model's frame error rate against full min-sum (outside CI, about a minute) |
| `make bench`, `make bench-lanes8`, `make bench-four-state` | the testbench in the two-state and four-state simulators |
| `make synth`, `make equiv`, `make synth-cells` | synthesis, the equivalence proof, cells by unit |
| `make place report check` | layout through detailed placement, its reports and checks |
| `make early` | the sign-off command's early run on the placed design |
| `make views` | the hand-off views of release 1.0 in `build/views/` from the final layout |
| `make eco-source`, `make eco-final` | the patched copy of release 1.1, and its ECO on the routed 1.0 database to GDS |
| `make eco-views` | the hand-off views of release 1.1 in `build/eco/views/`, with the abstract held equal to 1.0's |
| `make eco-bench`, `make eco-ci` | the patched testbench, and the ECO configuration's lock, design and bench checks |
| `make signoff` | both layouts and their views, a whole sign-off run of each configuration and the project's own checks on each layout |
| `make release` | release 1.1: the ECO's sign-off run with the release bars, its own checks and views |
| `make release-1.0` | the same for release 1.0 |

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
| `eco/` | release 1.1 as patches against the frozen sources, the ECO's make include and its guide |
| `rtl/` | SystemVerilog RTL, one module per file, and the generated code and schedule packages |
| `model/` | bit-exact reference model and the generated tables |
| `scripts/` | generators, bench runner, cell count and layout checks |
| `tb/` | testbench, macro models and the clock-gate cell model for simulation |
| `tests/` | model tests and the test cases (`tests/cases/`) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pin order, power grid, scan, slice and placement scripts, and the functional ECO scripts |
| `tools/` | tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of release 1.0 and of the 1.1 ECO, their shared settings and the locked limits |
| `runs/` | table of runs and their records |
| `views/` | committed abstract and timing models of the block, generated by `make views`, and the 1.1 timing models, generated by `make eco-views` |

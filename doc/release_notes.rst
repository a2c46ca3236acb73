Lastovo-LDPC release notes
==========================

Each release is named by the commit that was signed off. The repository
carries no tags, so use the commit. Build a release from a fresh clone of
that commit, with an empty build folder, by the target given for it. The
later commits that the table names add only records, notes and pictures to
the signed-off commit.

======= ================= ============================ ==================== ================
Release Signed-off commit Build it with                Sign-off runs        Records up to
======= ================= ============================ ==================== ================
2.0     a716903           ``make release``             r39, r40, r41, r42   the commit that
                                                                            adds run r41
1.4     af0bfa3           ``make release-1.4`` (at     r27, r29, r31, r33,  the commit that
                          af0bfa3: ``make release``)   r38, r42             adds run r33
1.3     f776a5b           ``make release-1.3`` (at     r26, r28, r30, r33,  the commit that
                          f776a5b: ``make release``)   r38, r42             adds run r33
1.2     e285682           ``make release-1.2`` (at     r22, r23, r24, r33,  the commit that
                          e285682: ``make release``)   r38, r42             adds run r24
1.1     39aa394           ``make release-1.1`` (at     r12, r13, r14, r20,  the commit that
                          39aa394: ``make release``)   r24, r33, r38, r42   adds run r14
1.0     fe0fdf6           ``make release-1.0`` (at     r10, r11, r14, r20,  ec4cccb
                          fe0fdf6: ``make release``)   r24, r33, r38, r42
======= ================= ============================ ==================== ================

Run r42, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 8d5a780
with an empty build folder, gave ``SIGNOFF PASS`` with the release bars for
``lastovo``, ``lastovo_eco``, ``lastovo_1200``, ``lastovo_spares``,
``lastovo_metal`` and ``lastovo_compact``, every own check passed on each
layout, and the final DEFs were byte-equal to those of runs r33 (releases
1.0 to 1.4) and r39 (2.0). Run r38, the same command at cf54b28, judged
release 2.0's earlier layout.

Before release 2.0, run r33 (``make signoff SIGNOFF_ARGS=--release`` on a
fresh clone of 34f14a3 with an empty build folder) gave ``SIGNOFF PASS`` with the release bars for ``lastovo``,
``lastovo_eco``, ``lastovo_1200``, ``lastovo_spares`` and ``lastovo_metal``.
Every own check passed on each layout, and the final DEFs were byte-equal to
those of runs r24 (releases 1.0 to 1.2), r28 (1.3) and r31 (1.4). An earlier
attempt at 247e63d, run r30, lost release 1.1's routing check to the
out-of-memory killer with four sign-off runs on the machine.

Known limits
------------

* Releases 1.1 to 1.4: ``CORRECTED`` can read too high or too low after a
  core reset that is seen at one ``clk`` edge only, when the next codeword's
  first beat is taken at edge B + 4, the earliest. A hard-decision report of
  the abandoned decode is then added to the next codeword's count. The payload,
  ``LAST_STATUS`` and the counters are right. A reset held low across two
  rising ``clk`` edges or more, or a first beat offered after edge B + 4,
  avoids it. Release 2.0 does not have the fault.

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 has release 1.4's function at a ``clk`` frequency of 1.0 GHz,
laid out in a die 15% smaller than release 1.0's, of at most 45,360 um2. Its
sign-off configuration is ``lastovo_compact``. It keeps release 1.0's ports,
the edge of every pin and the pin order along each edge, but its outline, and
with it the position of every pin, is new. Release 2.0 is therefore a new part
and not a drop-in replacement for any earlier release.

Release 2.0 also mends the corrected-bit count at a core reset (see Known
limits): the first stage of the count is cleared by the reset, so
``CORRECTED`` counts the next codeword's own corrections after any core
reset. The RTL and the check at the end of testbench run ``core_reset`` are
patches in ``compact/``, which ``make compact-source`` applies to a copy on
top of release 1.4's (``build/compact/src``). ``REVISION`` still reads
0x0000_0104.

It is synthesized at 1.0 ns with release 1.0's constraints and laid out by
release 1.3's flow with 31 spare clusters, in a die of 300.78 x 150.39 um
(45,234 um2), and meets setup and hold at placement seeds 1, 2 and 3 (run
r39). Its synchronizer MTBF at 1,000 ps is at least 1.4e17 years for four
blocks (run r39).

Release 2.0 is signed off at commit a716903: ``make release`` on a fresh
clone with an empty build folder gave ``SIGNOFF PASS lastovo_compact: 31
passed`` with the release bars, and every own check passed (run r41). The
layout before the correction was signed off at cf54b28 (runs r35 to r38).

Release 1.4, the counter clear as a metal-only ECO
--------------------------------------------------

Release 1.4 adds a clear of the decode statistics to release 1.3, specified
in the Lastovo-LDPC interface description (section Clearing the counters) and
reviewed in design review row R21:

* A write of any value to ``CODEWORDS`` (0x08), which releases 1.0 to 1.3
  ignore, now clears ``CODEWORDS``, ``FAILURES``, ``ITERATIONS`` and
  ``DEC_CYCLES`` at the ``clk`` edge at which the core side performs it. A
  decode that stops at the edge of the clear is not counted. Firmware can
  start a count with it without a core reset. Interval statistics are still
  best taken as differences of the wrapping counters, since a decode that
  stops between a read and a clear is lost.
* ``REVISION`` reads 0x0000_0104.

Nothing else changes at the ports. The RTL, bench, model, generator and case
changes are patches in ``eco/metal/``, which ``make metal-source`` applies to
a copy on top of release 1.1's (``build/metal/src``).

The change is made by hand on release 1.3's routed netlist with 15 of its
spare cells, and only the masks of M1 to M5 and V1 to V5 differ. A session
from release 1.3's DEF routes the 46 changed nets on M2 to M5 with every other
net held, and their wiring is spliced into the DEF (``make metal-eco``, design review row
R20). The edited netlist proves equal to the resynthesized patched RTL, setup and hold
at 833 ps are those of release 1.3, and the views keep release 1.0's abstract
(run r27). Configuration ``lastovo_metal`` holds the ports, pins, pin order,
outline, clock tree and base layers against release 1.3's routed layout, and
the layers M6 to M9 and V6 to V8 as well.

Release 1.4 is signed off at af0bfa3. ``make release`` on a fresh clone with
an empty build folder gave ``SIGNOFF PASS lastovo_metal: 31 passed`` with the
release bars, and every own check passed (run r31). Earlier attempts at
3a11113 and 5092ccb failed only ``record`` (run r29). The commits after
af0bfa3 add records, documents and two reports, and make release 1.4's final
reports and views read release 1.3's marked SRAM views. The views come out
byte-equal (run r32).

Run r32 also counted the endpoints that each path exception covers. The
excepted endpoints rise from 488 to 1,000 by the 128 counter flops that the
clear reaches. The 13 mutants of the RTL patch's own lines were each judged by
all four of the clear's runs, and ``registers``, ``port_reset``,
``first_cycle`` and ``core_reset`` caught 13, 11, 11 and 4 of them.

Release 1.3, the base with spare cells
--------------------------------------

Release 1.3 is release 1.2 laid out again with 32 clusters of 18 spare cells
(576 cells, 1% of the block's cells), so that later fixes can be made in metal
alone. Its RTL, function, netlist, constraints, outline, pins, pin order and
abstract are release 1.2's, and ``REVISION`` reads 0x0000_0101, so it
replaces release 1.2 in place. ``make spares-final`` lays it out with
``flow/config_spares.mk``. The clusters are inserted after global placement
near the registers of the units that take ECOs, every such register within
20 um of one, which ``make spares-check-final`` checks (design review, row
R23). The Lastovo-LDPC
decoder specification (section Spare cells) gives the plan, and the
integration notes give the spare list that a chip team gets.

The layout reads the SRAM views marked as macros, which fixes the grade's
miss at placement seed 3 at its cause (design review, row R22, and run r25), and it meets setup and hold
at 833 ps at seeds 1, 2 and 3 (run r26). Its timing models carry sign-off's
derates in their delay arcs, which those of releases 1.0 to 1.2 lack. The
integration notes (section Release 1.3) say what that means at the top. The
tree step now runs the grade's through a hook in place of a copy, and the
clock tree databases of seeds 1 and 3 are byte-equal to the copy's (run r34).

Release 1.3 is signed off at commit f776a5b. Run r28, ``make release`` on a
fresh clone of that commit with an empty build folder, gave ``SIGNOFF PASS``
with the release bars (31 checks passed, nothing pending), every own check
passed and the views were built. Earlier runs at 443b6c6 and 3273bce passed
every check but ``record``, for want of the rows that 0ce96f5 and 247e63d add
to ``runs/signoff.csv``.

Release 1.2, the 1,200 MHz grade
--------------------------------

Release 1.2 is the 1,200 MHz grade of release 1.1. Its RTL, function and
testbench are release 1.1's, and it is laid out again for a ``clk`` period of
833 ps with every other target of the specification unchanged (the
Lastovo-LDPC decoder specification, section The 1,200 MHz grade). The
outline, pins, pin order, supply pins and abstract are release 1.0's, so it
replaces release 1.1 in place. ``REVISION`` reads 0x0000_0101 in it, as in
release 1.1, because the two behave alike at every port. The grade is named
release 1.2, or the 1,200 MHz grade of release 1.1, and its views carry the
layout run r22 in their headers.

``make grade-final`` synthesizes the patched copy at 833 ps and lays it out
with ``flow/config_1200.mk``, which changes against release 1.0 only what the
specification lists:

* the core reset synchronizer stands in the stream corner,
* the two stages of every synchronizer are abutted,
* the status and output stream registers stand at their pins,
* the register port's ``reg_clk`` registers are placed in a region at its west
  pins (design review, row R19), which takes the port's clock to output 226 ps
  below release 1.1's at SS (run r22),
* the macros' clock taps sit one level further up the tree.

The grade's budgets came from release 1.0's database timed at 833 ps with each
path split into cell and wire delay (run r15), and its synchronizer MTBF from
a circuit simulation of the flip-flops (run r16). Design review rows R14 to
R17 cover the grade's plan. ``make grade-views`` builds
its views into ``build/grade/views/`` with the abstract held equal to release
1.0's, and its timing models are committed as ``views/lastovo_1_2_ss.lib`` and
``views/lastovo_1_2_ff.lib``. The integration notes (section Release 1.2)
tell the chip team what to take over and how the port timing differs from
release 1.1's.

Release 1.2 is signed off at commit e285682. Run r23, ``make release`` on a
fresh clone of that commit with an empty build folder, built the layouts, the
grade's views and its own checks, and gave ``SIGNOFF PASS`` with the release
bars, 31 checks passed and nothing pending. Every own check passed. The
commits after e285682 change only records and documents. ``make signoff`` in
the same checkout then signed off releases 1.0, 1.1 and 1.2 side by side in
49 minutes, with every own check passing on the three layouts and the final
DEFs of releases 1.0 and 1.1 byte-equal to those of run r20 (run r24).

Until run r21 the grade could not be signed off, because three runs of the
testbench (``test=registers``, ``test=core_reset``, ``test=port_reset``)
failed at every ``clk`` period but 1.0 ns. The bench had treated the two
asynchronous clocks as phase-locked, with every ``reg_clk`` edge 0.13 ns after
a ``clk`` edge, in releases 1.0 and 1.1 too (design review, row R18). It now
derives every delay from the periods that it is given and runs ``reg_clk``
0.2% to 0.8% off 4.0 ns, so that its edges walk through every phase of
``clk``. It checks the register accesses against the latency ranges of the
interface description (section Access latency). All twelve runs pass on
release 1.0 at 1.0 and 0.833 ns and on release 1.1 at 1.0, 0.9, 0.833 and
0.75 ns (``make bench-periods``), and the walking phase found no fault in the
RTL's crossing or reset logic (run r21).

Release 1.1
-----------

Release 1.1 adds two read-only registers, specified in the Lastovo-LDPC
interface description (section Registers):

* ``CORRECTED`` (0x0D) gives the number of code bits that the last decode
  changed against the hard decisions of their reads, parity bits included.
  Firmware can track a page's raw bit error rate with it and choose read
  levels for later reads.
* ``REVISION`` (0x0E) reads 0x0000_0101. It reads 0 in release 1.0, as every
  unlisted address does.

The iteration time stays 1,085 cycles, and decode and unload take no extra
cycle. Nothing else changes at the ports.

The change was made as an ECO on the routed database of release 1.0, as the
Release 1.1 ECO guide describes. Release 1.0's RTL, test cases, flow scripts
and settings stay frozen, and its testbench changed once since, in run r21.
The change is held as patches in ``eco/``, which make applies to a copy under
``build/eco/``. The abstract, the pins, the outline, the macros, the power
grid and the place of every 1.0 cell are those of release 1.0. The ECO added
698 cells, removed 161 dead gates, moved no 1.0 cell and routed 2,191 nets
again (run r12). The GDS, the netlists, the SPEF and the timing models are
new. ``make eco-views`` builds them into ``build/eco/views/``, and the timing
models are committed as ``views/lastovo_1_1_ss.lib`` and
``views/lastovo_1_1_ff.lib``. The integration notes (section Release 1.1)
tell the chip team what to take over.

Release 1.1 is signed off at commit 39aa394. Run r13, ``make release`` (today
``make release-1.1``) on a fresh clone of that commit with an empty build
folder, built both layouts, the ECO and the views, and ran the ECO
configuration's whole sign-off run with the release bars. It gave ``SIGNOFF
PASS`` with nothing pending, and every own check passed on the ECO's layout.
The commits after 39aa394 change only records and documents. Run r14,
``make signoff`` on a fresh clone of dc3a3c7, gave ``SIGNOFF PASS`` for both
configurations again, with every own check passing on both layouts.

Release 1.0
-----------

Release 1.0 is the first hand-off of the block: the decoder, the register
port, both scan modes and the views listed in the integration notes. Its
layout is that of run r09. The RTL was frozen at commit 5001e5b and changed
after that at 6898fa0 for two faults of the design review (rows R12 and R13).
The merge now restarts a row's pair when the edge that it names returns, so
the second minimum can rise again, and both resets are synchronized for
assertion as well as release, so every handshake output comes from a
register. The outline of that RTL is fixed in the floorplan settings. Hold is
repaired only where it is missed, which took the routed design from 2,417
hold buffers to 810, and a scripted stage mends the last misses on the routed
database.

Release 1.0 is signed off at commit fe0fdf6. Run r10, ``make release`` on a
fresh clone of that commit (today ``make release-1.0``) with an empty build
folder, ran the layout, the whole sign-off run with the release bars, the
project's own checks and the views on one build. It gave ``SIGNOFF PASS``
with nothing pending, and every own check passed. The commits after fe0fdf6
up to ec4cccb change only the records, the README, the tools' notes and the
picture's PNG date chunks. Run r11, ``make signoff`` on a fresh clone of
aaa245c, gave ``SIGNOFF PASS`` as well, with every own check passing and the
checkout left unmodified. Release 1.0 used to be marked by the tag ``v1.0``,
which the landed repository does not carry, so the commit above names it.

Chip integration takes the block as views. ``make views`` builds those of
release 1.0 into ``build/views/`` from the final layout: the merged GDS, the
abstract, timing models at SS and FF, SPEF at both corners, the netlists for
LVS and for simulation, the signed-off SDCs, the pin order and the slice
script. The abstract and both models are also committed in ``views/``, and
the sign-off run holds them equal to the built ones. The integration notes
tell the chip team how to instantiate, clock, reset, program, power, route
over and scan the block.

The testbench of releases 1.0 and 1.1 changed after their sign-off. Since run
r21 it runs at any ``clk`` period and walks ``reg_clk``'s phase against
``clk`` (see Release 1.2). Before, the register-port crossing, the core reset
sequence and the port-reset sweep had been simulated at one phase only. Their
RTL, layouts and views are unchanged, every run passes with the new bench at
both releases' own period and at others, with coverage and mutant counts
unchanged, and run r24 signed both off again with it, with final DEFs
byte-equal to run r20's.

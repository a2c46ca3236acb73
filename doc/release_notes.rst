Lastovo-LDPC release notes
==========================

Each release is named by the commit that was signed off. Build a release
from a fresh clone of that commit, with an empty build folder, by the
target given for it. The later commits that the table names add only
records, notes and pictures to the signed-off commit.

======= ================= ============================ ==================== ================
Release Signed-off commit Build it with                Sign-off runs        Records up to
======= ================= ============================ ==================== ================
1.4     af0bfa3           ``make release``             r27, r29, r31, r33   the commit that
                                                                            adds run r33
1.3     f776a5b           ``make release-1.3`` (at     r26, r28, r30, r33   the commit that
                          f776a5b: ``make release``)                        adds run r33
1.2     e285682           ``make release-1.2`` (at     r22, r23, r24, r33   the commit that
                          e285682: ``make release``)                        adds run r24
1.1     39aa394           ``make release-1.1`` (at     r12, r13, r14, r20,  the commit that
                          39aa394: ``make release``)   r24, r33             adds run r14
1.0     fe0fdf6           ``make release-1.0`` (at     r10, r11, r14, r20,  ec4cccb
                          fe0fdf6: ``make release``)   r24, r33
======= ================= ============================ ==================== ================

Run r13, ``make release`` on a fresh clone of 39aa394, gave ``SIGNOFF PASS``
for release 1.1 with the release bars, and every own check passed. The
commits after 39aa394 change only records and documents. Run r14,
``make signoff`` on a fresh clone of dc3a3c7, signed off both releases
again. Run r33, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
34f14a3, gave ``SIGNOFF PASS`` with the release bars for all five releases
together, every own check passed, and the final DEFs were byte-equal to
those of runs r24 (releases 1.0 to 1.2), r28 (1.3) and r31 (1.4).

Release 1.4
-----------

Release 1.4 adds a clear of the decode statistics, specified in the
Lastovo-LDPC interface description (section Clearing the counters):

* A write of any value to ``CODEWORDS`` (0x08), which releases 1.0 to 1.3
  ignore, now clears ``CODEWORDS``, ``FAILURES``, ``ITERATIONS`` and
  ``DEC_CYCLES``. A decode that stops at the edge of the clear is not counted.
  Firmware can start a count with it without a core reset. Interval
  statistics are still best taken as differences of the wrapping counters,
  since a decode that stops between a read and a clear is lost.
* ``REVISION`` reads 0x0000_0104.

Nothing else changes at the ports. The change is made as a metal-only ECO on
release 1.3 with 15 of its spare cells, so only the masks of M1 to M5 and V1
to V5 differ, and its sources are held as patches in ``eco/metal/`` on those
of release 1.1 (run r27). Release 1.4 is signed off at af0bfa3: ``make
release`` on a fresh clone gave ``SIGNOFF PASS`` with the release bars, and
every own check passed (run r31). The commits after af0bfa3 add records,
documents and two reports, and make release 1.4's final reports and views read
release 1.3's marked SRAM views; the views come out byte-equal (run r32).

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again with 32 clusters of spare cells,
so that later fixes can be made in metal alone. Its RTL, function,
constraints, outline, pins, pin order and abstract are release 1.2's, and
``REVISION`` reads 0x0000_0101, so it replaces release 1.2 in place. Its
timing models carry sign-off's derates in their delay arcs, which those of
releases 1.0 to 1.2 lack; the integration notes (section Release 1.3) say what
that means at the top. Release 1.3 is signed off at commit 3273bce:
run r28, ``make release`` on a fresh clone of that commit with an empty
build folder, gave ``SIGNOFF PASS`` with the release bars, and every own
check passed.

Release 1.2
-----------

Release 1.2 is the 1,200 MHz grade of release 1.1. Its RTL, function and
testbench are release 1.1's, and it is laid out again for a ``clk`` period of
833 ps with every other target of the specification unchanged (the
specification, section The 1,200 MHz grade). The outline, pins, pin order,
supply pins and abstract are release 1.0's, so it replaces release 1.1 in
place. ``REVISION`` reads 0x0000_0101 in it, as in release 1.1, because the
two behave alike at every port. The grade is named release 1.2, or the
1,200 MHz grade of release 1.1, and its views carry the layout run r22 in
their headers.

Release 1.2 is signed off at commit e285682. Run r23, ``make release`` on a
fresh clone of that commit with an empty build folder, gave ``SIGNOFF PASS``
with the release bars, and every own check passed. Before
run r21 the grade could not be signed off, because three runs of the
testbench could not run at any ``clk`` period but 1.0 ns. The bench now runs
at any period and walks ``reg_clk``'s phase against ``clk``, and it found no
fault in the RTL's crossing or reset logic. The register port's registers
stand at their pins in the grade's layout (run r22). The integration notes
(section Release 1.2) tell the chip team what to take over and how the port
timing differs from release 1.1's.

The testbench of releases 1.0 and 1.1 is the same changed bench. Their RTL,
layouts and views are unchanged, and run r24 signed them off again with it.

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

The change was made as an ECO on the routed database of release 1.0, whose
RTL, testbench, test cases, flow scripts and settings stay frozen. The
abstract, the pins, the outline, the macros, the power grid and the place of
every 1.0 cell are those of release 1.0. The GDS, the netlists, the SPEF and
the timing models are new. The integration notes (section Release 1.1) tell
the chip team what to take over.

Release 1.0
-----------

Release 1.0 is the first hand-off of the block: the decoder, the register
port, both scan modes and the views listed in the integration notes. Its
layout is that of run r09, signed off again from clean clones in runs r10
and r11. Release 1.0 used to be marked by the tag ``v1.0``, which the
landed repository does not carry, so the commit above names it.

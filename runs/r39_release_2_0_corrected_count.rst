r39: release 2.0 laid out again with the corrected-bit count mended
===================================================================

``CORRECTED`` could read one or more too high after a core reset that the
synchronizer saw at one ``clk`` edge only, when the next codeword's first
beat was taken at edge B + 4, the earliest. The first stage of the
corrected-bit count (``up_held`` and ``down_held`` in ``corrections``) had
no reset. With B = A + 1 the internal reset is high at edge A + 3 alone, and
at that edge the stage took the lanes' last report of the abandoned decode.
The report reached ``delta`` at A + 5 and the count at A + 6, the first edge
after the clear that the idle loader holds. A longer reset, or a first beat
at B + 5 or later, drains the stage while the count is held at 0, which is
why every earlier reset run passed. Releases 1.1 to 1.4 have the same RTL.

Cause and fix
-------------

``compact/rtl.patch`` resets ``up_held`` and ``down_held`` with the core
reset. The two later stages need no reset: the report that they hold at
A + 3 and A + 4 reaches the count at A + 5 at the latest, and the count is
cleared at A + 4 and A + 5, since the loader is idle from A + 3 until it
takes the first beat. The monitor's unsatisfied-check count has a pipeline
of the same shape, but it adds a sum only with the scheduler's valid bit,
delayed by stages that the reset clears, so it cannot take a stale sum.
The mend relies on the loader taking no beat before edge B + 4, as the
interface description (section Resets) states. A first beat at B + 3 would
let the sum that ``delta`` holds after edge A + 4 reach the count.

``compact/bench.patch`` ends run ``core_reset`` of release 1.4's testbench
with the check. On case ``limits`` at the reset values, it abandons the
heavy-noise codeword 8 41 times with ``rst_n`` low across one rising edge,
at points spread evenly over the first two iterations, while beat 0 of
codeword 3 is held. The run fails unless beat 0 is taken at edge A + 5
(B + 4) and ``CORRECTED`` then reads codeword 3's count from the bench's
decoder after every reset. A first version, a run of its own with 201
resets on codewords 5 and 4 of case ``workload``, failed on release 1.4's
RTL after 18 of 201 resets at 16 lanes, but it made a thirteenth run, and
the sign-off command's ``design`` check allows twelve (``bench/runs: 13
runs (at most 12)``), so the check moved into ``core_reset`` with a noisier
abandoned codeword and fewer resets.

Run ``core_reset`` at 1.0 ns, with the bench built without optimization:

========================== ============================== ==============================
Copy                       16 lanes                       8 lanes
========================== ============================== ==============================
Release 1.4's RTL          FAIL, too high after 7 and too FAIL, too high after 3 and too
                           low after 2 of 41 resets, the  low after 1 of 41 resets, the
                           first reading 88 against 86    first reading 87 against 86
With ``compact/rtl.patch`` PASS, 528 us simulated         PASS, 916 us simulated
========================== ============================== ==============================

A stale report adds a rise or a fall of one lane's decision, so the count
can end too low as well as too high. Every run of the patched bench passed
at 16 lanes at 1.0 and 0.833 ns, built the same way. The run ``core_reset``
grew from 213 us to 528 us of simulated time at 16 lanes.

Layout
------

The patched copy was synthesized at 1.0 ns (``make compact-synth``, netlist
sha256 10f25bfd532d, 50,184 cells by the synthesis report) and proved equal
to its RTL with the scan ports held (``make compact-equiv``, 8 s). The
derivative was then laid out again by ``make compact-final`` with release
2.0's floorplan and settings, at 8 layout threads in the working tree. Its
final DEF has sha256 9f817adaf08c. Global route ended with one overflowing
track on M7 and 5.6% of the die over capacity (``make compact-congestion``),
against 6.6% in run r35, and detailed routing ended with no violation. The
slice band measured 68.4% full after placement (``make compact-budget``).

The router's final report at placement seeds 1, 2 and 3, each laid out with
8 threads in a build folder of its own (seed 1 is the flow's):

==== ========= ======== ===== ==================
Seed Setup, ps Hold, ps SLVT  Farthest register
                              from a spare
==== ========= ======== ===== ==================
1    +95.8     +4.6     2.5%  13.4 um
2    +97.4     +5.2     2.2%  14.7 um
3    +61.5     +5.1     1.3%  14.7 um
==== ========= ======== ===== ==================

Setup and hold are met at all three, and every register of the ECO units is
within 20 um of a spare cluster at each. The paths behind seed 3's lower
setup figure were not read.

Checks and views
----------------

``make compact-check-final`` passed on the seed-1 layout: the floorplan
(utilization 61.78% against 62%), slice, synchronizer, spare (558 cells in
31 clusters), Vt and ``dont_touch`` checks. ``make compact-views`` wrote the
views with the header of this run, and ``make compact-picture`` drew
``doc/layout_2_0.png``.

``python3 scripts/mtbf.py --def build/compact/flow/final/lastovo.def``
found the five first stages on the masters of run r16, and the lowest MTBF
at 1,000 ps stays that of ``u_regport.u_request_sync``, 1.4e17 years for
four blocks (132 s).

.. image:: ../doc/congestion_2_0.png

r05: clock tree, routing and the first GDS
==========================================

The netlist of r03 (RTL unchanged) was taken from synthesis through
placement, the clock tree, global and detailed routing, fill, the final
database and DEF, and the GDS with ``make all`` at 8 threads. The new stages
are ``cts``, ``groute``, ``droute`` and ``final``. Each writes its database and
DEF under ``build/flow`` and reruns only when the content of its inputs
changes. The final database, DEF and GDS are in ``build/flow/final``, and
``doc/layout.png`` is now drawn from the routed DEF.

============================== ============================================
Figure                         Result
============================== ============================================
Setup at SS, flow              WNS +56.8 ps, TNS 0
Setup at SS, sign-off          WNS +69.5 ps, TNS 0
Hold at FF, flow               WNS +8.2 ps, TNS 0
Hold at FF, sign-off           WNS +7.4 ps
Global-route overflow          0 tracks after repair (the first route of
                               the stage left one edge one track over)
Router violations              0, after 10 iterations
Antenna violations             0 (the kit's LEF has no antenna rules)
Cells, area                    54,893 cells, 8,852 um2 (51,762 and 8,506
                               placed), 2,460 of them hold buffers; taps,
                               fill and macros left out
Vt mix                         LVT 27.5%, RVT 70.1%, SLVT 2.4% of cells
Run time, synthesis to GDS     7 min 12 s (tree 42 s, global route 37 s,
                               detailed route 98 s, GDS merge 17 s)
============================== ============================================

The flow's figures come from ``build/flow/final/reports`` (extraction, with the
SPEF read for each corner). The sign-off figures come from ``signoff run
signoff/lastovo.toml --only slack,electrical,clocks``, in which all three groups
passed. The flow reads setup 12.7 ps worse than sign-off and hold 0.8 ps better.

Clock trees
-----------

The trees are given as arrivals at the register clock pins: early at FF, late
at SS, derates included, from ``flow/clock_report.tcl``.

======== =============== ======= =========================== ===========================
Clock    Pins            Count   FF min / mean / max (ps)    SS min / mean / max (ps)
======== =============== ======= =========================== ===========================
clk      registers       13,756  166.8 / 174.4 / 191.5       321.0 / 335.3 / 369.6
clk      macros          10      137.7 / 147.6 / 161.8       257.3 / 279.1 / 309.8
reg_clk  registers       87      88.7 / 92.0 / 100.0         172.7 / 177.3 / 183.6
======== =============== ======= =========================== ===========================

The register arrivals of ``clk`` spread over 24.7 ps at FF and 48.6 ps at SS,
and those of ``reg_clk`` over 11.3 and 10.9 ps. Sign-off reads 313 ps of mean
insertion delay on ``clk`` at SS, a skew of 44 ps, 19 ps of skew at the port
registers and 31 ps of clock slew at the typical corner. ``reg_clk`` has a tree
of 21 buffers.

The first tree was built without a bound on skew. The tree builder then spent
skew on setup, and the merge flops behind the group clock gates were clocked
160 ps after the lane flops at FF. Hold repair found 2,630 failing ends and
stopped at its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
      inserting 11373 buffers, because its limit is 11378.
    worst slack max -14.1
    worst slack min -146.3

The tree's skew is now bounded at 20 ps through the router's own option, which
``tools/`` passes in as ``PNR_CTS_ARGS``. The builder then reported 6.6 ps of
skew with 24 ps held back for routing.

Macro clocks
------------

The macros' clock pins are taken off the clock before the tree is built and
hung on the register tree after it. Each macro pin loads 25 fF, as much as 50
flops. Hung directly on tree nets 70 to 90 um away, three of them on one net,
they were clocked at up to 527 ps at SS, where the tree builder gave the
registers 290 to 305 ps. Each macro now has its own BUFx6f beside its pin,
fed from the one net, among those ahead of the nearest leaf buffer, that brings
the macro's clock closest to the aim. Hold at the 2,644 macro inputs was counted
before and after repair for two aims:

=============================== ====================== ========================
Figure                          One level ahead        Two levels ahead
=============================== ====================== ========================
Macro lead at FF, mean          10 ps                  24 ps
Inputs under the 5 ps margin,   200 missed, 143 under  0 missed, 0 under
after setup repair              5 ps, worst -13.5 ps   5 ps, worst +6.3 ps
Hold buffers in the tree stage  2,846                  1,406
Inputs behind buffers added     1,100 (1,853 buffers)  195 (209 buffers)
Setup WNS after the tree        +29.6 ps               +26.7 ps
=============================== ====================== ========================

With one buffer level of lead, as planned, the macro's own buffer takes up
most of it, so the macros take their clock two levels ahead of the registers.
The write paths into the macros pay about 55 ps of setup at SS for it, and the
worst of them still has 121 ps of slack. In the routed design, 324 hold
buffers lie ahead of 256 macro inputs. At the tree stage no macro input was
under the 5 ps margin when hold repair began (worst +6.3 ps), yet the repair put
204 buffers ahead of 190 of them, and the global-route stage added the rest.
Those 256 inputs now have 28 ps or more of hold slack at FF (median 46 ps), so
most of these buffers are not needed. Why the repair padded inputs that met
the margin was not traced.

Setup repair now runs ahead of hold repair, with the hold at the macro inputs
counted in between. Its last pass, which may also change the clock tree, is
left out (``SKIP_LAST_GASP``), so that the macros keep the taps they were given.

Global route
------------

The placement report's overflow of 2,764 tracks comes from a route that stops
early. At the global-route stage, with up to 50 rounds, it came down as
follows:

================================================== ===============================
Reserve (share of tracks kept back)                Overflow
================================================== ===============================
0.25 on M2 and M3, 0.15 on M4 to M7                965 tracks (M2 588, M4 243,
                                                   M6 133), all horizontal
0.05 on M4 and M6                                  252 (M2 225)
0.15 on M2 as well                                 242 (M2 217)
none on M4 and M6, 0.15 on M2                      229 (M2 227)
none on M2 to M4 and M6, 0.15 on M5 and M7         0
================================================== ===============================

Every overflowing edge was one track over, with free tracks left, in two strips
at x = 138 and 196 um between the macro rows. There the slice flops stand in
stacks beside dense logic and a column of taps, and the edges fill with pin
access. A reserve on M2 made no difference there, and a trial route of a copy
found the design routable with no reserve on the lower layers. Padding the
1,072 cells in the overflowing places by a site on each side only took 229
tracks to 209, and four more spare sites a slice flop (``SLICE_SPARE_SITES`` 10)
did not fit the slices. Detailed routing then ended with no violation.

Sign-off's ``electrical`` group first failed on ``port_buffers``:

.. code-block:: text

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The ports are buffered before placement and the chains are stitched after it,
so chain 0's first flop hung on ``scan_in[0]``. The tree stage now buffers any
input port that reaches a cell other than a buffer or inverter.

What failed or was not checked
------------------------------

* The skew bound needs ``PNR_CTS_ARGS`` from ``tools/tools.mk``. Without it the
  tree stage stops with a message.
* Sign-off's ``routing``, ``drc``, ``lvs``, ``antenna``, ``ir``, ``power``,
  ``placement`` and ``grid`` checks were not run on this layout. The flow's own
  drop analysis read 7.5 mV on each rail (1.2% of 0.63 V).
* At SS the flow's final report has 9 pins over the 60 ps clock slew limit that
  the tree stage sets, all at the inputs of the macro clock buffers (up to
  68 ps). Sign-off's clock slew at the typical corner is 31 ps.
* Hold at FF passes by 7.4 ps at sign-off, with the macro paths on typical
  views only, so the macro figures are estimates.
* The fix of R8 in ``doc/design_review.rst`` says one buffer level, and the
  layout now uses two. The row still reads "not yet run".
* The lane arithmetic in ``rtl/lane.sv`` is being rebuilt. This run used the
  RTL of r03.

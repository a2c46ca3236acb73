r35: release 2.0's layout in the compact outline
================================================

Release 2.0 lays release 1.4's patched copy out at 1.0 ns in a die of
300.78 x 150.39 um (45,234 um2), against release 1.0's 326.70 x 163.35 um
(the specification, section The compact derivative). This run chose the
floorplan and the settings. Every layout was built with 8 layout threads in
the working tree. The adopted layout is that of commit 2b68c05, made by
``make compact-final`` from the netlist of ``make compact-synth`` (sha256
1d0d1c9f6c31), and its final DEF has sha256 e1e9d0f2a3a7. The netlist is
proved equal to the patched RTL with the scan ports held (``make
compact-equiv``, 6 s).

Floorplan
---------

The floorplan script placed the macros by release 1.0's rules in the new
outline, with channels of 25.2, 46.5 and 25.3 um. ``make compact-budget``
counted every channel's pin escape before the first placement. The tightest
point, the middle channel's north read window, carries 414 wires on 2,500
usable vertical tracks, so no channel comes near its tracks. The estimate
put the slice band at 65.2% and the placed layout measured 69.0%.

Both reports stop on input they can't read. ``scripts/floorplan_budget.py``
failed on release 1.0's DEF given with the derivative's outline, on a DEF
without its supply nets and on a macro view with one pin moved off its edge.
``scripts/congestion_map.py`` failed on this run's guides given with release
1.0's DEF (4,553 nets missing), on an unparsed guide line and on an empty
guide file.

Trials
------

Each trial was judged at global placement and at global route before
detailed routing. The floorplan was the same in all three. The figures are
the router's, at the flow's placement seed (seed 1) unless the row names
another.

===== ================================ ================== ============= ============== =================
Trial Change                           Global route       Die over 100% Final setup,   Farthest register
                                       overflow                         hold (ps)      from a spare
===== ================================ ================== ============= ============== =================
1     release 1.3's 32 clusters        2 tracks, 0 short  6.7%          +106.6, +5.1   within 20 um
2     31 clusters, by release 1.3's    2 tracks, 0 short  6.7%          +74.9, +5.2    22.0 um at seed 3
      rule on trial 1's layout
3     setup repair after the tree      1 track, 0 short   6.6%          +112.2, +5.3   15.1 um
      without cell moves
===== ================================ ================== ============= ============== =================

Trial 1 passed every layout check, and its final layout held 972.6 um2 of
the ECO units' logic. Release 1.3's rule, one cluster for every 32 um2, gives
31 clusters, which trial 2 used.

Trial 2 met setup and hold at seeds 1, 2 and 3 (+74.9/+5.2, +102.3/+5.1 and
+100.9/+5.1 ps), but at seed 3 ``make compact-final`` failed the spare reach:

.. code-block:: text

    FAIL reach:u_corr: 69 registers, farthest 22.0 um (u_corr.delta[2]$_DFF_P_)

The register stood 13.9 um from its cluster after global placement. At the
tree, one end (``u_corr.delta[4]``) missed setup by 16.5 ps, and the setup
repair moved cells along the late paths, ``u_corr.delta[4]`` by 13.8 um and
``u_corr.delta[2]`` by 12.3 um. At seeds 1 and 2 no register moved more than
3.8 um. The reach of 14 um leaves 6 um for such moves, so trial 3 bars the
repair's cell moves after the tree in this layout (``tools/README.rst``,
section Setup repair after the tree in release 2.0). Releases 1.0 to 1.3 pass
no option, and their final DEFs came out byte-equal when their tree stage ran
again.

Trial 3 is the adopted layout. At its global route the tightest area was
121% of what detailed routing can fill, at (173.3, 39.9) um beside group 2's
south macro, and 6.6% of the die was above 100%, against 2.9% in release
1.0. The worst setup slack was +97.2 ps, with the monitor's ``group_delta``
paths leading after placement (+54.5 ps). The congestion map
(``doc/congestion_2_0.png``, ``make compact-congestion``) shows the crowded
gcells on M3 and M5 in the band in front of the macros' pin edges, at
x = 58, 127, 175 and 240 um. Detailed routing ended with no violation.

.. image:: ../doc/congestion_2_0.png

Seeds
-----

Trial 3 at placement seeds 1, 2 and 3, each with 8 threads (seed 1 is the
flow's):

==== ========= ======== ============ ===== ================= ================
Seed Setup, ps Hold, ps Hold buffers SLVT  Farthest register Largest register
                                                             move
==== ========= ======== ============ ===== ================= ================
1    +112.2    +5.3     1,139        2.6%  15.1 um           0.9 um
2    +98.3     +5.1     1,845        2.1%  15.5 um           0.8 um
3    +103.3    +5.2     1,199        2.7%  15.6 um           0.4 um
==== ========= ======== ============ ===== ================= ================

The farthest register is ``u_reg_rst_sync.first_stage`` at every seed, and a
move is taken from global placement to the final layout. Setup and hold are
met at all three.

Checks
------

``make compact-own-checks`` passed on the adopted layout: the floorplan,
scan, slice, synchronizer, spare, Vt and ``dont_touch`` checks (558 of 558
spare cells held), the equivalence proof, the shift of all eight chains
(1,788 to 1,789 flops each), the reset check, and the workload run of
release 1.4's bench at 1.0 ns (``FIGURE iteration_cycles 1085``). ``make
compact-views`` wrote the views with the header of run r35.

Synchronizer MTBF
-----------------

``python3 scripts/mtbf.py --def build/compact/flow/final/lastovo.def`` found
the five first stages on the masters of run r16 and simulated them again at
SS (188 circuit runs, 172 s). At the derivative's ``clk`` period of 1,000 ps
the lowest MTBF is that of ``u_regport.u_request_sync``:

.. code-block:: text

    synchronizer               source      clock      edges/s  t_r 1000   MTBF (y)   4 blocks
    u_rst_sync                 rst_n       clk              2     881.5     4.2e26     1.0e26
    u_regport.u_request_sync   request     clk       8.33e+07     866.2     5.7e17     1.4e17
    all five                                                                5.7e17     1.4e17
    MTBF PASS in 172 s

As in run r16, the resolution time is the period less the 30 ps
uncertainty, the simulated delay to the second stage's D with 1 fF of wire,
and the library's setup time, so the layout's own QN wires are not in it.

The layout picture is ``doc/layout_2_0.png``. Only the flow's seed was
signed off; seeds 2 and 3 were judged at the router's final report.

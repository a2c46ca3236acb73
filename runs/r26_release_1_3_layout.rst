r26: release 1.3's layout with spare cells
==========================================

Release 1.3 lays the 1,200 MHz grade's netlist out again with 32 clusters of
spare cells (the specification, section Spare cells). This run decided its
settings. The adopted layout was built with ``make spares-final`` and 8
layout threads in the working tree with the files of commit 98be7f0, from the
grade's netlist (sha256 bea753d9fdf8). Its final DEF has sha256 046ee125304e.

Spares
------

``flow/spares.tcl`` inserts the clusters after global placement, from the
places of the registers of the units that take ECOs, and ties every input to
the cluster's tie cell. ``make spares-check-final`` reported:

.. code-block:: text

    PASS spares:plan: 32 of 32 clusters hold the plan's 18 cells
    PASS spares:ties: 0 inputs of 544 spare cells not on their cluster's tie cell
    PASS spares:reg_clk: 2 clusters on reg_clk (00, 01), 1 or 2 wanted
    PASS reach:u_regs: 247 registers, farthest 11.9 um (u_regs.corrected[3]$_DFFE_PP_)
    PASS reach:u_reg_rst_sync: 4 registers, farthest 15.6 um (u_reg_rst_sync.first_stage$_DFF_P_)
    INFO   total  576 cells, 72.3 um2, 1.01% of 57123 cells (taps, fill and macros left out)

The check failed, as it must, on a copy of the DEF without clusters 02 to 06
(``FAIL reach:u_regs: ... farthest 41.4 um``) and on one without a tie cell and
one gate (``FAIL spares:plan`` and ``FAIL spares:ties``).

Two changes
-----------

The first layout at the flow's seed failed sign-off's ``clocks`` check:

.. code-block:: text

    fail port_skew/func/SS/clk: 0.04803 ns (at most 0.04165), u_unload.out_data[46]$_DFFE_PP_/CLK
      at 0.3525, mean 0.3045; 34 of 224 port registers over

The grade's step that gives each SRAM its clock tap had hung four SRAM clock
buffers on one tree net driven by a BUFx4, which slowed the whole subtree
below it, the stream corner included. The same late taps left 376 macro
inputs short of hold, and repair added about 2,600 hold buffers.
``flow/spares_cts_post.tcl`` therefore sizes the tree buffer that drives a
chosen tap up to BUFx12f. The port skew at SS fell to 29.4 ps and the hold
buffers to 1,328. The script is a copy of the grade's tree step with this
change and the spare flip-flops' ``dont_touch`` added, because the grade's
step must stay as it is for release 1.2.

With a reach of 16 um, one register ended 24.3 um from its cluster at seed 4,
since legalization, repair and the tree move registers by up to 7.9 um after
global placement. The reach is 14 um.

Seeds
-----

Release 1.3 also reads the SRAM views marked as macros (run r25). Each seed
was laid out with 8 threads; the figures are the router's final report.

==== ============ ========== ============ ============ ==================== =========================================
Seed Setup (ps)   Hold (ps)  Hold buffers SLVT         Farthest register    Port reference at the tree
==== ============ ========== ============ ============ ==================== =========================================
1    +21.6        +5.3       1,328        10.5%        15.6 um              ``u_dp.g_lane[11].u_lane.llr_c2[0]``
2    +34.5        +2.3       1,166        5.1%         13.7 um              ``u_dp.g_lane[4].u_lane.llr_c3[2]``
3    +3.8         +5.3       1,156        12.6%        14.4 um              ``u_dp.g_lane[10].u_lane.next_buffer[11]``
==== ============ ========== ============ ============ ==================== =========================================

All three meet setup and hold at 833 ps. At seed 3 the worst path is the
handshake from ``out_ready`` into ``u_unload.beat_high``, with 4 hold buffers,
whose register takes its clock 39 ps before the reference at SS. The same
seed with the kit's SRAM views gave +13.3 / +5.1 ps: the tree step then chose
another register near the mean as reference, and the repairs went another
way. Seeds 4 and 5, laid out with 4 threads and the kit's views, gave
+22.9 / +5.1 and +23.5 / +5.3 ps. The sign-off command ran at the flow's seed
only.

Timing models
-------------

``make spares-views`` built the views. The abstract equals release 1.0's
below its header line. The model writer applies the constraints' derates to
the setup and hold checks but not to the clock-to-output and clock latency
arcs (a model written with and without the derates had equal
``rising_edge`` tables), so ``scripts/derate_model.py`` scales those arcs by
1.05 at SS and 0.95 at FF, the longest clock latency by 1.05 and the
shortest by 0.95. Against release 1.2's models
(``scripts/compare_models.py``):

.. code-block:: text

    Handshakes out       rising_edge                         +76.80  in_ready from clk (cell_fall)
    Status               rising_edge                         +91.66  stat_unsat[9] from clk (cell_fall)
    Stream data out      rising_edge                         +61.54  out_data[46] from clk (cell_rise)
    Stream data in       setup_rising                       -111.99  in_data[74] from clk (fall_constraint)
    Register port out    rising_edge                         +23.06  reg_rdata[14] from reg_clk (cell_rise)
    Other                max_clock_tree_path                 +32.29  clk from - (cell_rise)

About 24 ps of the output arcs' growth is the derate (5% of about 480 ps);
the rest is the new tree, which clocks the stream corner later than release
1.2's.

Sign-off
--------

``signoff run signoff/lastovo_spares.toml --only
lock,design,structure,placement,routing,slack`` and a second run with
``frozen,crossings,constrained,clocks,electrical,sdc,exceptions`` passed on
this DEF (setup +24.1 ps, hold +3.98 ps, port skew at SS 29.4 ps). A whole
run in the working tree passed 26 checks (rebuilt, lock, placement, size,
grid, structure, design, frozen, lvs, routing, equiv, crossings, rtl,
parasitics, electrical, slack, corners, macros, coverage, power, constrained,
exceptions, clocks, sdc, bench and ir) and was then ended by the machine's
out-of-memory killer at 1,353 s, when five other sign-off runs were started
by mistake beside it, so gatesim, drc, mutants and antenna did not finish
there. Run r28 is the release run from a clean checkout.

Lastovo-LDPC integration notes
==============================

Lastovo-LDPC decodes the codewords of the SSD controller that failed hard
decoding. It takes 3-bit soft reads of one 16,384-bit codeword on a 96-bit
input stream, decodes it with column-layered offset min-sum, and returns the
1,792-byte payload on a 64-bit output stream with a status. The block
``lastovo`` is hardened flat on ASAP7 at 1.0 GHz, with 54,282 placed cells
(run r09, taps, fill and macros left out) and ten fakeram7 SRAM macros in a die of
326.70 x 163.35 um. These notes are for you if you place the block in the
chip and connect its clocks, resets, supplies, registers and scan. The
behaviour at the ports is specified in the Lastovo-LDPC interface
description, and the architecture in the Lastovo-LDPC decoder
specification.

The views described here are those of layout run r09, which their headers
name. The whole sign-off run r09, from a clean checkout, gave ``SIGNOFF PASS``. Figures that
rest on the macros' typical-only models are marked as estimates.

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 has release 1.4's function at 1.0 GHz in a die of
300.78 x 150.39 um (45,234 um2), 15% smaller than releases 1.0 to 1.4. Take
it where a controller holds four decoders and needs the area. ``REVISION``
reads 0x0000_0104, and the registers, the counter clear and the behaviour at
the ports are release 1.4's. The block is a new part, not a drop-in
replacement: its outline, pin positions, supply pins and abstract differ from
every earlier release, so a top that holds releases 1.0 to 1.4 must be
floorplanned again for it. The ports, their edges and their order along each
edge are release 1.0's.

Its views are built by ``make compact-views`` into
``build/compact/views/``, and the abstract and the timing models are committed
as ``views/lastovo_2_0.lef``, ``views/lastovo_2_0_ss.lib`` and
``views/lastovo_2_0_ff.lib``. The models carry the block's 5% derates in their
delay arcs, as release 1.3's do, so do not derate them again at the top. The
list of the 31 spare clusters (558 cells) is ``spares.csv`` in
``build/compact/flow/final/``.

The pins keep their layers and pitches and move with the edges:

============================== ============ ========================== ==========================
Pins                           Edge, layer  Releases 1.0 to 1.4        Release 2.0
============================== ============ ========================== ==========================
Streams and status (190)       south, M5    x = 294.30 to 321.52 um    x = 268.38 to 295.60 um
Register port, clocks, resets  west, M4     y = 3.52 to 37.21 um       y = 4.04 to 30.25 um
(79)
Scan enable and chains (17)    west, M4     y = 126.01 to 159.80 um    y = 119.34 to 146.99 um
``VDD`` straps                 M9           30, x = 6.66 to 319.86 um  27, x = 6.66 to 287.46 um
``VSS`` straps                 M9           30, x = 4.06 to 317.26 um  28, x = 4.06 to 295.66 um
============================== ============ ========================== ==========================

The supply straps are 1.6 um wide at a pitch of 10.8 um and run the height of
the core (y = 2.15 to 148.24 um), so the top's grid joins them as before.

The sign-off run r41 gave these figures, against release 1.4's in run r33.
Release 1.4 runs ``clk`` at 833 ps and release 2.0 at 1,000 ps, so the
slacks are not a like-for-like comparison of the layouts:

================================== ======================== ==========================
Figure                             Release 1.4 (833 ps)     Release 2.0 (1,000 ps)
================================== ======================== ==========================
Power, sustained workload          104.3 mW (estimate)      90.7 mW (estimate)
Static IR drop                     0.46%                    0.42%
``clk`` mean arrival at SS         315.2 ps                 288.7 ps
``clk`` port skew at SS            29.4 ps                  24.5 ps
``reg_clk`` mean arrival at SS     76.8 ps                  73.4 ps
Worst input setup at SS            +24.1 ps (``out_ready``) at least +106.9 ps, the
                                                            block's worst setup slack
Worst output setup at SS           +97.3 ps (``in_ready``)  +201.8 ps (``out_valid``)
Worst output hold at FF            +41.0 ps (``scan_out``)  +51.9 ps (``out_data``)
Worst hold at FF, inside the block +4.0 ps                  +2.8 ps
================================== ======================== ==========================

Against release 1.4's models, the largest clock latency is 46 ps shorter at
SS, the stream outputs' clock to output is up to 99 ps shorter, and the
register port's read data is up to 98 ps later, well inside its 1.8 ns
budget. Time the block's ports for hold in the chip's flat timing too, as for
releases 1.2 to 1.4, since the block keeps under 3 ps of hold margin inside.

Release 1.4, the counter clear
------------------------------

Release 1.4 is release 1.3 with a metal-only change: a write of any value to
``CODEWORDS`` (0x08) clears the four decode counters, and ``REVISION`` reads
0x0000_0104 (interface description, section Clearing the counters). Software
that wrote 0x08 before, which was ignored, now clears the counters. The
ports, pins, pin order, outline, abstract and base layers are those of
release 1.3, so only the masks of M1 to M5 and V1 to V5 differ, and the
block replaces release 1.3 in place. Its views are built by ``make
metal-views`` into ``build/metal/views/``, and its timing models are
committed as ``views/lastovo_1_4_ss.lib`` and ``views/lastovo_1_4_ff.lib``.
Their arcs lie within 9.2 ps of release 1.3's (run r27), although the
layout's timing is the same: release 1.4's database is read back from the
spliced DEF, whose extraction splits the wires into more parasitic nodes, and
that puts the clock latency up to 9.2 ps later at SS (run r32). If you move
from release 1.3 to 1.4, expect the models' port arcs to move by that much,
while the layout's own timing stays as it was.

Hold at FF is met inside the block by 4.0 ps in releases 1.2 to 1.4 (sign-off
runs r23, r28 and r31). That margin is small against what a top's own
extraction and neighbouring wires can take from it, so time the block's
port paths for hold in the chip's flat timing too, not only against the
timing models.

Release 1.3, spare cells
------------------------

Release 1.3 is the 1,200 MHz grade laid out again with 32 clusters of spare
cells, so that a later functional or timing fix can be made in metal alone.
It replaces release 1.2 in place: the RTL, the function, the constraints, the
ports, the pins, the pin order, the outline and the abstract are the same,
and ``REVISION`` reads 0x0000_0101. Its views have the names of release
1.2's.

With the layout you also get the list of spare cells, ``spares.csv``, which
``make spares-final`` writes beside the final DEF in
``build/spares/flow/final/``. It has one row for each of the 576 cells:

=============== ==============================================================
Column          Content
=============== ==============================================================
``name``        instance name, ``spare_<k>_<kind><n>`` (specification,
                section Spare cells)
``cell``        library cell
``x_um``,       placement origin of the cell in the block, um, as in the DEF
``y_um``
``orient``      orientation
``cluster``     cluster number, 00 to 31
``clock``       ``clk`` or ``reg_clk`` for a flip-flop, empty for a gate
``clock_net``   the clock tree net at the flip-flop's clock pin
=============== ==============================================================

Every input of a spare cell is tied low by its cluster's tie cell and every
output is open, so the spares add no path and no load that your timing sees,
only 64 clock sinks inside the block. A metal ECO of the block is made on
the block's own layout and delivered as a new release with its own views.
You need the list only to plan or review such a change, for example to see
which clusters stand near the register file.

The timing models of release 1.3 (``views/lastovo_1_3_ss.lib`` and
``views/lastovo_1_3_ff.lib``) differ from those of releases 1.0 to 1.2 in one
way that your flow must allow for: their clock-to-output arcs carry the
block's 5% derate, late at SS and early at FF, and their longest and shortest
clock latencies carry the late and the early derate. Do not derate the
block's arcs again at the top. Against release 1.2's models, the stream,
handshake and status outputs' clock to output grows by up to 92 ps at SS, of
which about 24 ps is the derate and the rest the new clock tree, and the
stream inputs' setup requirement falls by up to 112 ps (run r26).

Release 1.2, the 1,200 MHz grade
--------------------------------

Release 1.2 is the 1,200 MHz grade of release 1.1: the same RTL and function,
laid out again for a ``clk`` period of 833 ps. Take it in place of release
1.1 where your ECC complex runs at 1.2 GHz. The ports and pins, the pin
order, the outline, the supply pins and the abstract are those of release
1.0, and the abstract of the grade equals ``views/lastovo.lef`` below its
header line, so the floorplan and routing of your top stay as they are. The
macros and every cell inside the outline may stand elsewhere. Take over the
grade's own views, which ``make grade-views`` builds into
``build/grade/views/`` with the same file names as release 1.0's:

============================================ =========================================================
View                                         Change against release 1.1
============================================ =========================================================
``lastovo.gds``                              new layout inside the same outline (run r22)
``lastovo_ss.lib``, ``lastovo_ff.lib``       new timing models, committed as
                                             ``views/lastovo_1_2_ss.lib`` and
                                             ``views/lastovo_1_2_ff.lib``
``lastovo_ss.spef``, ``lastovo_ff.spef``     new parasitics
``lastovo.v``, ``lastovo_lvs.v``             new netlists and scan chains (eight, of 1,788 to 1,789
                                             flip-flops)
``lastovo_func.sdc``, ``lastovo_shift.sdc``  the grade's constraints (``constraints/lastovo_1200_*.sdc``),
                                             with ``clk`` at 833 ps and every one-period bound at 833 ps
``slices.tcl``, ``sites.csv``                the grade's slice placement
``pin_order.txt``                            unchanged
============================================ =========================================================

The external delays that the block assumes stay those of release 1.0 in
picoseconds (the timing budgets below), so at 833 ps the block keeps 403 ps
for the streams, 353 ps for the handshakes and 303 ps for the status inside
it. The register port on ``reg_clk`` and scan shift are unchanged. At the
smallest input transition and load, the largest changes of each port group
against the release 1.1 models are these (``scripts/compare_models.py``,
layout of run r22, with the clock to output taken from the delay tables
alone):

=================== ====================== ================ ================
Ports               Arc                    SS (ps)          FF (ps)
=================== ====================== ================ ================
Stream data in      setup, hold            +112.9, -103.9   +61.6, -55.9
Handshakes in       setup, hold            -91.5, -23.8     -42.3, -18.7
Register port in    setup, hold            -94.1, +73.6     -37.5, +27.9
Stream data out     clock to output        -88.0            -34.3
Handshakes out      clock to output        -134.2           -56.9
Status              clock to output        -164.7           -67.1
Register port out   clock to output        -226.1           -117.6
Scan                setup, hold            +54.7, -63.5     +42.1, -45.4
Scan                clock to output        -132.9           -59.2
=================== ====================== ================ ================

The status, handshake and output stream registers stand next to their pins,
so their clock to output falls. The register port's ``reg_clk`` registers are
held in a placement region at its west pins, so its setup and clock to output
fall by about 100 and 230 ps at SS, and its hold requirement rises by up to
74 ps. The stream inputs reach their registers later than in release 1.1, so
their setup requirement at SS rises by up to 113 ps, inside the stream
budget. The clock's insertion delay in the models falls by up to 35.3 ps at
SS and 13.3 ps at FF (``max_clock_tree_path`` of ``clk``), and its shortest
path grows by up to 10.3 ps; ``reg_clk``'s falls by about 56 ps at SS and
35 ps at FF.

Power in the workload rises from 90.5 mW to 104.1 mW (estimate, run r22),
and the static IR drop from 0.36% to 0.49%. Budget the supply for the grade's
figure.

``REVISION`` reads 0x0000_0101 in the grade, as in release 1.1, because the
RTL is the same. Software can't tell the grade from release 1.1 by a
register, and needs none, since both behave alike cycle for cycle. Tell them
apart by the controller's own part configuration.

The grade is signed off at commit e285682 (run r23, and the README).

Release 1.1
-----------

Release 1.1 adds two read-only registers, ``CORRECTED`` (0x0D) and
``REVISION`` (0x0E), which the interface description specifies (section
Registers). It was made as an ECO on the routed layout of release 1.0, so
these stay exactly as they were: the ports and pins, the pin order, the
outline, the macros, the power grid, the abstract and the place of every
cell of release 1.0. The abstract of release 1.1 equals ``views/lastovo.lef``
below its header line, which names the layout run. Take over the other views
of release 1.1, which ``make eco-views`` builds into ``build/eco/views/``:

============================================ =========================================================
View                                         Change against release 1.0
============================================ =========================================================
``lastovo.gds``                              698 cells added and 161 removed inside the block, 2,191
                                             nets routed again (run r12)
``lastovo_ss.lib``, ``lastovo_ff.lib``       new timing models, committed as
                                             ``views/lastovo_1_1_ss.lib`` and
                                             ``views/lastovo_1_1_ff.lib``
``lastovo_ss.spef``, ``lastovo_ff.spef``     new parasitics
``lastovo.v``, ``lastovo_lvs.v``             new netlists, with the new registers on the scan chains
``lastovo_func.sdc``, ``lastovo_shift.sdc``  unchanged
``pin_order.txt``, ``slices.tcl``,           unchanged
``sites.csv``
============================================ =========================================================

The port timing of the models moves little. At the smallest input
transition and load, the largest changes against the release 1.0 models are
these (``scripts/compare_models.py``, run r12):

=================== ====================== ============= =============
Ports               Arc                    SS (ps)       FF (ps)
=================== ====================== ============= =============
Stream data in      setup, hold            -2.3, +2.4    -1.1, +1.2
Handshakes in       setup, hold            -1.5, +1.4    -0.8, +0.8
Register port in    setup, hold            +3.9, -3.4    +1.7, -1.4
Stream data out     clock to output        +0.3          +0.2
Handshakes out      clock to output        +4.6          +2.3
Status              clock to output        +29.1         +12.3
Register port out   clock to output        +0.4          +0.2
Scan                every arc              below 0.3     below 0.2
=================== ====================== ============= =============

The status registers also drive the read data of ``LAST_STATUS``, whose
gates the ECO replaced, so their output nets were routed again with new
loads. The status budget is 500 ps, and the release 1.0 models met it at SS with 141.7 ps to
spare. The clock's insertion delay in the models grows by up to 15.0 ps at
SS and 11.1 ps at FF (``max_clock_tree_path``).

Software can tell the releases apart by reading ``REVISION``, which reads
0x0000_0101 in release 1.1 and 0 in release 1.0.

Instantiating the block
-----------------------

The Verilog top is the module ``lastovo``. Its one parameter, ``LANES``, must
stay at its default of 16, because the layout, the views and every figure in
these notes are of the 16-lane build.

.. code-block:: systemverilog

   lastovo u_ldpc (
     .clk              (ecc_clk),
     .rst_n            (ecc_rst_n),
     .reg_clk          (cfg_clk),
     .reg_rst_n        (cfg_rst_n),
     .in_data          (soft_data),
     .in_last          (soft_last),
     .in_valid         (soft_valid),
     .in_ready         (soft_ready),
     .out_data         (payload_data),
     .out_last         (payload_last),
     .out_valid        (payload_valid),
     .out_ready        (payload_ready),
     .stat_busy        (ldpc_busy),
     .stat_converged   (ldpc_converged),
     .stat_gave_up     (ldpc_gave_up),
     .stat_frame_error (ldpc_frame_error),
     .stat_iterations  (ldpc_iterations),
     .stat_unsat       (ldpc_unsat),
     .reg_req          (cfg_req),
     .reg_we           (cfg_we),
     .reg_addr         (cfg_addr),
     .reg_wdata        (cfg_wdata),
     .reg_ack          (cfg_ack),
     .reg_rdata        (cfg_rdata),
     .scan_en          (dft_scan_en),
     .scan_in          (dft_scan_in[7:0]),
     .scan_out         (dft_scan_out[7:0])
   );

The budget column gives the largest input or output delay that the block's
constraints allow outside the block, counted from the mean clock arrival at
the block's registers. Every minimum delay is 0.

==================== ===== === =========== ===== ========== ==========================================
Port                 Width Dir Clock       Edge  Budget     Function
==================== ===== === =========== ===== ========== ==========================================
``clk``              1     in              west             core clock, 1.0 GHz
``rst_n``            1     in  ``clk``     west             core reset, active low
``reg_clk``          1     in              west             register-port clock, 250 MHz
``reg_rst_n``        1     in  ``reg_clk`` west             register-port reset, active low
``in_data``          96    in  ``clk``     south 400 ps     32 read-level codes a beat
``in_last``          1     in  ``clk``     south 400 ps     last beat of a codeword (beat 511)
``in_valid``         1     in  ``clk``     south 450 ps     input beat valid
``in_ready``         1     out ``clk``     south 450 ps     input beat accepted
``out_data``         64    out ``clk``     south 400 ps     64 hard decisions a beat
``out_last``         1     out ``clk``     south 400 ps     last beat of a payload (beat 223)
``out_valid``        1     out ``clk``     south 450 ps     output beat valid
``out_ready``        1     in  ``clk``     south 450 ps     output beat taken
``stat_busy``        1     out ``clk``     south 500 ps     a codeword is in the block
``stat_converged``   1     out ``clk``     south 500 ps     the last decode converged
``stat_gave_up``     1     out ``clk``     south 500 ps     the last decode gave up
``stat_frame_error`` 1     out ``clk``     south 500 ps     the last codeword was framed wrongly
``stat_iterations``  8     out ``clk``     south 500 ps     iterations of the last decode
``stat_unsat``       12    out ``clk``     south 500 ps     unsatisfied checks at the last judgement
``reg_req``          1     in  ``reg_clk`` west  1.8 ns     register request, four-phase
``reg_we``           1     in  ``reg_clk`` west  1.8 ns     write when 1, read when 0
``reg_addr``         8     in  ``reg_clk`` west  1.8 ns     register word address
``reg_wdata``        32    in  ``reg_clk`` west  1.8 ns     write data
``reg_ack``          1     out ``reg_clk`` west  1.8 ns     register acknowledge
``reg_rdata``        32    out ``reg_clk`` west  1.8 ns     read data, valid while ``reg_ack`` is high
``scan_en``          1     in              west             scan enable, 0 in functional mode
``scan_in``          8     in  ``clk``     west  40% period scan chain inputs
``scan_out``         8     out ``clk``     west  40% period scan chain outputs
==================== ===== === =========== ===== ========== ==========================================

The reset inputs have no port budget. Each is bounded by a maximum delay of
one period of its own clock from the pin to the first stage of its
synchronizer, with no hold check, and you should time them the same way in
the chip.

Views and how they are built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the hand-off views into ``build/views/`` from the final
database of the layout flow, and runs the flow first where it is out of
date. The abstract and the two timing models are also committed in the
``views`` folder, so that you can start from a checkout. The hand-off views
guide in that folder gives the details of each file.

============================================ =========================================================
View                                         Contents
============================================ =========================================================
``lastovo.gds``                              merged layout with fill, as checked by sign-off
``lastovo.lef``                              abstract with the outline, pins and obstructions
``lastovo_ss.lib``                           timing model at SS (0.63 V, 100 C), functional mode
``lastovo_ff.lib``                           timing model at FF (0.77 V, 0 C), functional mode
``lastovo_ss.spef``, ``lastovo_ff.spef``     extracted parasitics, one file a corner
``lastovo.v``                                routed netlist for simulation and timing, with the scan
                                             chains
``lastovo_lvs.v``                            routed netlist for LVS, with supplies, taps, decaps and fill
``lastovo_func.sdc``, ``lastovo_shift.sdc``  the block's constraints of both modes, as signed off
``pin_order.txt``                            south edge pin order, west to east
``slices.tcl``, ``sites.csv``                slice placement script and the sites that it places
============================================ =========================================================

These make targets build the views:

======================= ==================================================================
Target                  What it does
======================= ==================================================================
``make views``          builds every view above of release 1.0, and fails when one is
                        missing or empty
``make eco-views``      builds the views of release 1.1 into ``build/eco/views/``, and
                        fails when its abstract differs from release 1.0's
``make grade-views``    builds the views of release 1.2, the 1,200 MHz grade, into
                        ``build/grade/views/``, and fails when its abstract differs from
                        release 1.0's
``make signoff``        builds the six layouts, of releases 1.0 to 1.4 and 2.0, and their
                        views, then runs the whole sign-off run and the project's own
                        checks on each routed design
``make release``        judges release 2.0 with the release bars, in which nothing may be
                        open, runs its own checks and lists its views again
``make release-1.4``    the same for releases 1.4, 1.3, 1.2, 1.1 and 1.0
to ``make release-1.0``
======================= ==================================================================

A whole sign-off run fails when the committed abstract and models differ
from the ones just built, so a passing run also shows that the copies in the
``views`` folder are those of its layout. The block's constraints source a file of
Tcl procedures that comes with the sign-off command, so a tool that reads
them needs that command installed. They propagate the clocks only when the Tcl variable
``clock_tree_built`` is 1, so set it before you read them on the routed
block.

Clocks and resets
-----------------

=========== ================= ================= ================ =================
Clock       Functional period Setup uncertainty Hold uncertainty Scan shift period
=========== ================= ================= ================ =================
``clk``     1.0 ns            30 ps             8 ps             5.0 ns
``reg_clk`` 4.0 ns            120 ps            8 ps             5.0 ns
=========== ================= ================= ================ =================

In functional mode the two clocks are asynchronous to each other. In scan
shift both come from the tester and are taken to be in step, so that the
chain which passes from ``reg_clk`` to ``clk`` is timed. Deliver them with
aligned edges while you shift.

The decoder, the register file and the streams run on ``clk``. Only the
register port's front end runs on ``reg_clk``, and every path between the two
clocks passes through a synchronizer with a bounded delay.

Each reset is active low and is sampled by a two-stage synchronizer on its
own clock, for assertion and release alike. A reset therefore acts only while
its clock runs. The synchronizer's second stage masks the domain's handshake
outputs one cycle before its third stage resets the logic, so no transfer is
accepted at an edge at which the logic behind it resets. Counting edge A as
the first rising edge at which the first stage samples the reset low, and
edge B as the first at which it samples it high:

=================================== ======================== ========================
Event                               ``rst_n`` on ``clk``     ``reg_rst_n`` on
                                                             ``reg_clk``
=================================== ======================== ========================
Handshake outputs driven low        just after A + 1         just after A + 1
                                    (``in_ready``,           (``reg_ack``,
                                    ``out_valid``)           ``reg_rdata``)
Logic takes its reset values        A + 3                    A + 3
Logic leaves reset                  B + 3                    B + 3
Shortest reset                      2 rising edges           2 rising edges
Shortest reset at power-on          4 rising edges           4 rising edges
=================================== ======================== ========================

A core reset abandons the codeword in the block, returns the registers,
counters and status to their reset values, and makes the next accepted beat
beat 0 of a new codeword. A register-port reset resets only the front end.
The outcome of an access that meets either reset is given in the interface
description (Resets).

Power-on and shut-down order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Start ``clk`` and ``reg_clk``, in either order.
#. Hold ``rst_n`` low across at least four rising ``clk`` edges and
   ``reg_rst_n`` low across at least four rising ``reg_clk`` edges, with both
   clocks running. Until just after edge A + 1 the handshake outputs are
   unknown, and the status outputs until just after A + 3.
#. Release the two resets in either order. After a core reset the core waits
   32 ``clk`` cycles before it performs a register request, and after a
   register-port reset the front end waits 4 ``reg_clk`` cycles, so ``reg_ack``
   of a request raised at the release is seen at the 15th to 18th rising
   ``reg_clk`` edge after it. A request raised
   while the core is still in reset waits until it is out.
#. Program the registers where you need values other than the reset ones,
   then send the first codeword.

Either reset may be asserted alone at any time in operation. The
specification defines no behaviour for a clock that stops while its domain is
out of reset, so assert the domain's reset across at least two rising edges
before you stop its clock, and start the clock again before you release the
reset. A register access is performed in the ``clk`` domain, so a request that
the core side has not performed is not acknowledged while ``clk`` is stopped.

Register programming
~~~~~~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk`` and takes about 6
``reg_clk`` cycles from ``reg_req`` to ``reg_ack``. Only one access is in
flight at a time. The registers that you need to set up the block are
these (the interface description, Registers, lists the others):

======= ============== ============== ==================================================
Address Name           Reset          Contents
======= ============== ============== ==================================================
0x00    ``ID``         0x4C445043     identification word, read-only
0x01    ``LLR_TABLE``  0x9BDF1357     4-bit LLR of read-level code ``i`` in bits
                                      ``4i+3`` to ``4i``
0x02    ``OFFSET``     0x1            offset subtracted from check-message magnitudes
0x03    ``MAX_ITER``   0x10           maximum iteration count
0x04    ``GIVE_UP``    0x4            give-up window in iterations, 0 disables it
======= ============== ============== ==================================================

The reset values form a complete configuration. A codeword that arrives
before software writes anything is decoded with the reset table, which maps
codes 0 to 7 to LLRs 7, 5, 3, 1, -1, -3, -5 and -7. Before the first codeword
you can therefore proceed as follows:

#. Read ``ID`` and check that it returns 0x4C445043.
#. Write ``LLR_TABLE``, ``OFFSET``, ``MAX_ITER`` and ``GIVE_UP`` where your
   flash calls for other values than the reset ones. Never write an
   ``LLR_TABLE`` of zeros. The all-zero word satisfies every check, so every
   codeword would come back as the all-zero payload and be marked converged.
#. Wait for ``reg_ack`` of the last write before you send the first beat.

The four registers are copied when a codeword's first beat is accepted. A
write that completes before that cycle applies to that codeword, and a later
write applies from the next codeword on. A core reset returns them to their
reset values, so program them again after one.

Floorplan and pins
------------------

The die is 326.70 x 163.35 um (53,366 um2), with its long edge south and its
origin at the lower left corner. The core is 322.38 x 159.03 um, 2.16 um
inside the die on every side, and holds 589 rows of 0.27 um. The edge-sign
memory stands at the west end and the channel memory at the east end. The
eight summary memories lie between them, four along the north edge and four
along the south edge.

==================== ====== ========================================= =========================
Edge                 Layer  Pins                                      Span
==================== ====== ========================================= =========================
South                M5     status, output stream, input stream       x = 294.300 to 321.516 um,
                            (190 pins)                                0.144 um pitch
West, lower group    M4     register port, resets and clocks          y = 3.516 to 37.212 um,
                            (79 pins)                                 0.432 um pitch
West, upper group    M4     ``scan_en``, ``scan_in``, ``scan_out``    y = 126.012 to 159.804 um,
                            (17 pins)                                 2.112 um pitch
==================== ====== ========================================= =========================

The south edge faces the buffer manager, which abuts the block. Its pins lie
under the channel memory in the order of ``pin_order.txt``, west to east:
the status, then the output stream, then the input stream, each with its data
bits in ascending order followed by its last, valid and ready signals. On the
west edge the lower group runs from ``reg_rdata[31]`` at the bottom through
``reg_rdata``, ``reg_ack``, ``reg_wdata`` and ``reg_addr`` (each from its
highest bit down), ``reg_we``, ``reg_req``, ``reg_rst_n``, ``reg_clk`` and
``rst_n`` to ``clk`` at the top. The upper group starts with ``scan_en`` and
then alternates ``scan_in[i]`` and ``scan_out[i]`` from chain 0 to chain 7.

Keep-outs and layers over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole outline is a hard block, so place no chip cell inside it. Each
signal pin is a shape 0.024 um wide that reaches 0.084 um into the block
from the die edge. It is cut out of its layer's obstruction with one track
pitch around it, so you must reach it on its own layer from outside the
edge.

======== =====================================================================
Layer    Use over the block
======== =====================================================================
M1 to M7 obstructed over the whole outline. The block routes its signals on
         M2 to M7, and no chip signal may cross it.
M8       obstructed only over the block's horizontal supply straps. The
         chip's supply may use the space between them.
M9       no obstruction. The block's supply pins lie here, and the chip's
         grid crosses the block on this layer to join them.
======== =====================================================================

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are its own M9
straps, which run north to south across the core from y = 2.151 um to
161.199 um:

========= ======= ======= ========= ========================================
Net       Layer   Straps  Width     Position
========= ======= ======= ========= ========================================
``VSS``   M9      30      1.6 um    x = 4.06 um to 5.66 um, then every 10.8 um
``VDD``   M9      30      1.6 um    x = 6.66 um to 8.26 um, then every 10.8 um
========= ======= ======= ========= ========================================

Inside the block the M1 and M2 rails feed a lower mesh on M5 and M6 at a
4.32 um pitch, which also takes the macros' M4 supply pins, and an upper mesh
on M7, M8 and M9 at a 10.8 um pitch. The M8 straps (also 1.6 um wide) run
east to west under the M9 pins. To join the block, run the chip's M9 grid
over the block on the block's own straps, at the same 10.8 um pitch and
offsets, so that each chip strap lands on a pin of its own net.

The specification's limit on static IR drop is 2% of the supply on each
rail, for the chip and the block together, since their drops add. The
block's analysis feeds each net at its M9 pins and reads the drop inside the
block.

========================================== ================================
Figure                                     Value
========================================== ================================
Specification's limit, each rail           2% (14 mV of the 0.70 V typical
                                           supply at which it is analysed)
Block's static drop, ``VDD`` (run r09)     0.349% (2.44 mV), estimate
Block's static drop, ``VSS`` (run r09)     0.350% (2.45 mV), estimate
Left to the chip grid, each rail           1.65%, from the supply to the
                                           block's M9 pins
Block's power (run r09)                    90.2 mW at TT in the sustained
                                           workload, estimate
Block's supply current (run r09)           about 129 mA at 0.70 V
========================================== ================================

The chip grid must therefore deliver the block's current to all 60 M9 pins
while its own drop up to those pins stays within 1.65% of the supply on
each rail. The power and drop figures assume 4 mW for each 256x256 macro
and 2 mW for each 64x256 macro.

Timing budgets
--------------

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the clock insertion delay from each clock pin to its sinks
in layout run r09. Early is the fast corner with the early derate, and late
is the slow corner with the late derate. The spread is the maximum minus the
minimum within one corner.

=========== ========== ====== ====================== ====================== ===============
Clock       Sinks      Count  Early min / mean / max Late min / mean / max  Spread (early,
                              (ps)                   (ps)                   late) (ps)
=========== ========== ====== ====================== ====================== ===============
``clk``     registers  14,140 164.5 / 173.8 / 185.2  313.3 / 335.0 / 365.8  20.7, 52.5
``clk``     macros     10     123.9 / 142.4 / 156.7  226.6 / 268.0 / 298.8  32.8, 72.2
``reg_clk`` registers  89     73.5 / 75.9 / 77.9     145.8 / 149.2 / 150.9  4.4, 5.1
=========== ========== ====== ====================== ====================== ===============

The macros take their clock two buffer levels ahead of the registers, so
that their inputs meet hold at FF, which is why their insertion delay is
shorter. Use the register figures to balance the chip's ``clk`` and
``reg_clk`` sinks against the block. The timing models already include the
block's clock latency in their input setup and hold and in their
clock-to-output delays, and they carry it as clock tree path arcs of the
clock pins as well.

Port timing
~~~~~~~~~~~

The tables compare the timing models of run r09 with the port budgets. The
share is the period minus the setup uncertainty minus the budget, which is
the part of the cycle that the block may use. The margins count from the
clock arrival at the reference register that the block's constraints use for
the mean arrival, measured on the r09 layout without port drivers:

=========== ====== ================== =================
Clock       Corner Early arrival (ps) Late arrival (ps)
=========== ====== ================== =================
``clk``     SS     267.8              311.9
``clk``     FF     166.8              194.0
``reg_clk`` SS     112.1              129.0
``reg_clk`` FF     68.9               78.9
=========== ====== ================== =================

The model values are read at zero clock and data transition, with the
specification's 3 fF on each output. For inputs, the setup margin is the
share minus the setup time and the late arrival, and the hold margin is the
early arrival minus the 8 ps hold uncertainty and the hold time. For
outputs, the setup margin is the share minus the longest clock-to-output
delay plus the early arrival, and the hold margin is the shortest
clock-to-output delay minus the late arrival and the 8 ps. Each figure is the
worst over the group's ports.

.. list-table:: Inputs, run r09 (ps)
   :header-rows: 1
   :widths: 30 9 9 8 9 9 13 13

   * - Inputs
     - Budget
     - Share
     - Corner
     - Setup
     - Hold
     - Setup margin
     - Hold margin
   * - Stream data (``in_data``, ``in_last``)
     - 400
     - 570
     - SS
     - -0.1
     - 262.7
     - +258.2
     - -2.9
   * -
     -
     -
     - FF
     - -8.7
     - 166.9
     - +384.7
     - -8.1
   * - Handshakes (``in_valid``, ``out_ready``)
     - 450
     - 520
     - SS
     - 40.9
     - 236.0
     - +167.2
     - +23.8
   * -
     -
     -
     - FF
     - 13.4
     - 153.1
     - +312.6
     - +5.7
   * - Register port (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - 1,800
     - 2,080
     - SS
     - 421.9
     - 60.1
     - +1,529.1
     - +44.0
   * -
     -
     -
     - FF
     - 194.1
     - 43.6
     - +1,807.0
     - +17.3

.. list-table:: Outputs, run r09 (ps)
   :header-rows: 1
   :widths: 30 9 9 8 18 13 13

   * - Outputs
     - Budget
     - Share
     - Corner
     - Clock to output (min to max)
     - Setup margin
     - Hold margin
   * - Stream data (``out_data``, ``out_last``)
     - 400
     - 570
     - SS
     - 437.8 to 551.9
     - +285.9
     - +117.9
   * -
     -
     -
     - FF
     - 252.1 to 300.5
     - +436.3
     - +50.1
   * - Handshakes (``in_ready``, ``out_valid``)
     - 450
     - 520
     - SS
     - 471.1 to 642.2
     - +145.6
     - +151.2
   * -
     -
     -
     - FF
     - 272.8 to 350.6
     - +336.2
     - +70.8
   * - Status (``stat_*``)
     - 500
     - 470
     - SS
     - 428.4 to 596.1
     - +141.7
     - +108.5
   * -
     -
     -
     - FF
     - 257.2 to 317.6
     - +319.2
     - +55.2
   * - Register port (``reg_ack``, ``reg_rdata``)
     - 1,800
     - 2,080
     - SS
     - 341.3 to 598.6
     - +1,593.5
     - +204.3
   * -
     -
     -
     - FF
     - 183.2 to 300.5
     - +1,848.4
     - +96.3

Hold at the stream data inputs depends on the port driver. The models show
-2.9 ps at SS and -8.1 ps at FF (``in_data[76]``) for a port driven with no
delay. With the specification's ``BUFx2_ASAP7_75t_L`` driver on each input,
the same layout meets hold at these inputs by +29.2 ps at SS and +5.5 ps at
FF (run r09). Drive the input stream through at least that driver's delay,
and check hold at these inputs in the chip's own timing.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
which together hold 14,220 scan flip-flops in run r09. Each chain holds
1,777 to 1,778 of them (runs r08 and r09). The four flip-flops of each reset
synchronizer stay off the chains. Chain 0 starts with the 84 register-port flip-flops on
``reg_clk`` and passes to the ``clk`` flip-flops through the lockup latch
``scan_lockup_0_0``, clocked by ``reg_clk``. No other chain crosses between
the clocks. The scan flip-flop has only an inverted output, so each
flip-flop inverts the bit that it passes on. Take the chain order and
polarity from the routed netlist ``lastovo.v``, since the chains are stitched
during layout and the RTL drives ``scan_out`` with 0.

========================= ====================================================
Setting                   Value
========================= ====================================================
Functional mode           ``scan_en`` held at 0
Shift mode                ``scan_en`` at 1, ``clk`` and ``reg_clk`` both at
                          5.0 ns (200 MHz), from the tester and in step
Port budgets in shift     2.0 ns (40% of the period) on every port but the
                          resets
Shift setup slack at SS   +262.7 ps (run r09)
========================= ====================================================

``scan_en`` is also the test enable of the block's clock gates, so every
gated clock runs while you shift. Both modes hold ``scan_en`` constant, so
the models have no arc for it and no mode times a change of it. The
block's constraints cover the functional and the shift mode only, and give
no capture mode of their own.

Estimates and known limits
--------------------------

The fakeram7 macros have only a typical timing view. Every timing arc
through a macro, the block's power and its IR drop are therefore estimates.
The block's constraints give the macros 10% of derate either way to cover
this. In the timing models, note the following.

* Setup and hold of the inputs include the constraints' derates (5% on cells
  and wires, 10% on the macros).
* The clock-to-output arcs and the clock latency arcs carry no derate. If you
  derate the chip's cells by 5%, as the block's constraints do, apply that
  derate to these arcs too.
* No arc includes clock uncertainty, which you apply at the chip. Only the
  minimum period of each clock includes it.
* No port has a driving cell in the models, so the chip's own drivers and
  loads count in full.
* The arcs of ``rst_n`` and ``reg_rst_n`` end at the first stage of their
  synchronizers.
* The model writer leaves out path exceptions given with ``-through`` or
  ``-to``, so on such paths a model can be tighter than the block's sign-off.

These limits are known and open:

* The 16-bit row summary keeps the ordinal of one entry only, so the decoder
  corrects less noise than offset min-sum that keeps every edge's message
  (the design review, row R12). In the reference model's frame-error
  comparison with the merge rule of run r08 (``make frame-errors``, 64
  codewords a noise level), both correct every codeword up to a noise
  standard deviation of 0.42. At 0.44 the decoder misses 3 of 64 codewords
  where full min-sum corrects all of them, and at 0.46 it misses 59 against
  8.
* The block holds one codeword at a time. The input stream takes at most
  about one beat every other cycle, so a load takes about 1,245 cycles when
  the buffer manager never stalls, and the payload leaves at most one beat
  every two cycles on average. An iteration took 1,085 cycles on average in
  the sustained workload of run r09.
* The specification gives the clock insertion delay and skew no bound of its
  own. They are judged by the sign-off command's clock check only.
* Hold at the stream data inputs needs a port driver at least as slow as the
  specification's (see Port timing).

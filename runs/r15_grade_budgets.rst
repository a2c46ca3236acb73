r15: budgets of the 1,200 MHz grade on release 1.0's database
==============================================================

The 1,200 MHz grade runs ``clk`` at 833 ps and keeps release 1.0's external
delays in picoseconds (the specification, section The 1,200 MHz grade).
Before its floorplan changed, release 1.0's routed database in
``build/flow/final`` (54,282 logic cells, as in run r10) was timed at SS with
the grade's functional constraints, ``constraints/lastovo_1200_func.sdc``, and
the parasitics that the flow's final stage extracted. The 20 worst setup paths
of eight groups and of the whole design were split into clock latency, cell
delay and wire delay, and the cells on failing paths were counted against the
SLVT cap. The same database was also timed at 1,000 ps with
``constraints/lastovo_func.sdc``, as a check against release 1.0's figures.

The run used commit ff3d758, with ``flow/budget_paths.tcl``,
``scripts/budget_table.py`` and the grade's constraints not yet committed (the
constraints as they stood, with the scan hops bounded, sha256 0de76deae0ee).
``flow/budget_paths.tcl`` ran in two timers on the same files. The router
(``$PNR_EXE`` of ``tools/tools.mk``) reads the routed database, and OpenROAD
reads the final DEF with the kit's LEFs and is the timer that the sign-off
command runs. Each session had 4 threads. A router session took
about 5 s and an OpenROAD session 1 to 2 minutes, and every one exited 0. The
figures below are the router's unless a column names OpenROAD.

.. code-block:: text

    export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 BUDGET_THREADS=4 \
      BUDGET_SPEF=build/flow/final/reports/lastovo.spef
    BUDGET_ODB=build/flow/final/lastovo.odb BUDGET_SDC=constraints/lastovo_1200_func.sdc BUDGET_SWAP=SL \
      BUDGET_DIR=build/budget/router_833 $PNR_EXE -no_init -exit flow/budget_paths.tcl
    BUDGET_ODB=build/flow/final/lastovo.odb BUDGET_SDC=constraints/lastovo_func.sdc \
      BUDGET_DIR=build/budget/router_1000 $PNR_EXE -no_init -exit flow/budget_paths.tcl
    BUDGET_DEF=build/flow/final/lastovo.def BUDGET_SDC=constraints/lastovo_1200_func.sdc BUDGET_SWAP=SL \
      BUDGET_DIR=build/budget/openroad_833 openroad -no_init -no_splash -exit flow/budget_paths.tcl
    BUDGET_DEF=build/flow/final/lastovo.def BUDGET_SDC=constraints/lastovo_func.sdc \
      BUDGET_DIR=build/budget/openroad_1000 openroad -no_init -no_splash -exit flow/budget_paths.tcl
    python3 scripts/budget_table.py build/budget/router_833 --reference build/budget/router_1000 \
      --other build/budget/openroad_833 --other-name OpenROAD --paths 3 --registers 14

How a path is split
-------------------

Launch is the clock latency of the launching register. At an input port it is
the latency of the reference register from which the constraints count the
port's delay, and at an output port that register is the capture side. The
registers' mean clock arrival at SS is 311.0 ps. Cells is the sum of the cell
arcs, clock to output included. Nets is the RC delay of the wires between
pins, so a wire's capacitance shows up in the delay of the cell that drives
it. At an input, drive is the modelled ``BUFx2_ASAP7_75t_L`` driver and the
wire from the pin to the first cell. Span is the pin-to-pin Manhattan
distance summed along the path. ``budget_table.py`` reads what dominates from
the failing paths of a group, or from all 20 where none fails. It says wire
where the nets take a quarter of the time inside the block, and cells driving
long wires where the median longest net spans 50 um or more.

Results
-------

=======================================  =====  =======  ================  ===========  ========  =================  ================  ================  ===============================================================
Group                                    Paths  Failing  Worst slack (ps)  At 1,000 ps  OpenROAD  Median cells (ps)  Median nets (ps)  Median span (um)  What dominates
=======================================  =====  =======  ================  ===========  ========  =================  ================  ================  ===============================================================
Input stream (in_data, in_last)          20     0        +62.6             +229.6       +67.7     137.0              5.8               132               cells, input delay from 24 ps after the mean
Output stream (out_data, out_last)       20     0        +120.7            +287.7       +150.3    175.0              1.4               17                cells, launch 27 ps after the mean
Handshake inputs (in_valid, out_ready)   20     15       -48.5             +118.5       -48.4     273.6              21.6              174               cells driving long wires, input delay from 24 ps after the mean
Handshake outputs (in_ready, out_valid)  6      3        -24.4             +142.6       +5.1      303.4              24.4              202               cells driving long wires, launch 38 ps after the mean
Status outputs (stat_*)                  20     1        -26.2             +140.8       +3.5      264.3              16.7              154               cells driving long wires, launch 43 ps after the mean
Lane sums (total_c4)                     20     20       -83.1             +83.9        -82.9     816.3              9.2               87                cells
Monitor (group_delta)                    20     9        -96.6             +70.4        -96.4     795.8              2.5               24                cells, launch 33 ps after the mean
Register file (cycle_total)              20     11       -71.7             +95.3        -68.3     804.5              3.1               21                cells, launch 29 ps after the mean
Whole design                             20     20       -96.6             +70.4        -96.4     817.7              6.5               82                cells
=======================================  =====  =======  ================  ===========  ========  =================  ================  ================  ===============================================================

The handshake outputs have only six distinct paths to their two pins. Hold
at SS is met by 10.9 ps, from a merge unit's ``delay_word[19]`` to the scan
input of ``u_mon.group_delta[19]``, in both timers.

The worst path of each group:

==============  ============================================================  ======  ======  =====  ====  =====  ======  ====
Group           Path                                                          Slack   Launch  Cells  Nets  Drive  L/R/SL  Span
                                                                              (ps)    (ps)    (ps)   (ps)  (ps)           (um)
==============  ============================================================  ======  ======  =====  ====  =====  ======  ====
Input stream    ``in_last`` to ``u_load.ready``                               +62.6   335.3   265.5  19.8  7.2    1/2/4   165
Output stream   ``u_unload.out_last`` to ``out_last``                         +120.7  340.8   239.6  7.7          0/2/0   76
Handshakes in   ``in_valid`` to ``u_load.frame_error``                        -48.5   335.3   299.6  9.2   26.9   4/1/4   169
Handshakes out  ``u_rst_sync.second_stage`` to ``out_valid``                  -24.4   349.4   305.4  28.5         2/2/1   202
Status          ``u_unload.stat_frame_error`` to ``stat_frame_error``         -26.2   354.0   264.3  16.7         0/4/0   154
Lane sums       ``slot_q[3]`` of group 0, slot 9 to lane 9's ``total_c4[6]``  -83.1   330.5   833.2  6.3          1/14/0  86
Monitor         ``u_mon.rise_held[49]`` to ``u_mon.group_delta[21]``          -96.6   343.5   858.3  2.2          4/6/0   21
Register file   ``u_sched.iterations[7]`` to ``u_regs.cycle_total[26]``       -71.7   340.4   825.1  3.1          7/8/10  21
==============  ============================================================  ======  ======  =====  ====  =====  ======  ====

L/R/SL counts the LVT, RVT and SLVT cells between the two registers or the
register and the port. The handshake output's path in OpenROAD's report:

.. code-block:: text

     0.434  349.390 ^ u_rst_sync.second_stage$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
    67.666  417.056 v u_rst_sync.second_stage$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    52.223  469.397 ^ _050709_/Y (INVx2_ASAP7_75t_L)
    40.898  519.006 v rebuffer4793/Y (INVx2_ASAP7_75t_SL)
    24.961  550.477 ^ rebuffer4196/Y (INVx1_ASAP7_75t_L)
    57.133  607.655 ^ _050711_/Y (AND3x1_ASAP7_75t_R)
    62.534  670.821 ^ output234/Y (BUFx2_ASAP7_75t_R)
    12.463  683.284 ^ out_valid (out)
   ...
     2.301 1168.411 ^ u_dp.g_group[2].g_slot[11].u_merge.delay_word[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -30.000 1138.411   clock uncertainty
     0.000 1138.411   clock reconvergence pessimism
  -450.000  688.410   output external delay
             5.126   slack (MET)

Causes and fixes
----------------

*Input stream.* It passes with 62.6 ps. Its worst paths run from ``in_last``
through seven cells and a 91 um net into the loader's control registers. No
change is needed beyond keeping those registers near the pins.

*Output stream.* It passes with 120.7 ps. Each path is a register, an
inverter and the output buffer, and the wires are short.

*Handshake inputs.* 15 of the 20 paths fail, by up to 48.5 ps, and both timers
agree. ``in_valid`` reaches ``u_load.frame_error`` through nine cells (299.6
ps) after 26.9 ps of drive, with 9.2 ps in the nets across 169 um. The
register sits at x = 207 um and the pin at x = 321 um. The next paths end at
``u_sched.gate_enable`` (x = 163 um) and at the loader's ``ready`` and
``stat_busy``. Four of the nine cells are SLVT already, and swapping every
cell on a failing path to SLVT still leaves -10.3 ps (below), so cell speed
alone does not close this group. The fix is to place the loader's handshake
registers and ``u_sched.gate_enable`` next to the stream pins, which shortens
the 169 um that the path covers, and to give the remaining cells SLVT and
larger drives. Part of the miss comes from how the budget is counted, which
the section on release 1.0's figures explains.

*Handshake outputs.* Three of the six paths fail in the router's timer, by up
to 24.4 ps, and none in OpenROAD's, which leaves 5.1 ps. The worst is the
reset mask. ``u_rst_sync.second_stage`` launches 38 ps after the mean clock
arrival and drives five cells (305.4 ps) over 202 um to ``out_valid``. The
placer put the synchronizer's two stages at x = 152 and 159 um, y = 45 um,
about 150 um west of the handshake pins (x = 307 to 322 um), and its
``mask_hold`` at x = 269 um. They are not at the west edge, so the mask
crosses about 200 um rather than the 300 um that the design review assumed
(row R15). The output buffer (``BUFx2_ASAP7_75t_R``, 62.5 ps) and the RVT
``AND3x1`` (57.1 ps) take 120 ps of it. Moving ``u_rst_sync`` into the stream
corner between ``out_valid`` and ``in_ready`` should remove most of the wire
and the three inverters that drive it, and the output buffers and gates
should be LVT or SLVT and sized for the pin's load.

*Status outputs.* One path fails by 26.2 ps in the router's timer and passes
by 3.5 ps in OpenROAD's. ``u_unload.stat_frame_error`` (an RVT
``SDFHx4``, 103 ps from clock to output) launches 43 ps after the mean and
drives four RVT cells (264.3 ps) over 154 um. The register stands at
x = 184 um, 110 um from its pin. The other status bits pass by 16 ps or more.
The fix is to place the status registers at their pins, which also shortens
the 102 um net after the register's first inverter, and to make the four
cells and the register LVT.

*Lane sums.* All 20 paths fail and 81 of the 128 ``total_c4`` bits miss, by up
to 83.1 ps. The worst path runs from the read rotator of group 0 into lane 9
through 15 cells, 14 of them RVT, which take 833.2 ps against 6.3 ps in the
nets over 86 um. This is cell delay, as the review expected (row R16), and the
lane stage needs LVT and SLVT cells and sizing. The worst slack per lane
ranges from -10.5 ps (lane 5) to -83.1 ps (lane 9). Release 1.0's repair had
already put 41 SLVT cells into lane 0's cone and 25 into lane 5's, against 1
to 8 in the others, and those two lanes fail least.

*Monitor.* 9 of 24 ``group_delta`` bits fail, by up to 96.6 ps, the worst of
the design. ``u_mon.rise_held[49]`` is an RVT ``SDFHx1`` with 112.5 ps from
clock to output, and the path adds ten cells of the adder tree (858.3 ps in
all) against 2.2 ps of nets over 21 um. It launches 38 ps later than its
capture register's clock, of which reconvergence gives back 19 ps. The fix is
cell speed, with the launching registers (``u_mon.rise_held``) made LVT and
larger, and the adder tree on SLVT.

*Register file.* 11 of 32 ``cycle_total`` bits fail, by up to 71.7 ps. The
path from ``u_sched.iterations[7]`` has 25 cells, ten of them SLVT already,
with 825.1 ps in cells and 3.1 ps in nets. The remaining LVT and RVT cells
are the fix.

Failing ends beyond the groups
------------------------------

357 ends fail at 833 ps in the router's timer (332 in OpenROAD's), in 32
registers and buses. The three core registers above hold 101 of them. The
others are later stages of the lanes, the scheduler, the stream registers
behind the handshake inputs, and the read rotators' slot registers. The worst
slot register path comes from the per-codeword offset ``u_regs.cfg_offset``
through its buffer tree to the merge units and ends in an RVT ``INVx1`` of
112.8 ps. The macros' own inputs miss by 3.9 ps at most.

==============================================  ====  ================
Register or port                                Ends  Worst slack (ps)
==============================================  ====  ================
u_mon.group_delta[*]/D                          9     -96.5
u_dp.g_lane[*].u_lane.total_c4[*]/D             81    -83.1
u_regs.cycle_total[*]/D                         11    -71.7
u_dp.g_lane[*].u_lane.magnitude[*]/D            24    -70.3
u_dp.g_lane[*].u_lane.signs_c5[*]/D             12    -50.2
u_load.frame_error/D                            1     -48.5
u_sched.upcoming_column[*]/D                    2     -46.5
u_sched.upcoming_ord[*]/D                       6     -43.0
u_dp.g_group[*].u_rot_rd.g_slot[*].slot_q[*]/D  151   -42.3
u_sched.iss_rot[*]/D                            5     -37.3
u_sched.upcoming_row[*]/D                       2     -35.3
u_regs.codewords[*]/D                           3     -35.1
u_dp.g_group[*].u_rot_wr.g_slot[*].slot_q[*]/D  1     -34.7
u_dp.g_group[*].g_slot[*].u_merge.merged[*]/D   13    -32.4
==============================================  ====  ================

SLVT estimate
-------------

The design review's estimate (row R16) counts the logic cells of lane 0's
``total_c4`` cone that lie on a path failing at 833 ps, multiplies them by
16, and adds the same count for the ``group_delta`` and ``cycle_total`` cones
and for the port cones that fail. A cone reaches back to registers, macros
and ports, or forward from an input port. A cell counts when its worst path
into (or out of) the cone fails.

==================================================  =====  ================
Cone                                                Cells  On failing paths
==================================================  =====  ================
Lane 0, total_c4                                    161    18
Lane 0 times 16                                     2,576  288
Monitor, group_delta                                210    81
Register file, cycle_total                          238    90
Port cone, Handshake inputs (in_valid, out_ready)   196    44
Port cone, Handshake outputs (in_ready, out_valid)  10     9
Port cone, Status outputs (stat_*)                  58     4
Sum (estimate, upper bound)                         3,288  516
All 16 lanes, measured                              2,450  1,633
Distinct cells, all cones measured                  3,162  1,861
==================================================  =====  ================

The cap is 32% of release 1.0's 54,282 logic cells (fill, taps, decaps and
macros left out), 17,370 cells. The estimate is 516 cells (1.0%) and the
upper bound, every cell of those cones, 3,288 (6.1%). Release 1.0 has 680
SLVT cells. In OpenROAD's timer the two output port cones do not fail, and
the estimate is 480.

Lane 0 is not a fair sample, because its cone already holds 41 SLVT cells.
Counted in all 16 lanes, 1,633 cells lie on failing paths, and 1,861 over all
the cones. Over the whole design 3,975 logic cells lie on a failing path
(3,142 RVT, 628 LVT, 205 SLVT), because the other failing stages listed above
need cell speed too. The 806 cells of the clock tree are left out of this
count, since the timer gives a clock buffer the slack of the paths that its
registers launch.

To see what cell speed alone buys, the session then swapped every logic cell
on a failing path of the design to its SLVT twin (``BUDGET_SWAP=SL``) and timed
again, with the wires and everything else unchanged:

=======================================  ===========  ==========  ===========================================
Group                                    Before (ps)  After (ps)  Worst end after
=======================================  ===========  ==========  ===========================================
Input stream (in_data, in_last)          +62.6        +66.0       u_load.ready$_DFF_P_/D
Output stream (out_data, out_last)       +120.7       +120.3      out_last
Handshake inputs (in_valid, out_ready)   -48.5        -10.3       u_load.frame_error$_DFFE_PP_/D
Handshake outputs (in_ready, out_valid)  -24.4        +33.5       in_ready
Status outputs (stat_*)                  -26.2        +16.3       stat_unsat[7]
Lane sums (total_c4)                     -83.1        +11.1       u_dp.g_lane[3].u_lane.total_c4[6]$_DFF_P_/D
Monitor (group_delta)                    -96.6        +38.9       u_mon.group_delta[16]$_DFF_P_/D
Register file (cycle_total)              -71.7        +56.4       u_regs.cycle_total[30]$_DFFE_PP_/D
Whole design                             -96.6        -28.1       u_regs.codewords[31]$_DFFE_PP_/D
Hold at SS                               +10.9        +10.8       u_unload.out_last$_DFFE_PP_/D
=======================================  ===========  ==========  ===========================================

The swap changed 3,142 RVT and 628 LVT cells, which would make 4,450 SLVT
cells, 8.2% of the design. The lane sums, the monitor, the register file and
both output groups then pass, so the review's budget from SLVT and sizing
holds for the core, well inside the cap. The handshake inputs still miss by
10.3 ps and need the placement above. The design still misses by 28.1 ps at
``u_regs.codewords[31]``, the top bit of the register file's 32-bit
``codewords`` count, whose carry runs through 26 cells that are all SLVT after
the swap. That count needs a shorter carry structure from synthesis at 833 ps
rather than faster cells. The grade's synthesis and repair will size as well
as swap, so these figures show the order of the SLVT share rather than
predict it.

Release 1.0's figures at 1,000 ps
---------------------------------

================== ================== ============= =========== ==================
Group              Release 1.0        Router, flow  OpenROAD,   OpenROAD, its own
                   (documents)        SPEF          flow SPEF   extraction
================== ================== ============= =========== ==================
Handshakes in      +167.2 (models)    +118.5        +118.6      +128.4
Handshakes out     +145.6 (models)    +142.6        +172.1      +186.8
Status             +141.7 (models)    +140.8        +170.4      +179.6
total_c4           +90.8 (sign-off)   +83.9         +84.1       +95.7
group_delta        +92 (review)       +70.4         +70.6       +92.1
cycle_total        +104 (review)      +95.3         +98.7       +106.8
================== ================== ============= =========== ==================

The port figures of release 1.0 are the margins of its timing models (run
r10), the core figures its sign-off slack and the design review's row R16.
Three differences are large, and each has a measured cause.

* The handshake inputs have 48.6 to 48.7 ps less than the models give, in
  both timers. The constraints count an input's delay from the reference
  register's clock arrival, and the timers take that register's late,
  derated arrival, 335.3 ps, 24 ps after the mean. The models were read with
  the port driven at zero transition, where the flat timing adds the 26.9 ps
  of the modelled driver. The two come to 51 ps. They are in every input
  path at 833 ps as well, so the handshake inputs miss by 48.5 ps where the
  review expected +0.2 ps (row R14).
* At the outputs the timers disagree. The router counts an output's budget
  from the reference register's early arrival, 286.7 ps, and gives back 19.1
  ps of reconvergence, which ends 5 ps short of the mean, and its figures
  come within 3 ps of the models. OpenROAD counts the budget from the late
  arrival, 335.4 ps, so the handshake and status outputs have about 30 ps
  more there. With OpenROAD's timer both groups pass at 833 ps on this
  database, by 5.1 and 3.5 ps.
* The core paths have 7 to 22 ps less than release 1.0's figures with the
  flow's SPEF, and the monitor the most. A scratch OpenROAD session extracted
  the DEF again (``read_def``, ``flow/layer_rc.tcl``, ``extract_parasitics``
  with the kit's ``rcx_patterns.rules``, ``write_spef``) into
  ``build/budget/scratch/openrcx.spef``, and ``flow/budget_paths.tcl`` with
  that SPEF gives +95.7, +92.1 and +106.8 ps, close to release 1.0's figures.
  At 833 ps that extraction gives -71.3 ps for the lane sums, -74.9 ps for
  the monitor, -60.2 ps for the register file and -38.6 ps for the handshake
  inputs, within 5 ps of the design review's figures for the core (row R16).
  The flow's extraction is therefore the pessimistic one for these paths.
  Every other figure at 833 ps in this record uses it, as the grade's router
  will.

What failed or went unchecked
-----------------------------

* Only SS was timed. Hold at FF, which release 1.0 met by 3.0 ps, was not,
  and the SLVT swap would make it worse.
* The sign-off command's own extraction was not run. Release 1.0's sign-off
  slack is close to the figures of OpenROAD's extraction, so the grade's
  sign-off may see the core paths 7 to 22 ps better than the tables here.
* The SLVT swap is a what-if in the timer's memory. It sizes nothing, checks
  no slew or capacitance limit, and makes one pass. A first version of the
  script also swapped the clock tree's buffers, which the timer marks with
  the slack of the paths they clock, and gave -16.4 ps for the whole design.
  The figures above leave the tree out.
* The port groups' result depends on the timer at the outputs, as shown. The
  grade's sign-off is the judge, and the router will work against the
  stricter count.
* OpenROAD printed STA-1010 (no common period between ``clk`` and ``reg_clk``)
  about 990 times with the grade's constraints. In a scratch session the
  worst paths between the two clocks in either direction all fell under a
  ``set_max_delay`` bound. The worst scan hop, from ``scan_in[0]`` to a
  register-port scan input, meets its 833 ps bound by 85.7 ps. Other paths
  between the clocks were not searched for.
* Shift mode was not timed, and the register port's paths were not split.
  The macros' read and write paths rest on typical-only views and are
  estimates.
* Nothing was changed in the layout. The figures are those of release 1.0's
  cells and wires at the grade's constraints.

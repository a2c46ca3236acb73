r16: synchronizer MTBF at 1,000 and 833 ps
==========================================

The block has five two-stage synchronizers. The reset synchronizers
(``u_rst_sync``, ``u_reg_rst_sync``) are plain ``DFFHQNx1_ASAP7_75t_L`` flops
off the scan chains. The register port's three (``u_request_sync``,
``u_done_sync``, ``u_ready_sync``) were swapped for scan flops with the rest of
the logic and are ``SDFHx1_ASAP7_75t_L`` in the routed DEF of release 1.0. Both
masters have only an inverted output, so each first stage reaches its second
stage's D through an ``INVx1``. This run measured the resolution time constant
tau and the window T_w of both masters at SS in a circuit simulation, and from
them each synchronizer's MTBF at a ``clk`` period of 1,000 ps (releases 1.0 and
1.1) and 833 ps (the 1,200 MHz grade). ``reg_clk`` stays at 4.0 ns in both.

The deciding run was ``python3 scripts/mtbf.py --def
build/flow/final/lastovo.def`` at commit c9434de, with the deck template
``sim/mtbf/dff_metastability.sp`` and the script uncommitted. It made 188
ngspice-45 runs, four at a time, in 105 s on a shared machine and exited 0.

Simulation
----------

The script copies the two flops and ``INVx1_ASAP7_75t_L`` from the kit's
extracted netlist ``asap7sc7p5t_28_L.sp`` into ``build/mtbf/cells.sp``, so the
cells' own layout parasitics are included. It renames each device to start
with N and drops the W parameter, which the kit's OSDI BSIM-CMG module
(``models/osdi/bsimcmg.osdi``, loaded in ``.spiceinit``) rejects. The model
card is ``models/ngspice/7nm_SS.pm`` ("ASAP SS models v1.0", tnom 25 C), run at
0.63 V and 100 C. The module ignores four of the card's parameters:

.. code-block:: text

    unrecognized parameter (version) - ignored
    unrecognized parameter (coremod) - ignored
    unrecognized parameter (capmod) - ignored
    unrecognized parameter (nseg) - ignored
    Doing analysis at TEMP = 100.000000 and TNOM = 27.000000
    Using KLU as Direct Linear Solver

The TNOM of 27 C in the log is ngspice's own default. The card's tnom of 25 C
is a model parameter, which the module accepts.

The testbench has the first stage, the ``INVx1`` on its QN, the second stage's
D pin, and 1 fF more on QN for the wire and, in the register port, the scan
input of the next flop on the chain. The routed release 1.0 has 1.2 to 1.9 fF
on these QN nets, and 4.1 fF on that of ``u_reg_rst_sync``, whose stages stand
apart. Clock and data ramps take 30 ps from rail to rail (24 ps from
10 to 90%). A first clock edge loads the old value, and the second is the one
under test. The options are ``klu reltol=1e-5 vntol=1e-8`` with a 1 ps step
limit. Each run takes 1 to 2.5 s.

For each master and each data direction, 31 bisection steps find the offset
between the data and clock edges (both at half supply) at which the flop stops
taking the new value, to 1e-19 s. The data edge is then swept from 1e-15 to
5e-17 s ahead of that boundary, ten points a decade. The delay from the clock
edge to the second stage's D is fit as t = t0 - tau ln(boundary - offset), with
the boundary free to move within its numerical noise (at most 5.4e-18 s here).
T_w is the distance at which the line meets the delay with the data 150 ps
ahead. One run of the sweep reads:

.. code-block:: text

    clock_edge          =   4.50000e-10
    data_edge           =   4.41703e-10
    qn_cross            =   6.33507e-10
    q_cross             =   6.46728e-10
    qn_final            =  2.099018e-05

That is the rising direction of ``DFFHQNx1`` with the data 5.0e-17 s ahead of
the boundary, and the delay to the second stage's D is 196.7 ps against 76.7 ps
for data well ahead.

============== ========= ================ ======= =========== ======== ==============
Master         D edge    Boundary (ps)    tau     T_w, one    R²       Worst
                                          (ps)    side (ps)            residual (ps)
============== ========= ================ ======= =========== ======== ==============
``DFFHQNx1``   rising    -8.30            12.08   1.01        0.999996 0.04
``DFFHQNx1``   falling   +3.22            11.96   1.80        0.999999 0.03
``SDFHx1``     rising    -19.40           12.25   1.85        0.999908 0.35
``SDFHx1``     falling   -7.26            12.22   1.87        0.999884 0.31
============== ========= ================ ======= =========== ======== ==============

A fit of the delay at QN itself gives a tau 1 to 1.5% lower (11.83 to 12.08
ps), probably because QN hovers near the half-supply level while the master
resolves.
The figures use the second stage's D, which is what the second stage samples.

Only the side of each boundary on which the flop takes the new value was
simulated. The other side is taken as its mirror, so a data edge fails within
2 T_w e^(-t_r/tau) of its direction's boundary. With edges rising and falling
in turn, the window per edge is the sum of the two one-sided windows, 2.82 ps
for ``DFFHQNx1`` and 3.71 ps for ``SDFHx1``. The MTBF below adds the two
directions' failure rates, each with its own tau.

Resolution time and data rates
------------------------------

The resolution time is t_r = T - t_cq - t_setup - uncertainty, with skew and
wire taken as zero for two abutted flops. t_cq is the simulated delay from the
clock to the second stage's D with the data well ahead (76.7 ps for
``DFFHQNx1``, 78.8 ps for ``SDFHx1``, the slower direction). t_setup is the
second stage's setup in the LVT SS library at 24 ps slews (11.9 ps and 24.9 ps,
the larger of rise and fall). The uncertainty is 30 ps on ``clk`` and 120 ps
on ``reg_clk``. This gives 881.5 ps and 714.5 ps for ``u_rst_sync`` and 866.2
ps and 699.2 ps for ``u_request_sync``, against the review's estimate of 880
ps and 713 ps.

The fastest register access takes six ``reg_clk`` cycles, 24 ns. ``request``
rises at edge 0, and ``done`` is back in ``reg_clk`` for the state machine at
edge 3, where ``request`` falls. The acknowledge rises at edge 4 and falls at
edge 5 once the host has dropped ``reg_req``, and by edge 6 ``done`` has fallen
and been synchronized, so the next access can start. ``request`` and ``done``
therefore make two edges per 24 ns, or 8.33e7 edges a second. ``core_ready``
changes only after a core reset. For ``rst_n``, ``reg_rst_n`` and
``core_ready`` the run assumes one assertion and one release a second, far more
often than a controller resets a decoder.

MTBF
----

Years, for one block and for the controller's four blocks:

============================ ============ ========= ======== ======== ========= ======== ========
Synchronizer                 Data         t_r at    1,000 ps 4 blocks t_r at    833 ps   4 blocks
                             (edges/s)    1,000 ps                    833 ps
============================ ============ ========= ======== ======== ========= ======== ========
``u_rst_sync``               2            881.5     4.2e26   1.0e26   714.5     3.2e20   8.0e19
``u_reg_rst_sync``           2            3,791.5   1.3e132  3.3e131  3,791.5   1.3e132  3.3e131
``u_regport.u_request_sync`` 8.33e7       866.2     5.7e17   1.4e17   699.2     5.6e11   1.4e11
``u_regport.u_done_sync``    8.33e7       3,776.2   4.1e121  1.0e121  3,776.2   4.1e121  1.0e121
``u_regport.u_ready_sync``   2            3,776.2   1.7e129  4.3e128  3,776.2   1.7e129  4.3e128
All five                                            5.7e17   1.4e17             5.6e11   1.4e11
============================ ============ ========= ======== ======== ========= ======== ========

The request synchronizer sets the block's figure. At 833 ps its MTBF falls by
a factor of 1.0e6, not the review's 5,000, because tau is 12.3 ps rather than
20 ps. It still leaves 1.4e11 years for four blocks, so no synchronizer calls
for a third stage.

As laid out in release 1.0
--------------------------

The release 1.0 layout does not abut the flops. A static timing run (sta) of
the release 1.0 views at SS, with ``lastovo_func.sdc``, propagated clocks, the
5% derates and ``lastovo_ss.spef``, gives the setup slack from each first
stage to its second stage, which is the resolution time as laid out:

.. code-block:: text

    u_rst_sync.first_stage$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)   62.3  401.8 v
    _085095_/Y (INVx1_ASAP7_75t_R)                             20.5  422.2 ^
    hold5448/Y (BUFx4_ASAP7_75t_R)                             37.0  459.3 ^
                      817.4   slack (MET)

=========================== ============= ============================
Synchronizer                Slack (ps)    MTBF at 1,000 ps, one block
=========================== ============= ============================
``u_rst_sync``              817.4         2.0e24 years
``u_reg_rst_sync``          3,660.8       2.6e127 years
``u_request_sync``          857.3         2.7e17 years
``u_done_sync``             3,767.0       1.9e121 years
``u_ready_sync``            3,765.6       7.2e128 years
=========================== ============= ============================

``u_rst_sync`` has 64 ps less than the abutted budget. A hold buffer between
its stages takes 37 ps, clock skew 21 ps and the derates the rest. The two
stages of ``u_reg_rst_sync`` stand 65 um apart, with a 100 ps inverter delay at
a 180 ps slew. The MTBF figures in this table apply this run's tau and windows
to those slacks with the script's formula. They show that the release 1.0
layout has no synchronizer near a limit either. In the grade, abutted flops on
one clock leaf recover the buffer and the skew.

Failures on the way
-------------------

* The first deck stopped at ``unknown parameter (w)``, which the copy now
  removes.
* With ``reltol=1e-6`` one run took 62 s instead of 1 s. ``reltol=1e-5`` with
  ``vntol=1e-8`` gave the same delays with the data well ahead, to 0.001 ps.
* A sweep from 1e-11 to 1e-18 s, before the 1 fF load was added, failed the
  fit (R² 0.991). The local slope of the delay rose from 3.4 ps at 6e-12 s to
  9.8 ps at 1e-13 s and settled at 12.3 to 12.6 ps near 1e-16 s. Below about
  2e-17 s for ``SDFHx1`` (3e-18 s for ``DFFHQNx1``) the delays scatter by up to
  20 ps, which is numerical noise. The fit therefore spans 1e-15 to 5e-17 s.

The script fails when ngspice fails, a measurement is missing, the flop has not
settled by the end, or the fit is poor. Two runs on bad inputs showed this and
exited 1. With the card written for the other simulator
(``models/hspice/7nm_SS.pm``):

.. code-block:: text

    MTBF FAIL: DFFHQNx1_rise_0001.sp: ngspice failed (Error on line 931 or its substitute:), see
      .../build/mtbf/bad_model/logs/DFFHQNx1_rise_0001.log

With ``--widest 1e-11 --deepest 1e-13``, which fits outside the range where the
delay grows with the log of the distance:

.. code-block:: text

    MTBF FAIL: DFFHQNx1_ASAP7_75t_L D rising: poor fit: R squared 0.99202 below 0.999; worst
      residual 1.95 ps above 0.10 tau; boundary moved by -5.00e-14 s, at the edge of its range

What failed or went unchecked
-----------------------------

* Only SS at 0.63 V and 100 C was simulated. TT and FF were not.
* The side of each boundary on which the flop keeps its old value was not
  simulated. Its window is assumed equal to the measured side's.
* The OSDI module ignores the card's ``version``, ``coremod``, ``capmod`` and
  ``nseg``. Whether that moves the delays against the library was not studied,
  although the simulated clock to QN (65.2 to 67.5 ps at about 1.6 fF) is close
  to the library's 62.5 to 64.0 ps at 1.44 fF.
* The stimulus is ideal ramps. Routing parasitics other than the 1 fF on QN,
  supply noise and local variation were left out, and the resolution time has
  no OCV derate.
* The second stage's setup comes from the library, not from the simulation.
* The data rates come from reading the register port's RTL, not from a
  simulation, and the reset rate is an assumption.
* The grade's layout does not exist yet. Its figures assume abutted flops with
  the same masters and no buffer between them. The release 1.1 layout was not
  timed.

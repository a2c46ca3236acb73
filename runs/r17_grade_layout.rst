r17: layout of the 1,200 MHz grade
==================================

The 1,200 MHz grade is release 1.1's function laid out again at a ``clk``
period of 833 ps in release 1.0's outline (the specification, section The
1,200 MHz grade). This record covers the layouts that decided its settings
and the two whole sign-off runs of the configuration ``lastovo_1200``. The
deciding layout was built in the working tree with ``make grade-final
grade-views`` (8 layout threads) from the files that commit abf821a landed,
and its final DEF (sha256 f0e59dfaf481) is byte-equal to that of the layout
trial d below, built from the same files in another folder. The router's
whole flow, from synthesis to GDS, took 2 to 4 minutes a trial.

Layout trials
-------------

Each trial ran the whole flow on the grade's netlist, so each is judged at
the router's final report (SS setup and FF hold with the flow's extraction)
and the share of SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 8 22

   * - Trial
     - Change against the one before
     - Setup
     - Hold
     - SLVT
     - Hold buffers at macro inputs
   * - a
     - first layout: release 1.0's settings, reset synchronizer in the stream corner, synchronizer stages abutted
     - +25.8 ps
     - +5.4 ps
     - 4.4%
     - 771 ahead of 383 after the tree
   * - b
     - macro clock taps three levels above the leaves instead of two
     - +27.3 ps
     - +5.1 ps
     - 3.2%
     - none after the tree
   * - b2
     - scan hops between the clocks bounded to one ``clk`` period instead of left untimed
     - +27.9 ps
     - +5.2 ps
     - 2.8%
     - none after the tree, 262 ahead of 98 at the end
   * - c
     - every stream, status and handshake register placed at its pin
     - +3.8 ps
     - +5.1 ps
     - 3.6%
     - not counted
   * - d
     - only the status and output stream registers at their pins
     - +32.2 ps
     - +5.3 ps
     - 4.6%
     - 99 ahead of 58 after the tree and at the end
   * - e
     - as d, with the handshake output registers at their pins too
     - +22.1 ps
     - +5.2 ps
     - 4.9%
     - not counted

With two levels (trial a) the macros took their clock only 16 ps ahead of
the registers at FF, and the grade's faster logic brought 383 macro inputs
under the hold margin after the tree, which the repair met with 771 hold
buffers. The write paths into the macros kept 100 ps of setup slack, so the
taps moved one level up (trial b). The advance is now 34 ps at FF and 68 ps
at SS, and no hold buffer was needed after the tree. In trial d the worst
read path from a macro keeps 304.6 ps and the worst write path 119.4 ps.

Trial c placed the registers of every stream, status and handshake port at
the pin before global placement, on top of trial b2. Its worst path ran from ``out_ready`` to
``u_unload.out_last``, a register placed at its pin whose clock came 27 ps
ahead of the mean and which took three hold buffers on the way:

.. code-block:: text

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_unload.out_last$_DFFE_PP_
      1032.9 ^ hold5537/Y (BUFx2_ASAP7_75t_R)
      1057.7 ^ hold5538/Y (BUFx2_ASAP7_75t_R)
      1090.3 ^ hold5539/Y (BUFx4_ASAP7_75t_R)
                               3.8   slack (MET)

Trial d places only the registers that drive the status and the output
stream (88 registers) and leaves the input stream and handshake registers to
the placer. The status registers, 110 to 170 um from their pins in trial a,
now stand 9 to 37 um from them. ``u_unload.valid`` lies 11 um from
``out_valid``, but ``u_load.ready`` and the input stream's registers stand
about 137 um from their pins, near the loader's logic. Trial e, run after the
sign-off runs below, also placed the two handshake output registers at their
pins (``u_load.ready`` 2.4 um and ``u_unload.valid`` 9 um from them), and the
worst setup fell to +22.1 ps (hold +5.2 ps, SLVT 4.9%). Trial d is the
grade's layout.

Sign-off runs
-------------

The first whole run (``signoff run signoff/lastovo_1200.toml -j 10``, on
trial a's layout, 20 minutes) passed slack, electrical, frozen, equivalence,
LVS, DRC, IR drop and power, and failed these:

.. code-block:: text

    FAIL  constrained  18 of 19 items passed, 579 s
            fail crossings/func: clk to reg_clk: no bound on the paths to u_regport.held_wdata[24]$_DFFE_PP_/SI;
              reg_clk to clk: no bound on the paths to u_regport.core_read_data[3]$_DFFE_PP_/SI
    FAIL  bench        13 of 16 items passed, 605 s
            fail run/test=registers,cases=cases: BENCH FAIL: 1 errors, the first: probe: reg_clk's period
              4.000 ns is not a whole number of clk periods
            fail run/test=core_reset,cases=cases: BENCH FAIL: 4 errors, the first: in_ready is 1 at rising
              edge B + 3 (A + 7) of a core reset, expected 0 from just after A + 1 to just after B + 2
            fail run/test=port_reset,cases=cases: %Error: .../verilated_timing.cpp:76: %Error: Encountered
              process that should've been resumed at an earlier simulation time. Missed a time slot?
    ERROR rebuilt      0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

Coverage, mutants and gatesim failed on the same three bench runs. The first
version of the constraints left the two scan hops between the clocks untimed
with ``set_false_path``, which the check does not take as a bound. They are
now bounded to one ``clk`` period with ``set_max_delay`` like the other
crossings, without a hold check. The grade's models were committed and the
second run recorded its figures.

The second run (``signoff run signoff/lastovo_1200.toml -j 10 --record`` on
trial d's layout, 17.5 minutes) ended:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 162 s
    OPEN  bench        13 of 16 items passed, 170 s
    OPEN  coverage     1 of 2 items passed, 172 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  constrained  19 of 19 items passed, 506 s
    OPEN  mutants      0 of 1 items passed, 534 s
    PASS  ir           2 of 2 items passed, 826 s
    OPEN  gatesim      18 of 24 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1039 s
    SIGNOFF OPEN lastovo_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults, record

Every check of the layout passes. What stays open is the three bench runs on
the pending list of ``tb/pending``, and the coverage, mutant and gate-level
checks, which need every run to pass.

The bench at 833 ps
-------------------

Release 1.1's bench and cases are locked, and the grade must use them as they
are. Three of their twelve runs can't run at any ``clk`` period but the
1.0 ns that they were written for. Each was run again from the bench that the
sign-off command built, with only ``+period_ns`` changed:

============== ========== ========== ========== ========== ========== ========== ==========
Run            1.0 ns     0.9 ns     0.85 ns    0.84 ns    0.833 ns   0.8 ns     0.75 ns
============== ========== ========== ========== ========== ========== ========== ==========
registers      pass       fail (1)   not run    not run    fail (1)   pass       not run
core_reset     pass       fail (4)   fail (4)   fail (4)   fail (4)   fail (4)   fail (4)
port_reset     pass       stop       not run    not run    stop       stop       not run
============== ========== ========== ========== ========== ========== ========== ==========

* ``test=registers`` checks before its probe of the register port that
  ``reg_clk``'s 4.0 ns is a whole number of ``clk`` periods, and fails with
  that as its only error. It passes at 0.8 ns (five periods).
* ``test=core_reset`` finds ``in_ready`` high one edge before the bench
  expects after a reset released at 0.25 of the period, and then loses count
  of the payloads. Release 1.0's RTL with release 1.0's bench fails the same
  way at 0.9 ns (3 errors), so the failure is the bench's edge count, which
  holds only at 1.0 ns.
* ``test=port_reset`` times a core reset pulse as ``clk_rise_time +
  clk_period * fall_phase - $realtime`` after a ``reg_clk`` edge, which comes
  out negative once the two clocks are no longer in the 1:4 ratio. The
  simulator of the sign-off command stops ("missed a time slot"), and the
  four-state simulator, run by ``scripts/run_bench.py --four-state`` on a
  copy with the period set to 0.833 ns, hangs until the watchdog. The
  four-state simulator gives the same results as the sign-off simulator for
  the other two runs.

None of these is a fault of the grade's netlist: the same three runs fail on
the RTL and on both netlists, and the other nine pass on all three. A bench
that runs at 833 ps needs a change to the locked bench, which the grade may
not make.

Against release 1.1
-------------------

The sign-off figures of release 1.1 are those of run r14 on the layout of
runs r12 and r13. The port margins are the router's timer with the flow's
extraction (``flow/budget_paths.tcl`` on each final database, release 1.1 at
1,000 ps and the grade at 833 ps).

======================================= ========================= =========================
Figure                                  Release 1.1 (r14)         1,200 MHz grade (r17)
======================================= ========================= =========================
``clk`` period                          1,000 ps                  833 ps
Setup at SS, func                       +78.1 ps                  +44.9 ps
Worst setup path                        lane 9 ``signs_c3[0]`` to ``out_ready`` to
                                        ``total_c4[6]``           ``u_unload.valid``
Output setup at SS                      +172.9 ps                 +101.7 ps
                                        (``stat_frame_error``)    (``stat_unsat[3]``)
Setup at SS, shift                      +241.2 ps                 +163.8 ps
Hold at FF, both modes                  +3.0 ps                   +3.7 ps
Placed cells (taps, fill, macros out)   54,819                    56,276
Cell area                               9,156 um2                 9,239 um2
Utilization (cells and macros)          53.3%                     53.5%
SLVT share (project's Vt check)         1.3%                      4.6%
Routed wire length                      829,856 um                845,923 um
Power in the workload (estimate)        90.5 mW                   104.1 mW
Static IR drop (estimate)               0.357%                    0.398%
``clk`` insertion at SS (mean)          312.2 ps                  316.7 ps
``clk`` insertion at FF (mean)          189.2 ps                  196.2 ps
Clock skew                              60.4 ps                   65.4 ps
Clock slew at TT                        54.9 ps                   30.6 ps
Iteration time                          1,085 cycles (1.09 us)    1,085 cycles (0.90 us)
======================================= ========================= =========================

=======================================  ========================  ========================
Port group (router's timer)              Release 1.1 at 1,000 ps   Grade at 833 ps
=======================================  ========================  ========================
Input stream (``in_data``, ``in_last``)  +229.9 ps                 +84.9 ps
Output stream (``out_data``,             +288.5 ps                 +141.2 ps
``out_last``)
Handshake inputs                         +119.4 ps                 +41.9 ps
Handshake outputs                        +138.9 ps                 +76.0 ps
Status                                   +136.8 ps                 +60.2 ps
Lane sums (``total_c4``)                 +67.1 ps                  +45.7 ps
Monitor (``group_delta``)                +77.5 ps                  +47.7 ps
Register file (``cycle_total``)          +92.9 ps                  +60.6 ps
=======================================  ========================  ========================

Synthesis at 833 ps took the lane sums from -83 ps on release 1.0's
database (run r15) to +46 ps, with SLVT at 4.6% of the cells against the
estimate of run r15 (516 cells on failing paths, about 1%) and the cap of
32%. The handshake and status groups, -48 to -24 ps on release 1.0's
database, have 42 to 76 ps. Power rises by 15%, close to the 1.2 times the
switching power that the plan expected, with the macros' 54 mW unchanged.
Power, IR drop and the macro paths are estimates, because the macros have
typical-only views.

Own checks
----------

``make grade-own-checks`` passed on the deciding layout: the floorplan check
(pins, pin order and outline as release 1.0, utilization 52.19% at the
floorplan), the eight scan chains of 1,788 to 1,789 flops, the slice check
(every slice register within 2 um of its site, 784 a slice), the
synchronizer check, the Vt check (4.6%), the shift of every chain in
simulation (8 passed) and the reset check of the RTL and the netlist
(2 passed). ``make grade-equiv`` proved the grade's netlist equal to the
patched RTL in 6 s. The synchronizer check fails on release 1.0's layout,
where none of the five pairs abuts and the core reset synchronizer stands in
the middle of the die:

.. code-block:: text

    check_syncs: FAIL u_rst_sync.first_stage -> u_rst_sync.second_stage: rows 46.170/45.090 um, gap 6.264 um,
      between them INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R
    check_syncs: FAIL 4 core reset registers, 4 outside (291.0, 0.0) - (326.7, 39.6) um
    check_syncs: 6 failures

The picture below shows the deciding layout by unit and slice, drawn by
``scripts/layout_picture.py`` with the signal and supply wires left out. The
core reset synchronizer is the red mark in the stream corner at the south
east, and the status and output stream registers stand above their pins.

.. image:: r17_layout_units.png

Not checked
-----------

* The three bench runs above, and so coverage, mutants and the gate-level
  runs of those three, do not judge the grade. The register port probe, the
  core reset sequence and the port reset sweep are unverified at 833 ps.
* Hold is met by 3.7 ps, at the scan input of a rotator register.
* The synchronizer MTBF of run r16 assumes the abutted pair of this layout,
  whose QN nets were not extracted into the simulation.
* The register port's paths grew with the register port's move to the
  middle of the south edge: its models' clock to output rises by up to
  218 ps at SS, within the 2,080 ps budget (the integration notes).
* No chip-level run has used the grade's views.

r23: release 1.2, make release of the grade from a clean checkout
==================================================================

Commit e285682 carries the bench of run r21, the grade's register-port
region of run r22 and no pending rows. It was cloned fresh to a folder beside
the lock, with ``build`` linked to an empty folder, and ``make release`` was
run in it. The target builds release 1.0's layout (the grade's frozen start),
synthesizes the patched copy at 833 ps, lays the grade out, builds its views
and runs the grade's whole sign-off run with the release bars, then the
project's own checks on its layout and the views again. It took 28 minutes
and exited 0. The checkout was left unmodified.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  crossings    9 of 9 items passed, 297 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  gatesim      24 of 24 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1278 s
    figures: bench_iteration_cycles=1085 synth_cells=50149 die_area_um2=53366 core_area_um2=51268
      cell_area_um2=9244.7 wire_length_um=8.5464e+05 power_mw=104.07 period_ns=0.833
      setup_slack_ns=0.039148 hold_slack_ns=0.004038 timed_endpoints=62822 exceptions=34
    SIGNOFF PASS lastovo_1200: 31 passed; not applicable: antenna, levels, faults

The report records the release bars (``release: true``) and nothing
pending. The bench check gives the periods that the runs applied:

.. code-block:: text

    clock/clk      period_ns is 0.833; the runs applied 0.832 ns
    clock/reg_clk  period_ns is 4.0; the runs applied 3.976, 3.98, 3.988, 3.992, 4.008 and 4 more ns

All twelve bench runs and all 24 gate-level runs (on the synthesized and the
final netlist, from three random starts and from all ones) passed at 833 ps.
Coverage reached 630 of 630 lines and 270 of 270 branches, and 29 of 30
mutants and 16 of 20 control mutants were caught, the same as for release
1.1 at 1.0 ns (run r21).

The project's own checks on the grade's layout all passed, 53 lines and no
failure: the floorplan, pin, macro, scan and slice checks, the synchronizer
check (five pairs abutted, the core reset registers in the stream corner),
the Vt check (4.7% SLVT of 56,500 cells), the shift of all eight chains (8
passed) and the reset check of the RTL and of the netlist (2 passed). ``make
grade-views`` built all 15 views with the abstract equal to release 1.0's,
and the sign-off run's ``rebuilt`` check held the committed models equal to
the built ones.

============================== ===============================
Figure                         Value
============================== ===============================
Final DEF, grade               sha256 942e2d84ab8b (as in run r22)
Final DEF, release 1.0         sha256 5fac66b7cf11 (as in run r20)
Setup, hold                    +39.1 ps at SS, +4.0 ps at FF
Cells, SLVT                    56,500 placed, 4.7% SLVT
Power, IR drop (estimates)     104.1 mW, 0.49%
============================== ===============================

Release 1.2 is therefore signed off at commit e285682. The commits after it
change only records and documents.

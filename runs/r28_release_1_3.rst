r28: release 1.3, make release from a clean checkout
====================================================

Each attempt cloned the commit fresh to a folder beside the lock, with
``build`` linked to an empty folder, and ran ``make release`` (with
``SIGNOFF_CORES`` of 4, then 3), which is release 1.3 at these commits. The
target lays out release 1.0 (the frozen start), synthesizes the grade's
netlist, lays out release 1.3 with its spares, builds its views, and runs the
sign-off command with the release bars, then the project's own checks and the
views again.

============ ========================================================================
Commit       Result
============ ========================================================================
443b6c6      30 checks passed, ``record`` failed: ``runs/signoff.csv`` had no row for
             ``lastovo_spares``. Own checks passed. 48 minutes.
3273bce      30 checks passed, ``record`` failed: ``excepted_endpoints``,
             ``exceptions``, ``max_delays_ns`` and ``timed_endpoints`` were not in
             the file, since the run that wrote the rows (``--only
             size,placement,routing,power,slack,bench,goals,record --record``) had
             not timed the constraints. Own checks passed. 48 minutes.
f776a5b      ``SIGNOFF PASS lastovo_spares: 31 passed; not applicable: antenna, levels,
             faults``, with the release bars and nothing pending; every own check
             passed and the views were built. 67 minutes, beside run r30.
============ ========================================================================

Commit 247e63d added the four figures, written by ``--only
constrained,exceptions,sdc,record --record`` on the layout of the second
attempt, and f776a5b only points ``make release`` at release 1.3 again.

The attempt at 3273bce gave, apart from ``record``:

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 687 s
    PASS  slack        36 of 36 items passed, 718 s
    PASS  clocks       16 of 16 items passed, 1281 s
    PASS  gatesim      24 of 24 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 2419 s
    PASS  mutants      2 of 2 items passed, 2561 s
    figures: bench_iteration_cycles=1085 synth_cells=50149 die_area_um2=53366 core_area_um2=51268
      cell_area_um2=9353.2 wire_length_um=8.5695e+05 power_mw=104.3 period_ns=0.833
      setup_slack_ns=0.024136 hold_slack_ns=0.003978 timed_endpoints=62822 exceptions=34
      excepted_endpoints=488 max_delays_ns=4.833

The own checks passed on all three attempts: the floorplan, pin, macro, scan,
slice, synchronizer, Vt (10.5% SLVT of 57,123 cells) and spare checks (32
clusters of 18 cells, every register of the units that take ECOs within 15.6
um of a cluster), the shift of all eight chains, and the reset check of the
RTL and the netlist. ``make spares-views`` built all 15 views with the
abstract equal to release 1.0's. The final DEF has sha256 046ee125304e, as in
run r26, and so does that of the layout in the make signoff run r30.

============================== ===============================
Figure                         Value
============================== ===============================
Setup, hold                    +24.1 ps at SS, +4.0 ps at FF
Cells, SLVT                    57,123 placed, 576 of them spare, 10.5% SLVT
Cell area                      9,353 um2 in 51,268 um2 of core
Power, IR drop (estimates)     104.3 mW, 0.46%
============================== ===============================

The third attempt gave the same figures and ``PASS  record  16 of 16 items
passed``, and left the checkout unmodified. Release 1.3 is therefore signed
off at commit f776a5b. The commits after it change only records, documents
and the target of ``make release``.

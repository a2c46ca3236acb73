r29: release 1.4 with the release bars from a clean checkout
=============================================================

Each attempt cloned the commit fresh to a folder beside the lock, with
``build`` linked to an empty folder. ``make release`` is release 1.4 at the
first two commits: it builds release 1.3's layout and views, resynthesizes
the patched copy, runs the metal-only ECO stage and the views, and then the
sign-off command with the release bars, the project's own checks and the
views again.

============ ========================================================================
Commit       Result
============ ========================================================================
3a11113      27 checks passed; ``size``, ``equiv`` and ``gatesim`` found no
             resynthesized netlist, since the target did not build it, and
             ``record`` had no row for ``lastovo_metal``. Commit 0879d14 added the
             resynthesis to the target. Own checks passed.
5092ccb      30 checks passed, ``record`` failed for the same four constraint
             figures as release 1.3's second attempt (run r28). Own checks passed.
             52 minutes.
247e63d      the release bars within ``make signoff SIGNOFF_ARGS=--release`` (run r30);
             the run had not ended when the session ended, which stopped it
af0bfa3      ``SIGNOFF PASS lastovo_metal: 31 passed`` with the release bars, own
             checks passed, 60 minutes (run r31)
============ ========================================================================

The attempt at 5092ccb gave, apart from ``record``:

.. code-block:: text

    PASS  frozen       13 of 13 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 590 s
    PASS  slack        36 of 36 items passed, 812 s
    PASS  gatesim      24 of 24 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2705 s
    PASS  mutants      2 of 2 items passed, 2810 s
    figures: bench_iteration_cycles=1085 synth_cells=50196 die_area_um2=53366 core_area_um2=51268
      cell_area_um2=9353.2 wire_length_um=8.573e+05 power_mw=104.28 period_ns=0.833
      setup_slack_ns=0.024136 hold_slack_ns=0.003978 timed_endpoints=62822 exceptions=34
      excepted_endpoints=1000 max_delays_ns=4.833

``frozen`` held ports, pins, pin order, outline, clock tree and base layers
against release 1.3's routed DEF, and M6 to M9 and V6 to V8, with no cell
added, removed, resized or moved. The own checks passed: the floorplan, scan,
slice, synchronizer and Vt checks, the equivalence of the resynthesized
netlist with the patched RTL and of the edited netlist with the resynthesized
one, the shift of all eight chains, the reset check, and the views with the
abstract equal to release 1.0's. The final DEF has sha256 b03fb2a349fe, as in
run r27. The bench, coverage (630 of 630 lines, 270 of 270 branches), mutants
(29 of 30 and 16 of 20, the same five survivors as release 1.1) and the 24
gate-level runs, on the resynthesized and the edited netlist, passed on
release 1.4's RTL and bench at 833 ps.

Release 1.4 has 1,000 excepted ends against release 1.3's 488, with the same
34 exceptions; the ends were not listed.

r37: release 2.0, make release from a clean checkout
====================================================

Commit cf54b28 was cloned fresh, with ``build`` linked to an empty folder, and
``make release SIGNOFF_CORES=4`` ran while the layouts of run r38 were built
in another checkout. At this commit ``make release`` is release 2.0: it lays
out release 1.0, whose routed DEF the frozen check starts from, synthesizes
and lays out the derivative, writes its views, and then runs the sign-off
command with the release bars, the project's own checks and the views again.
It took 69 minutes.

.. code-block:: text

    PASS  frozen       2 of 2 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  slack        36 of 36 items passed, 893 s
    PASS  routing      6 of 6 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 2393 s
    PASS  drc          3 of 3 items passed, 2659 s
    PASS  mutants      2 of 2 items passed, 2810 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=1085 synth_cells=50466 die_area_um2=45234 core_area_um2=43304
      cell_area_um2=9258.2 wire_length_um=7.9997e+05 power_mw=90.408 period_ns=1
      setup_slack_ns=0.11232 hold_slack_ns=0.00384 timed_endpoints=62822 exceptions=30
      excepted_endpoints=996 max_delays_ns=5
    SIGNOFF PASS lastovo_compact: 31 passed; not applicable: antenna, levels, faults

The report holds ``release`` true and no check left out. ``frozen`` found no
change in the ports and the pin order against release 1.0's routed DEF.
``goals`` found the die at 45,234 um2 against the specification's 45,360 um2.
``routing`` found no open among 60,398 signal nets, no rule violation and no
short. Static IR drop was 0.55% on VDD and 0.42% on VSS, and power 90.4 mW in
the workload at TT (estimates).

Every own check passed on the layout:

.. code-block:: text

    check_floorplan: PASS
    check_slices: PASS
    check_syncs: all synchronizers pass
    check_spares: PASS
    PASS vt:slvt_share: 2.6% of 57351 cells, limit 32%
    PASS dont_touch:spares: 558 of 558 spare cells held
    equiv: PASS after 7 s
    8 passed, 0 failed                       (scan shift, all eight chains)
    2 passed, 0 failed                       (reset check)
    FIGURE iteration_cycles 1085
    1 passed, 0 failed                       (workload at 1.0 ns)

The floorplan check covers the outline, the utilization (61.71% against
62%), the keep-outs, the pin sides and order and the macro orientations. The
farthest register of the ECO units stood 15.1 um from its cluster. The final
DEFs were e1e9d0f2a3a7 (release 2.0, as in run r35) and 5fac66b7cf11
(release 1.0), the views were built again, and the checkout was left
unmodified.

.. image:: ../doc/layout_2_0.png

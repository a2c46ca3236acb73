r36: release 2.0's first whole sign-off run
===========================================

``signoff run signoff/lastovo_compact.toml -j 4`` judged the layout of run
r35 in the working tree with the files of commit 2b68c05 (final DEF
e1e9d0f2a3a7). It took 42 minutes beside other work on the machine. Every
check passed but ``record``:

.. code-block:: text

    PASS  frozen       2 of 2 items passed, 136 s
    PASS  routing      6 of 6 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lastovo_compact: run once with --record, and commit it
    figures: bench_iteration_cycles=1085 synth_cells=50466 die_area_um2=45234 core_area_um2=43304 cell_area_um2=9258.2 wire_length_um=7.9997e+05 power_mw=90.408 period_ns=1 setup_slack_ns=0.11232 hold_slack_ns=0.00384 timed_endpoints=62822 exceptions=30 excepted_endpoints=996 max_delays_ns=5
    SIGNOFF FAIL lastovo_compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``frozen`` held the ports and the pin order against release 1.0's routed
DEF, and ``goals`` found the die at 45,234 um2 against the specification's
45,360 um2 and the iteration time at 1,085 cycles. A second run with
``--only lock,design,size,placement,routing,power,slack,bench,goals,constrained,exceptions,sdc,record
--record`` wrote the configuration's figures to ``runs/signoff.csv``.

Figures
-------

================================ ======================== ==========================
Figure                           Release 2.0 (this run)   Release 1.4 (run r33)
================================ ======================== ==========================
``clk`` period                   1,000 ps                 833 ps
Setup at SS, worst               +112.3 ps                +24.1 ps
Hold at FF, worst                +3.8 ps                  +4.0 ps
Scan shift setup at SS           +279.2 ps                +150.3 ps
Die                              45,234 um2               53,366 um2
Utilization after routing        63.3%                    53.7%
Placed cells, area               57,351, 9,258 um2        57,123, 9,353 um2
Wire length                      800.0 mm                 857.3 mm
Power, sustained workload        90.4 mW (estimate)       104.3 mW (estimate)
Static IR drop                   0.55% (VDD)              0.46%
``clk`` mean arrival at SS       292.4 ps                 315.2 ps
``clk`` skew, port skew at SS    25.5, 17.6 ps            49.0, 29.4 ps
Excepted endpoints               996                      1,000
================================ ======================== ==========================

The bench's 12 runs and 24 gate-level items passed, coverage was 630 of 630
lines and 270 of 270 branches, and the mutant check caught 29 of 30 and 16 of
20 control mutants, with the same survivors as release 1.4's. The
equivalence check proved the routed netlist equal to the synthesized one
register by register.

Own checks and the other releases
---------------------------------

``make compact-own-checks`` passed on the same layout (run r35). The
synthesis rule that releases 1.1, 1.2 and 1.4 now share gave netlists
byte-equal to run r33's (76f07ddde1e5, bea753d9fdf8 and 246d2fb23c84). After
the tree step took its setup options from the settings, the tree stages of
releases 1.0, 1.2 and 1.3 ran again in the working tree, and the final DEFs
of releases 1.0 to 1.4 stayed 5fac66b7cf11, 2bf7356ea6b3, 942e2d84ab8b,
046ee125304e and b03fb2a349fe.

``.ci/run`` on a fresh clone of a77584c with an empty HOME passed in 15
minutes, with release 2.0's layout through placement and its early sign-off
run in place of release 1.3's.

This run is not a release sign-off: it ran without the release bars in the
working tree.

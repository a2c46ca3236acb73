r40: release 2.0's figures recorded for the new layout
======================================================

A whole sign-off run of ``lastovo_compact`` was started in the working tree
on the layout of run r39 (``make compact-signoff SIGNOFF_ARGS=--record``),
with the first version of the bench check as a thirteenth run. It was
stopped during ``gatesim`` and ``drc`` after two failures:

.. code-block:: text

    FAIL  rebuilt      0 of 3 items passed, 0 s
    FAIL  design       13 of 14 items passed, 168 s
            fail bench/runs: 13 runs (at most 12)

``rebuilt`` compared the new views with the committed ones of run r35,
which had not yet been replaced. The ``design`` failure moved the check into
run ``core_reset`` (run r39). The checks that passed before the stop were
``lock``, ``placement``, ``size``, ``grid``, ``structure``, ``crossings``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``frozen``,
``macros``, ``lvs``, ``equiv``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``routing``, ``bench``, ``rtl``, ``power``,
``coverage`` and ``ir``.

With the bench in its committed form (twelve runs), ``signoff run
signoff/lastovo_compact.toml --only
lock,design,size,placement,routing,power,slack,bench,goals,constrained,exceptions,sdc,record
--record -j 10`` wrote the configuration's figures to ``runs/signoff.csv``:

.. code-block:: text

    PASS  design       14 of 14 items passed, 53 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  power        4 of 4 items passed, 364 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_iteration_cycles=1085 synth_cells=50174 die_area_um2=45234 core_area_um2=43304
      cell_area_um2=9279 wire_length_um=8.0233e+05 power_mw=90.696 period_ns=1
      setup_slack_ns=0.10694 hold_slack_ns=0.002823 timed_endpoints=62822 exceptions=30
      excepted_endpoints=996 max_delays_ns=5
    SIGNOFF PARTIAL lastovo_compact (not signed off): 12 passed; not applicable: record

================== ============== ===============
Figure             Run r37        This run
================== ============== ===============
Setup at SS        +112.3 ps      +106.9 ps
Hold at FF         +3.8 ps        +2.8 ps
Cells, synthesis   50,466         50,174
Cell area          9,258 um2      9,279 um2
Wire length        800.0 mm       802.3 mm
Power (estimate)   90.4 mW        90.7 mW
================== ============== ===============

The hold figure moved by 1.0 ps and the setup figure by 5.4 ps, both inside
the record's 2% of the period. This run is not a sign-off: it left out the
other checks, and it ran in the working tree.

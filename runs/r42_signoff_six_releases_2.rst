r42: make signoff of all six releases after release 2.0's new layout
======================================================================

Commit 8d5a780 was cloned fresh, with ``build`` linked to an empty folder,
alone on the machine. ``make all views eco-views grade-views spares-views
metal-synth metal-views grade-design metal-design compact-views
compact-design``, the prerequisites of ``make signoff``, built every layout
and view in 31 minutes. ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_SHARE=4`` in the same checkout then ran the six sign-off runs three
at a time, each with the release bars and followed by its release's own
checks. It took 3 hours 11 minutes, against 1 hour 46 minutes in run r38;
the cause of the difference was not measured. ``make signoff`` ended with
exit status 0, and the checkout was left unmodified.

The final DEFs of releases 1.0 to 1.4 are byte-equal to run r33's, and that
of release 2.0 to runs r39 and r41:

=========== ================ ==========================
Release     Final DEF sha256 Equal to
=========== ================ ==========================
1.0         5fac66b7cf11     run r33
1.1         2bf7356ea6b3     run r33
1.2         942e2d84ab8b     run r33
1.3         046ee125304e     run r33
1.4         b03fb2a349fe     run r33
2.0         9f817adaf08c     runs r39 and r41
=========== ================ ==========================

Each report holds ``release`` true and no check left out:

.. code-block:: text

    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_compact: 31 passed; not applicable: antenna, levels, faults

Figures from each sign-off report (setup at SS, hold the worst of the three
corners, power an estimate of the workload at TT):

======= ========= ========== ========= ============ ==================
Release Period    Setup      Hold      Die          Power (estimate)
======= ========= ========== ========= ============ ==================
1.0     1.000 ns  +90.8 ps   +3.0 ps   53,366 um2   90.2 mW
1.1     1.000 ns  +78.1 ps   +3.0 ps   53,366 um2   90.5 mW
1.2     0.833 ns  +39.1 ps   +4.0 ps   53,366 um2   104.1 mW
1.3     0.833 ns  +24.1 ps   +4.0 ps   53,366 um2   104.3 mW
1.4     0.833 ns  +24.1 ps   +4.0 ps   53,366 um2   104.3 mW
2.0     1.000 ns  +106.9 ps  +2.8 ps   45,234 um2   90.7 mW
======= ========= ========== ========= ============ ==================

Every own check passed on each layout: the floorplan, pin, scan, slice,
synchronizer and Vt checks, the spare and ``dont_touch`` checks of releases
1.3 (576 of 576 held) and 2.0 (558 of 558), the equivalence proofs of
releases 1.4 and 2.0, the shift of all eight chains and the reset check of
each release's netlist, and release 2.0's workload run at 1.0 ns
(``FIGURE iteration_cycles 1085``).

So all six releases pass ``make signoff`` together from one clean checkout
with release 2.0's mended corrected-bit count, and releases 1.0 to 1.4 are
as they were.

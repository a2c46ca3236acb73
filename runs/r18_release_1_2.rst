r18: make release of the 1,200 MHz grade
========================================

``make release`` builds and judges release 1.2, the 1,200 MHz grade. The run
was made in a fresh clone of commit 5de8d85 beside the lock, with ``build``
linked to an empty folder. On one build it ran synthesis and the layout of
release 1.0 (whose final DEF is the frozen check's start), the patched copy,
the grade's synthesis at 833 ps, its layout to GDS and its views, the whole
sign-off run of ``lastovo_1200`` with the release bars (``signoff run
signoff/lastovo_1200.toml --release -j 10``), the project's own checks on the
grade's layout and the views again, 23 minutes in all, of which the sign-off
command took 18. The checkout was left unmodified.

The grade's final DEF (sha256 f0e59dfaf481) and its two timing models equal
those of run r17, and release 1.0's final DEF (sha256 5fac66b7cf11) equals the
one built before the grade's changes to the shared flow files, so release
1.0's flow, settings and constraints still give the same database.

.. code-block:: text

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 166 s
    FAIL  bench        13 of 16 items passed, 230 s
    PASS  slack        36 of 36 items passed, 234 s
    ERROR mutants      0 of 1 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 500 s
    FAIL  gatesim      18 of 24 items passed, 879 s
    PASS  drc          3 of 3 items passed, 1055 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL lastovo_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults

With the release bars nothing may be pending, so the three bench runs that
``tb/pending`` lists, and the coverage, mutant and gate-level checks that
need them, count as failures. They are the runs of run r17 (``test=registers``,
``test=core_reset`` and ``test=port_reset`` of release 1.1's locked bench),
with the same first errors. Every other check passed, the record check found
every figure within its bound of run r17's, and the report gives
``release: true`` with the verdict ``FAIL``.

The own checks passed: the floorplan, scan, slice, synchronizer and Vt checks
of the final layout, the shift of all eight chains (8 passed) and the reset
check of the RTL and the netlist (2 passed). ``make grade-views`` built all 15
views and held the abstract equal to release 1.0's below its header. The
make run exited 2, because the sign-off run failed.

Release 1.2 is therefore not signed off. Nothing in this run was waived.

r20: make signoff of the three releases at 2f56e86
===================================================

Run r19 left release 1.0's scan and reset checks stopped on a path fault,
which commit 8336c04 mended, so ``make signoff`` was run again in a fresh
clone of commit 2f56e86 (whose files differ from 8336c04 only in records and
documents) beside the lock, with ``build`` linked to an empty folder. It
built the three layouts, pictures and views, ran the three whole sign-off
runs at once with four jobs each, and the project's own checks on each
layout. It took 59 minutes, of which the sign-off runs took 50 together, and
exited 0. Memory peaked at 39 GB. The checkout was left unmodified.

.. code-block:: text

    SIGNOFF OPEN lastovo_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 and 1.1 are signed off again. The grade's run is open on the
three runs of the locked bench that ``tb/pending`` lists, as in runs r17 to
r19, and every other check passed.

Every own check passed on every layout: the floorplan and slice checks, the
Vt check (1.3%, 1.3% and 4.6% SLVT), the grade's synchronizer check, the
shift of all eight chains (8 passed each) and the reset check of the RTL and
the netlist (2 passed each). The three final DEFs equal those of run r19
(release 1.0 sha256 5fac66b7cf11, release 1.1 2bf7356ea6b3, the grade
f0e59dfaf481).

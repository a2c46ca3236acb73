r19: make signoff of releases 1.0, 1.1 and 1.2
===============================================

``make signoff`` builds the layouts and views of the three releases and signs
them off side by side. The run was made in a fresh clone of commit 0f21385
beside the lock, with ``build`` linked to an empty folder. It ran synthesis
and the layout of release 1.0, the ECO of release 1.1 and the 1,200 MHz grade
(8 layout threads), the pictures and placement checks, the views of all
three, and then the three whole sign-off runs at once, five jobs each
(``signoff run signoff/NAME.toml -j 5``), each followed by the project's own
checks on its layout. It took 61 minutes, of which the three sign-off runs
took 51 together. Memory peaked at 43 GB of the machine's 47 GB while all
three ran their early checks.

The three final DEFs of the clean build equal the ones built before the
grade's changes to the shared flow files (release 1.0, sha256 5fac66b7cf11;
release 1.1, 2bf7356ea6b3) and the grade's of run r17 (f0e59dfaf481), and
the rebuilt pictures equal the committed ones. The checkout was left
unmodified.

.. code-block:: text

    SIGNOFF OPEN lastovo_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults

Releases 1.0 and 1.1 are signed off again, with every figure within its
recorded bound. The grade's run is open on the same three bench runs as in
runs r17 and r18, and every other check passed.

The own checks of releases 1.1 and 1.2 passed. Those of release 1.0 failed:
its floorplan, scan and slice checks passed, but the scan shift and reset
checks stopped before running, on printing their work folder:

.. code-block:: text

    ValueError: '/var/cache/lastovo/r19build/checks/scan_shift/final' is not in the subpath of
      '/work/r19' OR one path is relative and the other is absolute.
    make[1]: *** [Makefile:66: signoff-1.0] Error 1

The grade's change to ``scripts/scan_shift.py``, which lets its checks work in
a folder of their own, resolved every work folder through the build link,
so release 1.0's fell outside the checkout root, and ``make signoff`` exited
2. Commit 8336c04 resolves only a folder named by ``CHECKS_BUILD``. On the
same build, with the checkout moved to 8336c04, ``make own-checks
eco-own-checks grade-own-checks`` then passed all three: for each layout the
floorplan, scan and slice checks, eight chains shifted (8 passed) and the
reset check of the RTL and the netlist (2 passed), and for the grade the
synchronizer and Vt checks as well. The sign-off runs do not read the script,
so their verdicts stand for 8336c04.

Commit 8336c04 also gives each sign-off run four jobs instead of five, for
the memory peak above. Nothing in this run was waived.

r24: make signoff of the three releases with the new bench
==========================================================

After run r23, ``make signoff`` was run in the same fresh clone of commit
e285682, on the build that ``make release`` had left (release 1.0's layout
and the grade's layout, views and checks). It built release 1.1's ECO and
the views of all three, ran the three whole sign-off runs side by side with
four jobs each, and then the project's own checks on each layout. It took 49
minutes, of which the mutant checks, the longest, took 44 to 46 minutes each,
and exited 0. The checkout was left unmodified.

.. code-block:: text

    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_1200: 31 passed; not applicable: antenna, levels, faults

Each run's bench check passed its twelve runs with ``reg_clk`` applied at
3.976 to 4.02 ns, and ``clk`` at 1.0 ns (releases 1.0 and 1.1) or 0.832 ns
(the grade). All three reached 100% of lines and branches, caught 29 of 30
mutants and 16 of 20 control mutants, and passed all 24 gate-level runs.

Every own check passed on every layout, with no failed line in the log: the
floorplan and slice checks, the Vt check (1.3%, 1.3% and 4.7% SLVT), the
grade's synchronizer check, the shift of all eight chains (8 passed each) and
the reset check of the RTL and the netlist (2 passed each).

========================= ================ ================ ================
Figure                    Release 1.0      Release 1.1      Release 1.2
========================= ================ ================ ================
Final DEF (sha256)        5fac66b7cf11     2bf7356ea6b3     942e2d84ab8b
Setup, hold (ps)          +90.8, +3.0      +78.1, +3.0      +39.1, +4.0
Cells placed              54,282           54,819           56,500
Power (mW, estimate)      90.2             90.5             104.1
Static IR drop (estimate) 0.35%            0.36%            0.49%
========================= ================ ================ ================

The final DEFs of releases 1.0 and 1.1 are byte-equal to those of run r20,
so the bench change and the grade's register-port region left both layouts
as they were, and the grade's equals that of runs r22 and r23. The walking
phase found no RTL fault, so no configuration carries an open row.

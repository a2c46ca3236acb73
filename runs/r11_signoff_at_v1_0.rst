r11: make signoff at v1.0 from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of tag ``v1.0`` (commit aaa245c) beside
the lock, with ``build`` linked to an empty folder. It built the netlist, the
layout and the views, ran the whole sign-off run (10 jobs) and the project's
own checks, 23 minutes in all, and exited 0. It repeats r09's ``make signoff``
on the commits that fixed the reset check's file list and the picture's date
chunks.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: ``make check-final`` (floorplan, fixed outline, pins,
scan chains, slices, SLVT 1.3% of 54,282 cells), ``make scan-shift`` (8 of 8
chains) and ``make reset-x`` (2 of 2). The figures are those of r09 and r10,
and the checkout was left unmodified (``git status`` empty).

Two guards of the views scripts, which fail a build whose abstract or timing
model still carries the writer's header line, were also seen to fail once, on
copies of the scripts whose header match was broken on purpose ("views: a
writer's header line is left in the timing model", and the same for the
abstract).

r13: release 1.1
================

Release 1.1 of Lastovo-LDPC is the release 1.0 layout with the ECO of
``eco/`` at commit 39aa394. The run was ``make release`` in a fresh clone of
that commit beside the lock, with ``build`` linked to an empty folder. On one
build it ran synthesis and the 1.0 layout (8 threads), the 1.0 views, the
patched copy, the synthesis of the patched RTL, the ECO stage and its final
steps, the 1.1 views, the whole sign-off run of the ECO configuration with
the release bars (``signoff run signoff/lastovo_eco.toml --release -j 10``)
and the project's own checks on the ECO's layout, 29 minutes in all, of
which the sign-off command took 23 (its mutant check 1,397 s). The run
exited 0 and left the checkout unmodified.

.. code-block:: text

    PASS  rebuilt      2 of 2 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  frozen       7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  rtl          7 of 7 items passed, 756 s
    PASS  gatesim      24 of 24 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1397 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true``. Nothing is pending. The record check held
the run's figures within their bounds of ``runs/signoff.csv``, which r12
wrote. The own checks passed: the floorplan check (outline, pins,
utilization, eight chains of 1,788 to 1,789 flops), the slice check (12,544
slice registers on their sites), the SLVT share (1.3% of 54,819 cells), the
scan shift of all eight chains and the reset check on the patched RTL and the
netlist of the ECO's final DEF. ``make eco-views`` listed all 15 views and
held the abstract equal to release 1.0's below its header.

The final DEFs of both layouts are byte for byte those of the working build
(release 1.0: r10; release 1.1: r12), and the 1.1 models equal the committed
ones, so every figure of r12 stands:

====================================== ======================
ECO figure (frozen check)              Run r13
====================================== ======================
Cells added, removed                   698, 161
Cells resized, moved                   0, 0
Nets routed again                      2,191
Setup at SS, hold at FF                +78.1 ps, +3.0 ps
Power in the workload                  90.5 mW (estimate)
Static IR drop                         0.357% (estimate)
Simulation of the twelve bench runs    19.9 s
====================================== ======================

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 39aa394, with only ``PATH``, ``PDK_ROOT``
and ``FLOW_HOME`` set and ``HOME`` an empty folder, passed in 13 minutes,
beside this run. Besides the checks of release 1.0 (mutants 29 of 30 and 16
of 20) it ran the ECO configuration's lock, design and bench checks on the
patched copy (67 s for the bench).

What failed or went unchecked
-----------------------------

* The sign-off command's runs do not check the clock gate rule, and two
  gating mutants survive its draw; the bench runner checks the rule.
* The antenna check is not applicable on this kit.
* Power, IR drop and every timing arc through a macro are estimates, since
  the macros have typical-only views. No chip-level run has used the 1.1
  views.

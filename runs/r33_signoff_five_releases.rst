r33: make signoff of all five releases with the release bars
=============================================================

Commit 34f14a3 was cloned fresh to a folder beside the lock, with ``build``
linked to an empty folder. ``make all views eco-views grade-views
spares-views metal-synth metal-views grade-design metal-design``, the
prerequisites of ``make signoff``, built every layout and view in 12
minutes while the release run r31 was in its sign-off run. Once r31 had
ended, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_SHARE=4`` in the same
checkout found them built and ran the five sign-off runs three at a time,
each with the release bars and followed by its release's own checks, so that
no more than three sign-off runs shared the machine. It took 2 hours 4
minutes, 28 of them beside a CI run. The checkout was left
unmodified.

The final DEFs are byte-equal to those of the earlier runs:

=========== ================ ==========================
Release     Final DEF sha256 Equal to
=========== ================ ==========================
1.0         5fac66b7cf11     runs r24 and r30
1.1         2bf7356ea6b3     runs r24 and r30
1.2         942e2d84ab8b     runs r24 and r30
1.3         046ee125304e     runs r26, r28 and r30
1.4         b03fb2a349fe     runs r27, r29, r30 and r31
=========== ================ ==========================

Each report holds ``release`` true and no check left out:

.. code-block:: text

    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lastovo_metal: 31 passed; not applicable: antenna, levels, faults

======= ========= ========== ========= ============ ==================
Release Period    Setup      Hold      Cell area    Power (estimate)
======= ========= ========== ========= ============ ==================
1.0     1.000 ns  +90.8 ps   +3.0 ps   9,082 um2    90.2 mW
1.1     1.000 ns  +78.1 ps   +3.0 ps   9,156 um2    90.5 mW
1.2     0.833 ns  +39.1 ps   +4.0 ps   9,245 um2    104.1 mW
1.3     0.833 ns  +24.1 ps   +4.0 ps   9,353 um2    104.3 mW
1.4     0.833 ns  +24.1 ps   +4.0 ps   9,353 um2    104.3 mW
======= ========= ========== ========= ============ ==================

Every own check passed on each layout: the floorplan, pin, scan, slice,
synchronizer and Vt checks, the spare checks of release 1.3, the
equivalence proofs of release 1.4, the shift of all eight chains and the
reset check of each release's RTL and netlist. At this commit the own checks
of release 1.3 did not yet include the ``dont_touch`` check of the spares,
which commit 7fce819 added and which passed in the working tree's build of
the same layout (576 of 576 spares held).

So all five releases pass ``make signoff`` together, each from the same
clean checkout. The commits after 34f14a3 add records, documents, the
``dont_touch`` check and a line of the tools guide.

r30: make signoff of all five releases with the release bars
=============================================================

Commit 5092ccb was cloned fresh to a folder beside the lock, with ``build``
linked to an empty folder, and ``make all views eco-views grade-views
spares-views metal-synth metal-views grade-design metal-design`` built every
layout and view in 12 minutes. The checkout then moved to 247e63d, which
differs from 5092ccb only in ``runs/signoff.csv``, and ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_SHARE=3`` ran the five sign-off runs three at a
time, with the release bars.

The final DEFs of the build are byte-equal to those of the earlier runs:

=========== ================ ==========================
Release     Final DEF sha256 Equal to
=========== ================ ==========================
1.0         5fac66b7cf11     run r24
1.1         2bf7356ea6b3     run r24
1.2         942e2d84ab8b     run r24
1.3         046ee125304e     runs r26 and r28
1.4         b03fb2a349fe     runs r27 and r29
=========== ================ ==========================

The run shared the machine with the release run r28 of release 1.3, so four
sign-off runs ran at once, and the machine's out-of-memory killer ended the
router that the routing check of release 1.1 had started
(``ERROR routing 5 of 6 items passed``, ``openroad exited with -9``). That run
was stopped, and the make run held until run r28 ended.

The rest of the run had not ended when this record was written.

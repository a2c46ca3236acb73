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

The make run was resumed once run r28 had ended, and release 1.1's
sign-off run was started again alone (``make signoff-1.1 SIGNOFF_CORES=3
SIGNOFF_ARGS=--release``). Results at the time of writing:

========= ==================================================================
Release   Result
========= ==================================================================
1.0       ``SIGNOFF PASS lastovo: 30 passed``, release bars, own checks passed
1.2       ``SIGNOFF PASS lastovo_1200: 31 passed``, release bars
1.3       ``SIGNOFF PASS lastovo_spares: 31 passed``, release bars
1.4       not ended when this record was written
1.1       the second run had passed 26 checks, gatesim included, and had not
          ended when this record was written
========= ==================================================================

Both runs were still going when the session ended, which stopped them, so
this run does not show all five releases passing together; releases 1.1 and
1.4 have no result in it. Run r33 repeats the whole run on a later commit.

r22: the grade's register port at its pins, and the grade's sign-off
=====================================================================

In the grade's layout of run r17 (layout trial d) the register port's
``reg_clk`` registers stood next to the register file, near the middle of
the south edge and 160 um (median) from their pins on the west edge, and the
timing models' clock to output and setup of the port grew by up to 218 ps at
SS against release 1.1 (design review, row R19). This run tried placement
regions that hold those registers at their pins, adopted one, and ran the
grade's whole sign-off run on it with the bench of run r21.

The trials were built with ``make grade-place`` and ``make grade-final`` (8
layout threads) in a clone of commit 79704d7 with its own build folder, from
the grade's netlist of that commit (sha256 bea753d9fdf8, byte-equal to the
working tree's). The adopted settings landed in commit d6e1872, and ``make
grade-final`` in the working tree rebuilt the same final DEF (sha256
942e2d84ab8b).

Trials
------

The region (``flow/grade_place.tcl``, depth ``REGISTER_PORT_DEPTH`` in
``flow/config_1200.mk``) spans the core from its west edge to the given
depth, and from its south edge to the row above the highest register-port
pin. It holds the 88 registers on ``reg_clk`` of ``u_regport`` and
``u_reg_rst_sync``: the front end's state, ``held_*``, the read data, the
acknowledge, and the completion and readiness synchronizers. The ``clk`` half
of the port stays free, since its paths go to the register file. Figures at
placement come from a timing script on placement parasitics with ideal
clocks; figures at final are the router's (SS setup, FF hold).

===================================== =============== =============== =============== ==============
Figure                                Trial d (r17)   15 um region    20 um region    Output side
                                                                                      only, 20 um
===================================== =============== =============== =============== ==============
Setup at placement (ps)               +33.6           +4.6            -7.2            -196
Setup at final, router (ps)           +32.2           +0.5            +28.4           +14.5
Hold at final, router (ps)            +5.3            +5.2            +5.2            not kept
Sign-off slack, setup / hold (ps)     +44.9 / +3.7    +2.7 / +3.6     +39.1 / +4.0    not run
Registers to their pin, median (um)   159.8           17.9            22.8            not kept
Register port in / out margin (ps)    +1454 / +1493   +1655 / +1649   +1660 / +1694   not kept
SLVT share                            4.6%            8.0%            4.7%            not kept
===================================== =============== =============== =============== ==============

A 10 um region reached +12.2 ps at final. Placement figures did not predict
the final ones here: trial d itself rose from -2.5 ps at placement to +36.9 ps
at final with another seed. The port groups at final with the 20 um region,
against trial d, were: input stream +96.5 (+84.9), output stream +145.4
(+141.2), handshake inputs +55.5 (+41.9), handshake outputs +101.2 (+76.0)
and status +111.4 (+60.2) ps. With ``held_*`` held at the west edge, the
placer moves the register file ``u_regs`` west beside them, from about
(168, 16) to (53, 13) um.

To judge how much the result rests on the placer's start, both layouts ran
again with global placement seeds 2 and 3 (set on the command line, no file
changed):

====== ========================== ==========================
Seed   Trial d, setup / hold (ps) 20 um region, setup / hold
====== ========================== ==========================
1      +32.2 / +5.3               +28.4 / +5.2
2      +36.9 / +5.1               +35.8 / +5.3
3      +34.8 / +4.0               -3.8 / -1.2
====== ========================== ==========================

The project's flow uses seed 1, at which the 20 um region meets every bar of
row R19 (setup and hold at 833 ps, no port group below trial d), so it was
adopted. With seed 3 it misses setup by 3.8 ps, on the handshake path from
``out_ready`` into ``u_unload``, where the repair put 31 to 48 hold buffers on
the 20 worst paths against 4 in trial d. The cause was not found. The margin
of the adopted layout therefore depends on the placement seed more than that
of trial d, which is listed as open.

Timing models
-------------

``make grade-views`` built the views of the adopted layout, and
``scripts/compare_models.py`` compared them with release 1.1's. The register
port's clock to output at SS falls by up to 226 ps (``reg_rdata[30]``), its
setup by up to 94 ps and its hold requirement rises by up to 74 ps
(``reg_wdata[31]``). ``reg_clk``'s insertion delay falls by about 56 ps at SS.
The stream inputs' setup requirement rises by up to 113 ps at SS and their
hold requirement falls by up to 104 ps, since their registers moved with the
rest of the placement. The integration notes give the full table.

Sign-off
--------

``signoff run signoff/lastovo_1200.toml -j 6`` on the working tree at commit
d6e1872's layout, with the bench of run r21, ran every check in 41 minutes:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 340 s
    PASS  crossings    9 of 9 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 455 s
    FAIL  bench        16 of 19 items passed, 829 s
            fail pending/run/test=registers,cases=cases: nothing fails under the pending row
              lastovo_1200:bench:run/test=registers,cases=cases: remove the row
    FAIL  coverage     3 of 4 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  routing      6 of 6 items passed, 1848 s
    FAIL  gatesim      24 of 27 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2324 s
    FAIL  mutants      2 of 3 items passed, 2424 s
    SIGNOFF FAIL lastovo_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, faults

Every item of the design passed. The four checks failed only on the rows of
``tb/pending`` that the run still carried (the file was meant to be emptied
before it, and was not): under each row nothing failed, so the command asks
for its removal. All twelve bench runs passed at 833 ps (the runs applied
``clk`` at 0.832 ns and ``reg_clk`` at 3.976 to 4.020 ns), coverage was 630 of
630 lines and 270 of 270 branches, 29 of 30 mutants and 16 of 20 control
mutants were caught, with the same five survivors as releases 1.0 and 1.1,
and all 24 gate-level runs passed. Commit e285682 removed the rows (and
``tb/pending`` with them), and the release run r23 signs the grade off from
a clean checkout.

============================= ======================= =======================
Figure                        Trial d (r17)           Adopted (r22)
============================= ======================= =======================
Setup at SS, func             +44.9 ps                +39.1 ps
Hold at FF                    +3.7 ps                 +4.0 ps
Setup at SS, scan shift       +163.8 ps               +212.0 ps
Cells placed                  56,276                  56,500
Cell area, utilization        9,239 um2, 53.5%        9,245 um2, 53.5%
Wire length                   845,923 um              854,635 um
Power, workload (estimate)    104.1 mW                104.1 mW
Static IR drop (estimate)     0.40%                   0.49%
Clock skew                    not recorded            32.8 ps
============================= ======================= =======================

Not checked
-----------

The seed runs were judged at the router's final report only. Equivalence,
LVS, DRC, IR drop and the bench ran on the adopted layout alone. The
placement figures of the trials come from a scratch timing script, not a
project target.

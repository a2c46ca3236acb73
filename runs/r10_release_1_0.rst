r10: release 1.0
================

Release 1.0 of Lastovo-LDPC is the RTL, layout and views of commit fe0fdf6.
The run was ``make release`` in a fresh clone of that commit beside the lock,
with ``build`` linked to an empty folder. On one build it ran synthesis and
the layout (8 threads), the whole sign-off run with the release bars
(``signoff run signoff/lastovo.toml --release -j 10``), the project's own
checks and ``make views``, 28 minutes in all, of which the sign-off command
took 23 (its mutant check 1,382 s). The run exited 0.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  mutants      2 of 2 items passed, 1382 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` with no check left out. Nothing is
pending. The own checks passed: ``make check-final`` (floorplan, fixed
outline, pins, scan chains, 12,544 slice registers on their sites, SLVT 1.3%
of 54,282 cells), ``make scan-shift`` (8 of 8 chains, 1,777 to 1,778 flops)
and ``make reset-x`` (2 of 2).

The routed DEF is byte for byte that of r09, so every figure of r09 stands,
and the record check held them within its bounds of ``runs/signoff.csv``.

======================================= ======================================
Figure                                  Release 1.0 (r10)
======================================= ======================================
Setup at SS, func and shift             +90.8 ps, +262.7 ps
Hold at FF                              +3.0 ps
Cells after synthesis, placed           48,913, 54,282 (taps, fill, macros out)
Cell area, die                          9,082 um2, 326.70 x 163.35 um
                                        (53,366 um2)
Wire length, DRC, router violations     815,932 um, 0, 0
Power, static IR drop (estimates)       90.2 mW, 0.35%
Iteration time                          1,085 cycles
Mutants caught                          29 of 30, 16 of 20
Coverage                                100% of lines and branches
======================================= ======================================

Views
-----

``make views`` built all 15 views into ``build/views/`` and listed them:

.. code-block:: text

    views: lastovo.gds                 99499798 bytes
    views: lastovo.lef                    59467 bytes
    views: lastovo_ss.lib                785872 bytes
    views: lastovo_ff.lib                776148 bytes
    views: lastovo_ss.spef            120106429 bytes
    views: lastovo_ff.spef            120106421 bytes
    views: lastovo.v                    7818754 bytes
    views: lastovo_lvs.v               17459315 bytes
    views: lastovo_func.sdc                6037 bytes
    views: lastovo_shift.sdc               5809 bytes
    views: lastovo_func_models.sdc         5883 bytes
    views: pin_order.txt                   2484 bytes
    views: slices.tcl                   1216019 bytes
    views: sites.csv                    1348531 bytes
    views: README.rst                      6330 bytes
    views: all 15 views in /work/r10/build/views

The sign-off run's ``rebuilt`` check held the committed abstract and both
timing models equal to the ones just built. The models' port timing against
the port budgets of the specification's limits, worst over each group of
ports, in ps (margins counted from the registers' mean clock arrival, models
read at zero transition and 3 fF, layout of r09 and r10):

=================== ====== ====== ============= ============= =============
Ports               Budget Corner Setup margin  Hold margin   Clock to out
=================== ====== ====== ============= ============= =============
Stream data in      400    SS     +258.2        -2.9          
Stream data in      400    FF     +384.7        -8.1          
Handshakes in       450    SS     +167.2        +23.8         
Handshakes in       450    FF     +312.6        +5.7          
Register port in    1,800  SS     +1,529.1      +44.0         
Register port in    1,800  FF     +1,807.0      +17.3         
Stream data out     400    SS     +285.9        +117.9        437.8 to 551.9
Stream data out     400    FF     +436.3        +50.1         252.1 to 300.5
Handshakes out      450    SS     +145.6        +151.2        471.1 to 642.2
Handshakes out      450    FF     +336.2        +70.8         272.8 to 350.6
Status              500    SS     +141.7        +108.5        428.4 to 596.1
Status              500    FF     +319.2        +55.2         257.2 to 317.6
Register port out   1,800  SS     +1,593.5      +204.3        341.3 to 598.6
Register port out   1,800  FF     +1,848.4      +96.3         183.2 to 300.5
=================== ====== ====== ============= ============= =============

Every budget is met but hold at the stream data inputs, where the models
take the port as driven with no delay. With the specification's
``BUFx2_ASAP7_75t_L`` driver, which sign-off uses, the same inputs meet hold
by +29.2 ps at SS and +5.5 ps at FF. The integration notes give the full
tables and the reference arrivals.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of fe0fdf6, with only ``PATH``, ``PDK_ROOT``
and ``FLOW_HOME`` set and ``HOME`` an empty folder, passed in 13 minutes. Its
mutant check caught 29 of 30 and 16 of 20, and the bench at 8 lanes checked
the clock gate rule on 12 gates in each run.

What failed or went unchecked
-----------------------------

* The clean checkout ended with ``doc/layout.png`` modified: the picture was
  the same, but its PNG date chunks were new. The picture has been written
  without them since commit 4b07249.
* The sign-off command's runs do not check the clock gate rule (its bench
  may not bind the watcher), and the two gating mutants survive its mutant
  check. The bench runner checks the rule.
* Hold at FF is met by 3.0 ps, at a stream data input.
* Power, IR drop and every timing arc through a macro are estimates, since
  the macros have typical-only views. The models' clock-to-output arcs carry
  no derate.
* No chip-level route or timing run has used the abstract and the models.
* The decoding limit of review row R12 stands (3 of 64 codewords fail at a
  noise standard deviation of 0.44 where full min-sum corrects all).

r21: the testbench at any clk period, with reg_clk's phase walking
===================================================================

Runs r17 to r20 found that three runs of the testbench (``test=registers``,
``test=core_reset``, ``test=port_reset``) fail at every ``clk`` period but
1.0 ns, and traced each to the bench (design review, row R18). With ``clk`` at
1.0 ns and ``reg_clk`` at exactly 4.0 ns, every ``reg_clk`` edge met ``clk``
0.13 ns after one of its edges, so the register-port crossing, the core reset
sequence and the port-reset sweep of releases 1.0 and 1.1 had only been
simulated at that one phase. This run changed the bench alone (commit
8e8c481). The RTL, the other bench files, the cases and the limits are
unchanged.

Cause and fix
-------------

========================= ===================================================== =========================================
Run                       Cause                                                 Fix
========================= ===================================================== =========================================
``test=registers`` (1.1)  the probe that compares ``CORRECTED`` with            the probe predicts the ``reg_clk`` edges
                          ``LAST_STATUS`` placed its reads by a whole-number    and raises each read just before the edge
                          ratio of the periods, and stopped on it otherwise     that falls in the wanted ``clk`` cycle
``test=core_reset``       after a ``rst_n`` rise within 50 ps of an edge the    the check ends at the earlier edge B, so
                          monitor counted edge B from the later edge, and so    it allows both edges; a sender started
                          held ``in_ready`` low one edge longer than the        after such a reset keeps its codeword
                          interface description allows; at 0.833 ns the         when edge A + 1 is still to come
                          sweep's release at 0.95 of a period fell in that
                          window
``test=port_reset``       a core reset pulse was timed as a delay from the      the pulse falls at that phase of the next
                          last ``clk`` edge, which came out negative away from  period once the point has passed
                          1.0 ns
all                       fixed delays in ns assumed a 1.0 ns ``clk`` and a     every delay is a fraction of its clock's
                          4.0 ns ``reg_clk``                                    period
========================= ===================================================== =========================================

``reg_clk`` now runs 0.2% to 0.8% above or below 4.0 ns, within the 1% that
the sign-off command accepts, from a start phase picked from the seed and the
run name. Its period is never a whole number of ``clk`` periods, so its edges
walk through the phases of ``clk``: 52 to 250 distinct phases in 1 ps steps,
depending on the two periods. ``clk`` edges fall on even and ``reg_clk`` edges
on odd picoseconds, and the bench rounds its own delays to even picoseconds,
so no input changes at an edge of the other clock. Two faults of the bench
showed only once the phase walked and were fixed in the same commit: a race
between the sender and the monitor at the edge that abandons a codeword, and
requests raised in the same time step as a ``clk`` edge.

The interface description now gives the access latencies as exact ranges
for any phase (Register port, Access latency), derived from the synchronizer
depths and the core side's cycles: ``reg_ack`` is seen at the 6th ``reg_clk``
edge after the request, at the 8th or 9th after ``clk`` edge B + 34 of a core
reset for a request that waited on it, and at the 15th to 18th after both
resets are released together. The bench computes each range from its own
two periods and checks every steady access against the first, and one access
each against the other two, in ``test=first_cycle``. The whole diff, hunk by
hunk with its reasons, is in `r21_bench_diff.rst <r21_bench_diff.rst>`_.

All runs at four periods
------------------------

``make bench-periods`` builds the bench with the project's runner and runs
all twelve runs of release 1.0's RTL at 1.0 and 0.833 ns and of release 1.1's
patched RTL at 1.0, 0.9, 0.833 and 0.75 ns, in Verilator, at commit 8e8c481.
It took 12 minutes, most of them in the two builds:

.. code-block:: text

    bench-periods: release 1.0 at 1.0 0.833 ns
    24 runs in verilator at 16 lanes
    24 passed, 0 failed
    bench-periods: release 1.1 at 1.0 0.9 0.833 0.75 ns
    48 runs in verilator at 16 lanes
    48 passed, 0 failed

Every workload run prints ``FIGURE iteration_cycles 1085``. The runs that
cross print how many steady requests they made, at how many phases of ``clk``
the ``reg_clk`` edge that took them fell, and the latency range seen:

======= ======== ============================ ============================ ============================
Release clk (ns) ``registers``                ``core_reset``               ``port_reset``
======= ======== ============================ ============================ ============================
1.0     1.000    3.992 ns: 920 at 125 phases  4.016 ns: 113 at 72 phases   3.976 ns: 1,444 at 125 phases
1.0     0.832    3.992 ns: 920 at 104 phases  4.016 ns: 113 at 45 phases   3.976 ns: 1,679 at 104 phases
1.1     1.000    3.992 ns: 982 at 125 phases  4.016 ns: 264 at 113 phases  3.976 ns: 1,448 at 125 phases
1.1     0.900    3.992 ns: 986 at 128 phases  4.016 ns: 265 at 161 phases  3.976 ns: 1,575 at 225 phases
1.1     0.832    3.992 ns: 986 at 104 phases  4.016 ns: 261 at 51 phases   3.976 ns: 1,683 at 104 phases
1.1     0.752    3.992 ns: 986 at 94 phases   4.018 ns: 263 at 183 phases  3.976 ns: 1,831 at 94 phases
======= ======== ============================ ============================ ============================

Each cell gives ``reg_clk``'s period in that run, the steady requests and
the distinct phases in 1 ps steps at which they were taken. Every one of
these runs filled all 20 twentieths of the ``clk`` period. The number of
phases is bounded by the two periods (125 at 1.000 and 3.992 ns). Every steady access saw
``reg_ack`` at the 6th edge, against the range of 6 to 6. In
``test=first_cycle`` the request held through a core reset saw it at the 8th
edge after ``clk`` edge B + 34 at every period (range 8 to 9), and the request
raised with both resets at the 16th (1.0 ns, range 16 to 18), the 15th (0.9
and 0.832 ns, range 15 to 17) and the 14th (0.752 ns, range 14 to 16). The
bench at 8 lanes (``make bench-lanes8``) passes all twelve runs at 1.0 ns.

The walking phase found no fault in the RTL's crossing or reset logic: every
run passes at every period, on both releases.

The range checks on a bad input
-------------------------------

A scratch copy of the sources, not committed, with a third stage in
``sync_2ff`` (so in the request, completion and readiness synchronizers) ran
``registers``, ``port_reset`` and ``first_cycle`` at 1.0 ns. All three fail:

.. code-block:: text

    FAIL  test=registers  (0.1 s): BENCH FAIL: 200 errors, run stopped, the first: reg_ack seen at
      reg_clk edge 7 after the request (address 01), expected 6 to 6
    FAIL  test=port_reset  (0.3 s): BENCH FAIL: 200 errors, run stopped, the first: reg_ack seen at
      reg_clk edge 7 after the request (address 03), expected 6 to 6
    ERROR [3160.753 ns] request waiting on a core reset acknowledged at reg_clk edge 10 after clk
      edge B + 34, expected 8 to 9

The third check, the request raised with both resets, saw the 18th edge,
which its range of 16 to 18 still allows at 1.0 ns, so it did not fail on this
input. It bounds the power-on latency but does not alone catch an added
stage.

No loss at 1.0 ns
-----------------

The sign-off command's bench, coverage, gate-level and mutant checks ran on
both configurations at 1.0 ns with the new bench, in the working tree at
commit bd6c6b1 (``signoff run signoff/lastovo.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4`` and the same for
``lastovo_eco``). All pass, and every run prints ``FIGURE iteration_cycles
1085``. The counts before come from the last whole runs kept on disk with
the same RTL and the old bench (release 1.0: run r11; release 1.1: a working
run of the ECO configuration before run r17). Run r20's log gives the same
verdicts and names the same five surviving mutants.

=================== ========================== ==========================
Figure              Before (old bench)         After (this run)
=================== ========================== ==========================
``lastovo``
lines, branches     604 of 604, 263 of 263     604 of 604, 263 of 263
mutants caught      29 of 30, control 16 of 20 29 of 30, control 16 of 20
bench, gatesim      16 and 24 items pass       16 and 24 items pass
``lastovo_eco``
lines, branches     630 of 630, 270 of 270     630 of 630, 270 of 270
mutants caught      29 of 30, control 16 of 20 29 of 30, control 16 of 20
bench, gatesim      16 and 24 items pass       16 and 24 items pass
=================== ========================== ==========================

The survivors are the same five in both (one clock gate enable, four
scheduler mutants), which the design review lists as showing at no port.

Not run
-------

The team's four-state simulator ran all twelve runs of both releases at 1.0
and 0.833 ns (``run_bench.py --four-state --period 1.0 --period 0.833``): 24
and 24 pass, with the same phases and latencies as Verilator. The grade's
whole sign-off run, with its gate-level runs at 833 ps, is run r22. The range
of a request raised with both resets was not seen to fail (see above).

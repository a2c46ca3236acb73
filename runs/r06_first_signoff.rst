r06: first whole sign-off run
=============================

The frozen RTL (commit 5001e5b, with the shortened lane stages) was taken from
synthesis to a routed, filled GDS with ``make all`` in 4 min 55 s at 8
threads, and the whole sign-off run was made on it with
``signoff run signoff/lastovo.toml -j 8 --record`` in 38 minutes. An earlier
whole run on the layout of r05 had failed rtl, structure, crossings, equiv,
power, ir, gatesim and parasitics on one cause: the scan-enable tree gave a
buffer and its output net the same name, which the netlist reader refuses::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
      name was already created

The tree now names its buffers ``scan_en_buffer_*``. That run was stopped
before it finished, and its other results are not used.

Verdict
-------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 2276 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
            note: 103629 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2355 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lastovo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ========================== ==========================
Figure                       Result                     Limit
============================ ========================== ==========================
Setup at SS (func)           +111.2 ps                  0
Hold at FF (func)            +8.2 ps                    0
Setup at SS (shift)          +320.3 ps                  0
Clock insertion, skew        303 ps at SS, 56 ps        checked by ``clocks``
Port skew, clock slew        20.7 ps, 32.1 ps           checked by ``clocks``
Iteration time               1,085 cycles               1,152
Synthesized cells            47,325                     1.5 x 100,000
Die                          325.62 x 162.81 um         2:1
Utilization                  53.3% routed               52% at the floorplan
Wire length                  785,971 um on M2 to M7     M7 at most
Router violations, DRC       0, 0                       0
Power (estimate)             83.4 mW, 53.3 in macros
Static IR drop (estimate)    0.39% (2.7 mV)             2%
Lines, branches covered      100%, 100%                 90%
Mutants caught               27 of 30, 15 of 20         26 of 30, 14 of 20
============================ ========================== ==========================

The worst setup paths of ``clk`` at SS are at the ports and in the counters,
no longer in the lanes:

.. code-block:: text

    out_ready (input port) -> u_unload.out_last                       +111.2 ps
    u_sched.iterations[7] -> u_regs.cycle_total[26]                    +114.2 ps
    in_valid (input port) -> u_load.ready                              +124.1 ps

The block is hardened flat as one level, so there is no hierarchy to time
flat across, and the sign-off command's timing is the block's whole timing.
The power, IR drop and the timing of paths through the macros rest on the
macros' typical-only Liberty views and on the stated macro power, so they are
estimates.

Eight mutants survived, within the bars. Six were studied on the RTL before
the lane change: two hold a clock gate open (power only), two sit in the
prefetch hazard, which the generated schedule never reaches, and two change
nothing at the ports (``upcoming_ord``, ``stale``). Survivor 103 only moves the
first acknowledge after a register-port reset, which the interface description
does not time. Survivor 19 is new with the lane change: a propagate bit of the
prefix adder held at 1 in lane 7. It is not yet answered. The totals stay
within -40 to 39 because no row's ``min2`` rises above 8 (review row R11), so
the upper carries of the adder may never be reached.

The project's own checks
------------------------

=========================== ======================================================
Check                       Result on the routed design
=========================== ======================================================
``make scan-shift``         8 of 8 chains shift, 1,729 to 1,730 flops
``make reset-x``            2 of 2, no unknown control output after reset
``check_slices.py``         12,160 slice registers, all on their sites
``check_vt.py``             SLVT 1.6% of 53,779 cells
``check_floorplan.py``      fails ``scan:enable_tree``: the widest scan_en net
                            drives 59 loads against the check's bound of 32
=========================== ======================================================

The placed scan-enable tree meets the bound with 24 loads a net. Timing repair
after the clock tree removes some of its buffers, because ``scan_en`` is held
at 0 in the functional constraints and the tree has no timing there. The miss
stands in ``signoff/pending``. Holding the tree's buffers from repair is the
next fix. Nothing else was left unchecked, except that the DRC deck ran on a
sample of 113 windows, as the sign-off command draws them.

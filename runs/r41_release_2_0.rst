r41: release 2.0 with the mended count, make release from a clean checkout
==========================================================================

Commit a716903 was cloned fresh, with ``build`` linked to an empty folder,
and ``make release SIGNOFF_CORES=8`` ran while the CI check of the same
commit shared the machine. It laid out release 1.0, whose routed DEF the
frozen check starts from, synthesized and laid out the derivative from
release 2.0's patched copy, wrote its views, and then ran the sign-off
command with the release bars, the project's own checks and the views again.
It took 54 minutes.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  frozen       2 of 2 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  bench        16 of 16 items passed, 731 s
    PASS  routing      6 of 6 items passed, 808 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  mutants      2 of 2 items passed, 1610 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=1085 synth_cells=50174 die_area_um2=45234 core_area_um2=43304
      cell_area_um2=9279 wire_length_um=8.0233e+05 power_mw=90.696 period_ns=1
      setup_slack_ns=0.10694 hold_slack_ns=0.002823 timed_endpoints=62822 exceptions=30
      excepted_endpoints=996 max_delays_ns=5
    SIGNOFF PASS lastovo_compact: 31 passed; not applicable: antenna, levels, faults

The report holds ``release`` true and no check left out. ``design`` counted
12 bench runs, the most it allows. ``bench`` passed the twelve runs, among
them ``core_reset`` with its 41 one-edge resets during decode, and
``gatesim`` passed all twelve on the synthesized and the final netlist from
four start states each. Coverage was 634 of 634 lines and 272 of 272
branches, and the mutant check caught 29 of 30 and 16 of 20 control mutants.
The survivors were a clock-gate enable stuck at 1 and four scheduler
controls, none in the corrected-bit count. ``routing`` found no open among 60,116 signal nets, no
rule violation and no short. Static IR drop was 0.41% on VDD and 0.42% on
VSS, and power 90.7 mW in the workload at TT (estimates).

Timing at the corners that the sign-off run judged:

======================= ============ ========================================================
Item                    Slack        Path
======================= ============ ========================================================
setup, func, SS         +106.9 ps    ``u_sched.iterations[0]`` to ``u_regs.cycle_total[30]``
output setup, func, SS  +201.8 ps    ``u_unload.valid`` to ``out_valid``
hold, func, FF          +2.8 ps      ``u_dp.g_lane[12]`` ``llr_c3[2]`` to the scan input of
                                     ``u_dp.g_lane[11]`` ``current_buffer[25]``
output hold, func, FF   +51.9 ps     ``u_unload.out_data[42]`` to ``out_data[42]``
setup, shift, SS        +227.9 ps    ``u_regport.held_addr[5]`` to ``core_read_data[8]``
======================= ============ ========================================================

The ``clk`` port registers stood within 24.5 ps of the mean arrival of
288.7 ps at SS, against a limit of 50 ps, and the ``reg_clk`` ones within
0.7 ps of 73.4 ps.

Every own check passed on the layout:

.. code-block:: text

    check_floorplan: PASS
    check_slices: PASS
    check_syncs: all synchronizers pass
    check_spares: PASS
    PASS vt:slvt_share: 2.5% of 57083 cells, limit 32%
    PASS dont_touch:spares: 558 of 558 spare cells held
    equiv: PASS after 7 s
    8 passed, 0 failed                       (scan shift, all eight chains)
    2 passed, 0 failed                       (reset check)
    FIGURE iteration_cycles 1085
    1 passed, 0 failed                       (workload at 1.0 ns)

The final DEFs were 9f817adaf08c (release 2.0, as in run r39) and
5fac66b7cf11 (release 1.0, as in run r33). The views built again were
byte-equal to the committed ones, and the checkout was left unmodified.

.. image:: ../doc/layout_2_0.png

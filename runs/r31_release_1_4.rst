r31: release 1.4, make release from a clean checkout
====================================================

Commit af0bfa3 was cloned fresh to a folder beside the lock, with ``build``
linked to an empty folder, and ``make release SIGNOFF_CORES=4`` ran alone on
the machine's sign-off side (the checks of run r32 shared the cores). At this
commit ``make release`` is release 1.4: it lays out release 1.0 and release
1.3 with their views, resynthesizes the patched copy, runs the metal-only ECO
stage, the final reports and the views, and then the sign-off command with the
release bars, the project's own checks and the views again. It took 60
minutes, with a peak of 11.9 GB.

.. code-block:: text

    PASS  frozen       13 of 13 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  slack        36 of 36 items passed, 1007 s
    PASS  bench        16 of 16 items passed, 1101 s
    PASS  coverage     3 of 3 items passed, 1521 s
    PASS  routing      6 of 6 items passed, 1581 s
    PASS  gatesim      24 of 24 items passed, 2701 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 3184 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=1085 synth_cells=50196 die_area_um2=53366 core_area_um2=51268
      cell_area_um2=9353.2 wire_length_um=8.573e+05 power_mw=104.28 period_ns=0.833
      setup_slack_ns=0.024136 hold_slack_ns=0.003978 timed_endpoints=62822 exceptions=34
      excepted_endpoints=1000 max_delays_ns=4.833
    SIGNOFF PASS lastovo_metal: 31 passed; not applicable: antenna, levels, faults

The report holds ``release`` true and no check left out. ``frozen`` found no
change in ports, pins, pin order, outline, clock tree and base layers against
release 1.3's routed DEF, and none on M6 to M9 and V6 to V8. ``routing``
found no open among 60,163 signal nets, no rule violation and no short.
Static IR drop was 0.46% on VDD and 0.43% on VSS (estimates), and power 104.3
mW in the workload at TT (estimate). The five surviving mutants are those of
release 1.1, none in a line of release 1.4's patch.

Every own check passed: the floorplan, pin, scan, slice, synchronizer and Vt
checks (10.5% SLVT of 57,123 cells), the proof of the resynthesized netlist
against the patched RTL and of the edited netlist against it, the shift of all
eight chains with no spare flip-flop on them, the reset check of the RTL and
the netlist, and the views, with all 15 built and the abstract equal to
release 1.0's below its header. The final DEFs of releases 1.3 and 1.4 have
sha256 046ee125304e and b03fb2a349fe, as in runs r26 to r30, and the
checkout was left unmodified.

Release 1.4 is therefore signed off at commit af0bfa3. The commits after it
add records and documents, the exception endpoint report, the line mutants'
matrix, and the change of run r32 by which release 1.4's final reports and
views read release 1.3's marked SRAM views; the views built with it are
byte-equal to those of this run, and the release's DEF is unchanged.

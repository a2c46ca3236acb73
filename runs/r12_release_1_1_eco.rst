r12: release 1.1 as an ECO on the routed 1.0 database
======================================================

Release 1.1 adds ``CORRECTED`` and ``REVISION`` to the register file. The
change was made on the routed database of release 1.0 (run r10) by the
scripted ECO stage of ``eco/``, and signed off with its own configuration,
``signoff/lastovo_eco.toml``. The deciding run was
``make eco-signoff SIGNOFF_ARGS=--record`` at commit b7261ae, in the
working checkout on the 1.0 build of this machine, with the layout at 8
threads and the sign-off command at ``-j 10``. It took 25 minutes, of which
the sign-off command took 24 (its mutant check 1,424 s), and exited 0.

.. code-block:: text

    PASS  rebuilt      2 of 2 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  frozen       7 of 7 items passed, 247 s
            note: placement: frozen.except allows 161 changes
            note: clock_tree: frozen.except allows 87 changes
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  rtl          7 of 7 items passed, 705 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lastovo_eco: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks on the ECO's layout passed: the floorplan check
(outline, pins, utilization, chains of 1,788 to 1,789 flops, scan enable
tree), the slice check (12,544 slice registers on their sites), the SLVT
share (1.3% of 54,819 cells), the scan shift of all eight chains in the
four-state simulator on the netlist of the ECO's final DEF, and the reset
check on the patched RTL and that netlist.

The change
----------

The patched RTL adds 87 registers: 15 for the running count, 16 and 16 for
the lanes' reports, 16 for the sums of four lanes, 6 for their total, 15
for ``CORRECTED`` and 3 to carry the load flag to stage c5. The read data
register of the register port (``u_regport.core_read_data``) takes the two
new addresses, so its cone is replaced too.

=========================================== ================================
ECO figure (sign-off's frozen check)        Run r12
=========================================== ================================
Cells added                                 698 (goal at most 730)
Cells removed                               161 (goal at most 170)
Cells resized, moved                        0, 0 (goal 0 moved)
Nets routed again                           2,191 (goal at most 2,300)
=========================================== ================================

The ECO stage itself created 656 cells (569 gates of the cones and 87
registers), swept 161 gates of the old read data cone, and added 42 buffers
in its two repair rounds. It took up and routed 1,330 nets; the detailed
router then rerouted neighbours too, which the frozen check counts.

Against release 1.0:

====================================== ====================== ======================
Figure                                 Release 1.0 (r10)      Release 1.1 (r12)
====================================== ====================== ======================
Setup at SS, func                      +90.8 ps               +78.1 ps
Setup at SS, shift                     +262.7 ps              +241.2 ps
Hold at FF, both modes                 +3.0 ps                +3.0 ps
Registers                              14,228                 14,315
Placed cells (taps, fill, macros out)  54,282                 54,819
Cell area                              9,082 um2              9,156 um2
Routed wire length (ECO script)        816,803 um             830,749 um
Power in the workload                  90.2 mW                90.5 mW
Static IR drop                         0.349%                 0.357%
Iteration time                         1,085 cycles           1,085 cycles
====================================== ====================== ======================

The worst setup path is now inside lane 9 (``signs_c3[0]`` to
``total_c4[6]``), a 1.0 path whose launching clock leaf took new sinks. Hold
is unchanged at a stream data input. Power, IR drop and the macro paths are
estimates, because the macros have typical-only views.

Failures on the way
-------------------

The first whole run (commit 6b14d9a, before the bench patch) failed four
checks:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 251 s
            fail slew/func/SS: 17 pins over; worst eco_1_1_cell_357/A 0.341 ns (at most 0.32)
    FAIL  frozen       4 of 6 items passed, 280 s
            fail placement: 161 changes: _053591_ (removed), _053592_ (removed), ...
            fail clock_tree: 87 changes: u_corr.count[0]$_DFF_P_ (added), ...
    FAIL  bench        15 of 16 items passed, 523 s
            fail run/test=registers,cases=cases: BENCH FAIL: 2 errors, the first: reset value:
              register 0e reads 00000101, expected 00000000

* The slew misses were on the sign bits of the LLR table copy, whose held
  nets now also feed a gate in every lane. The ECO stage now releases the
  frozen signal nets that gain new loads to the repair, which buffers them.
* ``[frozen]`` gained its ``except`` list: the new registers, and the 161
  gates that the sweep reports.
* The 1.0 testbench reads 0 at 0x0E. The bench patch followed.

The next whole run (commit 3b5189e with the patches) passed every check
but ``goals`` (2,411 nets rerouted against a first bound of 2,200), and
the floorplan check failed ``scan:balance`` with chains of 1,777 to 1,813
flops, since 36 new registers had followed their nearest register into
chain 0. The stage now stitches each new register after the nearest
register of a shortest chain. Between the two runs it also stopped taking
the clock leaves of the stream registers: new sinks there had moved the
stream inputs' hold constraint in the timing models by 12.6 ps at SS, and
now move it by 2.4 ps.

Views
-----

``make eco-views`` wrote all 15 views into ``build/eco/views``. Its abstract
equals release 1.0's below the header line, and the ``rebuilt`` check held
the committed ``views/lastovo_1_1_ss.lib`` and ``views/lastovo_1_1_ff.lib``
equal to the models just built. ``scripts/compare_models.py`` gives the
change of each port group's arcs against the 1.0 models; the integration
notes (section Release 1.1) list it. The largest is the status outputs'
clock to output, +29.1 ps at SS, within their 500 ps budget.

What failed or went unchecked
-----------------------------

* This run used the 1.0 build of the working checkout, not a clean clone;
  run r13 repeats everything from a clean clone.
* The patched testbench's twelve runs took 20.8 s of simulation in the
  sign-off command's coverage build (1.0: 25.0 s in the same count on a
  quiet machine). The sign-off note's 43 s was not seen on this machine.
* The sign-off command's runs do not check the clock gate rule; two gating
  mutants survive its draw, as in release 1.0 (29 of 30, 16 of 20).
* The repair moved one 1.0 cell by a site in spite of its hold; the stage
  put it back before legalizing the new cells, and the frozen check passed.
* The antenna check was not applicable, as for release 1.0.

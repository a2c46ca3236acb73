r07: scan-enable tree held, second whole sign-off run
=====================================================

Run r06 left one of the project's own checks failing on the routed design:
the floorplan check found a scan_en tree net with 59 loads against its bound
of 32. The placed tree met the bound with 24. ``scan_en`` is held at 0 in the
functional constraints, so timing repair after the clock tree saw no timing on
the tree and removed some of its buffers. The scan-tree script now marks the
tree's buffers and nets do-not-touch once the tree is built. A first attempt
marked them while the tree was still being built and stopped at the tree's own
next level::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_en_buffer_0_4

The flow then ran from placement to GDS in 3 minutes, and the whole sign-off
run (``signoff run signoff/lastovo.toml -j 10 --record``) took 39 minutes.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 262 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lastovo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ====================== ======================
Figure                       r06                    r07
============================ ====================== ======================
Setup at SS (func)           +111.2 ps              +77.7 ps
Hold at FF (func)            +8.2 ps                +8.6 ps
Setup at SS (shift)          +320.3 ps              +318.0 ps
Clock insertion, skew        303 ps, 56 ps          304 ps, 56 ps
Port skew, clock slew        20.7 ps, 32.1 ps       20.0 ps, 32.7 ps
Placed cells, cell area      53,779, 8,946 um2      53,897, 8,957 um2
Utilization                  53.3%                  53.3%
Wire length                  785,971 um             785,509 um
Router violations, DRC       0, 0                   0, 0
Power (estimate)             83.4 mW                83.4 mW
Static IR drop (estimate)    0.39%                  0.39%
Widest scan_en tree net      59 loads               24 loads
============================ ====================== ======================

The worst setup path is now the output handshake, from ``out_ready`` (450 ps
budget) into the unloader, at +77.7 ps. The scan tree's buffers held in place
changed the placement around them, which moved this path; the lanes follow at
+109.6 ps.

The project's own checks all pass on this layout: ``make scan-shift`` (8 of 8
chains), ``make reset-x`` (2 of 2), and ``make check-final`` (floorplan, pins
and scan, 12,160 slice registers on their sites, SLVT 1.6% of 53,897 cells).
Clock insertion delay and skew are reported by the flow and judged by the
sign-off command's ``clocks`` check; the specification gives them no bound of
its own, so no own check holds them. The same eight mutants as in r06 survive,
within the bars.

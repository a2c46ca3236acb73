r03: stream reset synchronizer, constraints after the scan swap
===============================================================

Two changes came from r01 and r02:

* The stream handshakes ``in_ready`` and ``out_valid`` are forced low by a
  reset synchronizer of their own (``u_stream_rst_sync``), so that their
  450 ps port budget no longer hangs off the reset net of 13,800 registers.
* The scan swap recreates every flip-flop, and the timer then drops each
  exception that names a register. The floorplan log showed all 10 crossing
  exceptions missing from the floorplan's SDC. The swap script now reads the
  constraints again, so the crossings keep their bounds and get no hold repair
  in the flow.

The first run after these changes failed the floorplan check, because the new
synchronizer was not in the check's list of reset synchronizers
(``scan:unscanned``). The list was extended, and the check then passed.

============================== =========================
Figure                         Result
============================== =========================
Outline                        die 324.54 x 162.27 um
Utilization                    52.07% at the floorplan
Setup at SS                    WNS +0.2 ps, TNS 0
Global-route overflow          2,764 tracks, tightest 108%
Run time, synthesis to checks  about 5 minutes
============================== =========================

The worst slack fell from +29.9 to +0.2 ps with the new placement. All 49 worst
endpoints are in stage c3, from the read rotator's output to the lane's sum:

.. code-block:: text

      worst  ends  from -> to
        0.2    49  u_dp.g_group[*].u_rot_rd.g_slot[*].slot_q[*] -> u_dp.g_lane[*].u_lane.total_c4[*]
       39.2    20  u_dp.g_lane[*].u_lane.signs_c3[*] -> u_dp.g_lane[*].u_lane.total_c4[*]
       74.8    12  u_sched.iterations[*] -> u_regs.cycle_total[*]
       90.6   209  u_dp.g_lane[*].u_lane.total_c4[*] -> u_dp.g_lane[*].u_lane.magnitude[*]

Placed timing is within 5% of the period, but with no margin for the clock
tree and routing. The lane's sum and saturation are being restructured in the
RTL (run r04).

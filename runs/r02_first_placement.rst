r02: first placement
====================

The synthesized netlist of r01 was taken through floorplan, scan swap, slice
sites, global placement, scan stitching and detailed placement (``make
place report check``) at 8 threads.

============================== =============================================
Figure                         Result
============================== =============================================
Outline                        die 325.08 x 162.54 um, core 320.76 x 158.22 um
Utilization                    51.93% at the floorplan, 52.58% placed
Scan                           13,836 flops in 8 chains of 1,729 to 1,730,
                               one lockup latch on chain 0
Slices                         12,160 registers, 760 a slice, all on their site
Setup at SS                    WNS +29.9 ps, TNS 0
Global-route overflow          2,524 tracks, tightest area 107%
Vt mix                         LVT 29.4%, RVT 69.7%, SLVT 0.9% of cells
============================== =============================================

Worst paths at SS by stage:

============================ ================================== ==========
Stage                        From, to                           Slack (ps)
============================ ================================== ==========
c3, five-operand sum         ``signs_c3``, ``total_c4``         +29.9
c3, five-operand sum         ``slot_q``, ``total_c4``           +54.0
c4, saturation and messages  ``total_c4``, ``magnitude``        +33.7
scheduler                    ``decode_count``                   +39.5
monitor                      ``total_held``, ``count``          +76.7
c2, read rotator             ``ordinal_c``, ``slot_q``          +138.6
============================ ================================== ==========

The worst c3 path starts at an x1 slice flip-flop (95 ps clock to output) and
runs through an 11-deep ripple of full adders (about 560 ps). The fix belongs
in the lane's arithmetic, not in the settings.

Two layout decisions were taken in this run from the check script and the
paths:

* The first macro pattern put group 0's macro back 2 um in front of the
  edge-sign memory's pins, which ``check_floorplan.py`` reported. Groups 0 and
  2 are now R0 and groups 1 and 3 are MY, so the macros stand back to back in
  pairs and both column memories face an open channel.
* The slice script traces each register's logic 12 levels deep to find the
  group column it belongs to. At 4 levels the sites scattered and the worst
  slack was -35 ps on the netlist before r01's.

A placement density of 0.45 gave less overflow but +11.6 ps, and spreading each
unit over its whole column was worse in both timing and congestion, so neither
was kept.

r01: first synthesis at full size
=================================

The whole RTL was synthesized at 16 lanes against the functional constraints
(``make synth``), and the cells were counted by unit with
``scripts/cell_count.py`` (``make synth-cells``). Gates are given to the unit
of the nearest register or port that they feed.

========================== ====== ========= ==============
Unit                       Cells  Registers Planned cells
========================== ====== ========= ==============
Lanes                      18,707 5,568     17,000
Rotators                   5,197  704       9,000
Merges                     15,396 5,888     15,000
Datapath, other            948    429
Scheduler and monitor      2,960  543       4,000
Streams and register port  2,798  708       5,000
Macros                     10     0
Total                      46,016 13,840    50,000
========================== ====== ========= ==============

About 11,000 of the cells are inverters. The flip-flop that has a scan twin
(DFFHQN) has only an inverted output, and the netlist keeps the RTL's
polarity, so most registers carry an inverter.

Decision
--------

The lane count stays at 16. At 16 lanes the design comes to 46,016 cells, the
nearest of the two lane counts to the planned 50,000. An 8-lane build of the
same RTL comes to about 32,300 cells (control synthesis with the hierarchy
kept), which is further from the plan and doubles the iteration time.

The synthesis estimate meets 1.0 GHz with 5 ps to spare. Its worst paths are
the core reset synchronizer to ``in_ready`` and ``out_valid`` (the handshakes
were gated by the output that also resets every register), the scheduler's
table lookup, and the lane's saturation stage. The first was fixed in the RTL
before placement by a reset synchronizer of its own for the stream handshakes
(run r03).

The netlist is proved equal to the RTL by the equivalence check (``make
equiv``), with ``scan_en`` held at 0 and the scan outputs left out.

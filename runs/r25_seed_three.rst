r25: the grade's miss at placement seed 3
=========================================

Run r22 held the register port's ``reg_clk`` registers at their west pins and
then laid the grade out again at global placement seeds 2 and 3. Seed 3
missed, on the handshake paths from ``out_ready`` into ``u_unload``, where
hold repair had put 31 to 48 buffers on the 20 worst paths against 4 without
the region (design review, row R22). This run found the cause, and the layout
of release 1.3 takes the fix.

The layouts were built with ``make grade-final`` and 8 layout threads, each
in its own build folder from the grade's netlist of the working tree at
commit 9646490, with the seed given as ``GLOBAL_PLACEMENT_ARGS="-random_seed
N"``. Figures are the router's final report (setup at SS, hold at FF).

Cause
-----

The port budgets count from the clock arrival of the register nearest the
mean of all registers, which the constraints' helper chooses each time the
router's session reads the constraints after the tree is built. The helper
leaves the macros out by the ``is_macro`` property. The kit's SRAM views
carry no ``is_macro_cell`` attribute, so in the router's sessions that
property reads 0, and the ten SRAM clock pins count as registers. They take
their clock three buffer levels ahead of the registers (``MACRO_LEAD_LEVELS``).
At seed 3 the clock tree step chose a macro clock pin as the reference, and
every stage after it kept that choice in its constraints:

.. code-block:: text

    seed 1, 4_cts.sdc: ... -reference_pin [get_pins {u_regs.failures[2]$_DFFE_PP_/CLK}] ...
    seed 3, 4_cts.sdc: ... -reference_pin [get_pins {u_sign_ram.u_macro/clk}] ...

Against that early reference every input arrived early, so hold repair padded
the input ports' paths, while the sign-off timer, which reads the macros as
blocks from the layout, takes a register as the reference and sees only the
longer paths. In a timing session of the router with both corners and the
final parasitics, the 20 worst setup paths from ``out_ready`` were:

=================================== ============== ============== ==============
Figure                              Seed 1         Seed 3         Seed 3, fixed
=================================== ============== ============== ==============
Worst setup from ``out_ready`` (ps) +60.3          -22.2          +23.5
Hold buffers on those 20 paths      2              31             4
Worst hold into ``u_unload`` (ps)   +28.1          +38.0          +28.4
=================================== ============== ============== ==============

Hold on these paths is met with 38 ps to spare at seed 3, so the buffers were
not needed once the reference is a register. The stray hold miss of seed 3
(-1.2 ps, ``scan_in[6]`` into a lane register's scan input) comes from the
same reference.

Fix
---

The layout of release 1.3 reads run-time copies of the two SRAM views with
``is_macro_cell : true`` added, so that the router's sessions leave the macros
out of the reference as the sign-off timer does. Timing, pins and areas of
the views are unchanged. The grade itself keeps the kit's views, because its
DEF must stay that of release 1.2, and its layout at the flow's seed is not
affected.

==== ========================== ========================== ==================================
Seed Kit's SRAM views           Marked SRAM views          Reference register with the fix
==== ========================== ========================== ==================================
1    +28.4 / +5.2               +28.4 / +5.2               ``u_regs.failures[2]``
2    +35.8 / +5.3 (run r22)     +35.8 / +5.3               ``u_dp.g_lane[9].u_lane.signs_c5[2]``
3    +13.5 / -1.2               +32.8 / +5.4               ``u_dp.g_group[0].addr_c[28]``
==== ========================== ========================== ==================================

Setup and hold are given in ps. At seed 1 the final DEF with the marked views
is byte-equal to release 1.2's (sha256 942e2d84ab8b), which shows that the
attribute changes nothing where the reference was a register already. At
seed 3 the design still has 2,611 hold buffers against 1,173 at seed 1, most
of them ahead of the macro inputs, and meets both corners.

Run r22 gave -3.8 ps of setup at seed 3. This run's seed-3 layout without the
fix reports +13.5 ps in the router's final report, because that report still
times the ports against the macro's clock pin; the timing session above, with
a register as reference, gives -22.2 ps on the same database. The sign-off
command was not run on the seed layouts.

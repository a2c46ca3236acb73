Release 1.1 ECO
===============

Release 1.1 adds the corrected-bit count (``CORRECTED``, 0x0D) and the
revision register (``REVISION``, 0x0E) to release 1.0. The interface
description specifies both (section Registers). The change is made on the
routed database of release 1.0, whose RTL, test cases, flow scripts and
settings stay frozen, so ``make signoff`` still rebuilds and signs off release
1.0 beside it. The testbench of both releases changed once since, in run r21,
to run at any ``clk`` period, and ``bench.patch`` was made again for it.

Sources
-------

The change is held as patches against the frozen sources:

====================== ==============================================================
Patch                  Contents
====================== ==============================================================
``rtl.patch``          the count in the lanes, the datapath and a new unit
                       (``corrections``), the two registers, the design file list
``bench.patch``        the testbench's checks of both registers
``model.patch``        the reference model's count and its unit tests
``generator.patch``    the case generator, which writes each codeword's count
``cases.patch``        the regenerated case files
====================== ==============================================================

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``,
``scripts/`` and ``design.json`` into ``build/eco/src`` and applies the
patches in name order, without fuzz. A patch that does not fit its context
stops the build. ``eco/design.py`` then writes ``build/eco/design.json``,
which names the copy's files from the project root for the sign-off command,
and gives every testbench run the copy's case folder (``+cases``).

Layout
------

The ECO is a scripted stage on the routed 1.0 database:

#. ``make eco-synth`` synthesizes the patched RTL with the frozen synthesis
   script.
#. ``flow/eco_cones.py`` compares the register lists of the two netlists
   and collects the fan-in cones of the new registers and of the frozen
   registers named in ``eco/registers.txt``, down to register outputs and
   ports. The cone of a register is taken from the new netlist as a whole,
   so register names match while gate and net names do not.
#. ``flow/eco_functional.tcl`` takes out the fill, copies the cones into the
   1.0 database (cells ``eco_1_1_cell_*``, nets ``eco_1_1_net_*``), moves the
   changed registers onto them and sweeps the gates that drive nothing any
   more. Each new cell starts at the centre of its connections and is
   legalized with every 1.0 cell locked.
#. Each new register takes the clock leaf and scan enable net of its nearest
   register on the ungated ``clk``. A clock leaf takes two new sinks at
   most, and the leaves of the loader's and unloader's registers take none,
   so that the port timing of the views stays that of release 1.0.
#. Each new register is stitched after the nearest register of a shortest
   scan chain, so the eight chains stay within one flop of each other.
#. The new cells are repaired for slew, setup and hold with every 1.0 cell
   held. The new nets and the 1.0 signal nets that gained new loads may be
   buffered. Only the touched nets lose their wires and are routed again.
   Where the routed result misses the setup margin or the hold floor, or
   has more slew misses than the start, a second round repairs it. A 1.0
   register whose hold the change broke has its data net released for a
   hold buffer.
#. ``make eco-final`` fills, extracts, reports both corners and writes the
   GDS with the frozen flow's own final steps.

No port, pin, macro, outline, power strap or 1.0 cell placement changes. The
script stops if a 1.0 cell has moved, and puts back any 1.0 cell that the
repair resized or moved in spite of its hold.

The new registers are not lane, rotator or merge registers, so the slice
script and site file of release 1.1 are those of release 1.0.

Targets
-------

======================= ===================================================================
Target                  Result
======================= ===================================================================
``eco-source``          the patched copy in ``build/eco/src``
``eco-final``           the ECO's final database, DEF and GDS in ``build/eco/flow/final``
``eco-views``           the hand-off views of release 1.1 in ``build/eco/views``, with the
                        abstract held equal to release 1.0's below its header line
``eco-bench``           the patched testbench in both simulators
``eco-ci``              the ECO configuration's lock, design and bench checks
``eco-signoff``         the whole sign-off run of ``signoff/lastovo_eco.toml`` and the
                        project's own checks on the ECO's layout
======================= ===================================================================

``ECO_SETUP_MARGIN`` (60 ps), ``ECO_HOLD_FLOOR`` (5 ps) and
``ECO_SLEW_MARGIN`` (20%) set the repair's setup margin, the hold slack below
which a second round runs, and the repair's slew and capacitance margin.

The sign-off configuration ``signoff/lastovo_eco.toml`` lists under
``[frozen] except`` the new registers and the 161 gates that the sweep of
run r12 removed, by name. A change to a patch or to the ECO stage that
changes the swept gates needs that list written again from the stage's
``removed.txt``.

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

Release 1.4 metal-only layout
=============================

Release 1.4 adds the counter clear and ``REVISION`` 0x0000_0104 to release
1.3 with spare cells alone. Its base layers, clock tree and everything on M6
and above stay those of release 1.3, so only M1 to M5 and the vias V1 to V5
change. The netlist change is written by hand in ``flow/metal_eco.tcl``, one
command per connection, and it names every spare cell that it uses.

Netlist change
--------------

The counters' next state is built from four terms of the synchronized core
reset and the scheduler's stop: the reset, its complement, the hold term (no
reset and no stop) and its complement. Each is spread by buffer trees that the
counters share with ``CORRECTED`` and other registers. The change gates each
term with the decoded write, so that the counters see a clear as a reset. Where
a buffer drives mostly counter pins, its input takes the gated term, and its
few other pins go back to an ungated net of the same term. Elsewhere only the
counter pins move to the gated term.

==================== =============== =====================================================================================
Spare cell           Function        Nets
==================== =============== =====================================================================================
``spare_02_nand2_0`` write decode    ``_021926_`` (write) and ``net3199`` (0x08) to ``metal_clear_n_gate``
``spare_02_buf0``    buffer          ``metal_clear_n`` to five gates
``spare_03_and2_0``  hold and clear  ``net5242`` and ``metal_clear_n`` to ``metal_hold_gate``
``spare_03_buf0``    buffer          ``metal_hold`` to ten counter pins and a hold buffer
``spare_03_nand2_0`` hold and clear  ``net5242`` and ``metal_clear_n`` to ``metal_hold_n_gate``
``spare_03_buf1``    buffer          ``metal_hold_n`` to two inverters
``spare_12_nand2_0`` hold and clear  ``net3346`` and ``metal_clear_n`` by the scheduler to ``metal_hold_n_scheduler_gate``
``spare_12_buf0``    buffer          ``metal_hold_n_scheduler`` to ``rebuffer4611``, which drives a trunk on M6
``spare_02_and2_0``  reset and clear ``net3508`` and ``metal_clear_n`` to ``metal_reset_n_gate``
``spare_02_buf1``    buffer          ``metal_reset_n`` to 25 counter pins
``spare_02_nand2_1`` reset and clear ``net3508`` and ``metal_clear_n`` to ``metal_reset_gate``
``spare_02_hold0``   buffer          ``metal_reset`` to seven inverters and six counter pins
``spare_01_and2_0``  read bit 0      ``_021422_`` and ``_021410_`` (not 0x0E) to bit 0
``spare_02_nor2_0``  REVISION read   ``_021403_`` and ``_021410_`` to ``metal_revision_read``
``spare_02_or2_0``   read bit 2      ``_021533_`` and ``metal_revision_read`` to bit 2
==================== =============== =====================================================================================

Besides the 39 spare pins, the change moves the inputs of 11 existing buffers
and inverters and 81 pins of existing gates. No cell is created, moved or
resized. The equivalence of the layout's netlist with the resynthesized RTL is
the proof that the pins were chosen right.

Routing
-------

The router moves neighbouring wires and clock trunks whenever it routes a
database again, so the changed nets are routed in a session of their own.
``flow/metal_route.tcl`` reads release 1.3's final DEF, applies the change,
turns every other net into special wiring with its own shapes, and routes only
the changed nets on M2 to M5. Its detailed router keeps its top layer at M7,
because with M5 there it routes anew every changed net that has wire on M6,
and ``set_net_routing`` holds the changed nets to M5 instead.
``scripts/splice_def.py`` puts their wiring into release 1.3's DEF, and
``scripts/check_splice.py`` then proves that every other net is byte-equal and
that no wire or via that touches M6 and above has changed. Finally the router
reads the spliced DEF back and counts the rule violations of the whole
layout.

Fill stays as release 1.3 placed it. ``make metal-final`` streams the GDS from
the spliced DEF as the flow does, times it at both corners with extracted
parasitics (``flow/report_final.tcl``) and reports the worst paths through the
changed nets (``flow/metal_report.tcl``). The result is accepted only with hold
met at the fast corner.

Note that a net which loses pins also loses the branches that served only
those pins, and the router takes such a branch away up to its top, vias to M6
included. A via to M6 is a shape on M6, so ``scripts/splice_def.py`` puts the
start layout's shapes on M6 and above back into such a net, with the wires and
patches under each via that comes back, and a patch along M5 where these fall
short of the layer's least area. The branch then ends open under M6. The
readback counts these open ends apart from the other rule violations and wiring
faults, which must be none.

Targets
-------

======================= ===================================================================
Target                  Result
======================= ===================================================================
``metal-synth``         the patched RTL synthesized at 833 ps in ``build/metal/synth``
``metal-eco``           the change, the routing session, the spliced DEF and its checks in
                        ``build/metal/flow/route``
``metal-equiv``         the resynthesized netlist against the patched RTL, and the spliced
                        layout's netlist against the resynthesized netlist
``metal-final``         the final DEF, database, GDS and timing reports in
                        ``build/metal/flow/final``
======================= ===================================================================

``SPARES_BUILD`` names release 1.3's build folder (``build/spares``).
``METAL_REROUTE`` names nets whose wires the routing session takes out and
routes again, which serves a start layout without a change of its own.

r27: release 1.4's metal-only ECO on release 1.3's layout
=========================================================

Release 1.4 adds the clear of the decode counters and ``REVISION`` 0x104 as
a change by hand on release 1.3's routed netlist, with spare cells only (the
interface description, section Clearing the counters). The change was first
made on release 1.3's final DEF of run r26 (sha256 046ee125304e) before
release 1.3 was signed off, to show that the spares near the register file
take it with timing met, and the same stage then became release 1.4's.
``make metal-final metal-equiv metal-views`` built it in the working tree
with the files of commit 0602e69.

The change
----------

``flow/metal_eco.tcl`` makes one connection a command, each naming the spare
cell it uses. The counters' reset and hold terms are gated with the decoded
write, so that they see a clear as a reset and it wins over a stop. Only the
counter pins, and repair buffers that drive mostly counter pins, move to the
gated nets.

=================================== ========================= ================================================
Spare cells                         Function                  Nets
=================================== ========================= ================================================
``spare_02_nand2_0``, ``_buf0``     write to 0x08             write strobe ``_021926_`` and address decode
                                                              ``net3199`` to ``metal_clear_n``
``spare_03_and2_0``, ``_buf0``      hold and not clear        ``net5242`` to ``metal_hold``, 10 counter pins
``spare_03_nand2_0``, ``_buf1``     inverted hold             to two repair buffers of the counters
``spare_12_nand2_0``, ``_buf0``     inverted hold             ``net3346`` to a repair buffer by the scheduler
``spare_02_and2_0``, ``_buf1``      reset and not clear       ``net3508`` to 25 counter pins
``spare_02_nand2_1``, ``_hold0``    inverted reset            7 inverters and 6 pins
``spare_01_and2_0``                 read data bit 0 at 0x0E   bit 0 low for ``REVISION``
``spare_02_nor2_0``, ``_or2_0``     read data bit 2 at 0x0E   bit 2 high for ``REVISION``
=================================== ========================= ================================================

Fifteen spare cells of clusters 01, 02, 03 and 12 are used, and no cell is
created, moved or resized.

Routing
-------

A session from release 1.3's DEF applies the change, holds the other 60,106
nets as special wiring and routes the 46 changed nets. With M5 as the top
layer the router routed every changed net that has M6 wire from scratch and
removed that wire, so the router's top layer stays M7 and the changed nets
are held to M2 to M5 by their routing range. ``scripts/splice_def.py`` puts
their wiring into the patched DEF:

.. code-block:: text

    splice: net net3189: 5 statements put back on and under the held layers
    splice: net net4728: 15 statements put back on and under the held layers
    splice: 31 nets rewired, 15 nets added
    check splice: 60117 other nets byte-equal to the start
    check splice: PASS: only the ECO's nets changed, and none of them on the held layers
    metal readback: 0 rule violations besides 9 open ends of kept branches

Two nets that lost pins kept branches that hang from their M6 wiring, since
removing them would change a V6 via. Their nine wire ends stay open; the
router's checker counts them as dead ends, and the sign-off routing check
passed. The new wire is about 346 um on M2 to M5. The splice check failed, as
it must, on a copy with one neighbour's M3 wire lengthened by 36 nm.

Timing and proofs
-----------------

The result is accepted only with hold met at FF. Before and after:

============================ ============= =============
Figure (router's final)      Release 1.3   Release 1.4
============================ ============= =============
Setup at SS (ps)             +21.6         +21.6
Hold at FF (ps)              +5.3          +5.3
Worst setup on a new net     none          +78.6 (``net3189``)
Worst hold on a new net      none          +77.2 (``_021533_``)
============================ ============= =============

The resynthesized patched RTL (50,206 cells) proves equal to the patched RTL,
and the edited layout's netlist to the resynthesized netlist
(``EQUIVALENT (exit 0)``); release 1.3's unchanged netlist against it gives
``NOT-EQUIVALENT (exit 1)``. The edited netlist is checked against the
synthesized one because a laid-out netlist against the RTL gave no answer
after 453 s. ``signoff run signoff/lastovo_metal.toml --only
equiv,frozen,slack,routing`` passed all four, ``frozen`` with 13 items
(``base_layers``, ``clock_tree``, ``layers`` M6 to M9 and V6 to V8, no cell
added, removed, resized or moved, 46 nets rerouted).

Views
-----

``make metal-views`` built the views with the derates in the models' delay
arcs, as release 1.3's. The abstract equals release 1.0's below its header
once the database is read from a copy of the spliced DEF with the supply pins
listed last, as the flow's database holds them (``scripts/def_pin_order.py``);
read in the DEF's own order, the abstract listed ``VDD`` and ``VSS`` first.
Against release 1.3's models the arcs move by up to 9.2 ps (``clk``'s longest
latency), although the router's final timing of the two layouts is equal.
The cause, likely in the database read back from the DEF, was not found.

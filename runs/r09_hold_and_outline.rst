r09: fixed outline, hold repaired at its cause, clean-checkout sign-off
=======================================================================

The RTL is that of r08. This run closes what a block owner is asked before
hand-off: the outline joins the limits, the hold buffers are cut at their
cause, the clock gating is tested, and a whole ``make signoff`` from a fresh
clone with an empty build folder signs the result off.

The run was ``make signoff SIGNOFF_ARGS=--record`` at commit b98c76f, in a
fresh clone beside the lock with ``build`` linked to an empty folder. It
built the netlist, the layout and the views with 8 threads, ran the sign-off
command with 10 jobs and then the project's own checks, 29 minutes in all,
of which the sign-off command took 24 (its mutant check 1,466 s). The layout
and the timing models came out byte for byte equal to those of the working
build, so the committed views held.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 372 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1466 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lastovo: 29 passed; not applicable: frozen, antenna, levels, faults

Of the project's own checks, ``make check-final`` (floorplan, fixed outline,
pins, scan chains, 12,544 slice registers on their sites, SLVT 1.3% of 54,282
cells) and ``make scan-shift`` (8 of 8 chains, 1,777 to 1,778 flops) passed.
``make reset-x`` failed on its RTL run, which did not compile: it takes every
model in ``tb/models/``, where the gate watcher then stood, and the watcher
names the testbench that this check does not use ("lastovo_tb is not
declared"). Its netlist run passed. The watcher moved to ``tb/`` in the next
commit, and ``make reset-x`` then passed on the same layout (2 of 2). The
release run repeats every step from a clean checkout.

=============================== ====================== ======================
Figure                          r08                    r09
=============================== ====================== ======================
Setup at SS (func)              +72.9 ps               +90.8 ps
Hold at FF (func)               +7.1 ps                +3.0 ps
Setup at SS (shift)             +258.7 ps              +262.7 ps
Clock insertion, skew           312 ps, 46 ps          312 ps, 47 ps
Port skew, clock slew           16.1 ps, 31.0 ps       17.8 ps, 30.6 ps
Placed cells, cell area         55,913, 9,218 um2      54,282, 9,082 um2
Utilization after routing       53.4%                  53.2%
Wire length                     813,408 um             815,932 um
Router violations, DRC          0, 0                   0, 0
Power (estimate)                90.3 mW                90.2 mW
Static IR drop (estimate)       0.35%                  0.35%
Mutants caught                  29 of 30, 14 of 20     29 of 30, 16 of 20
=============================== ====================== ======================

Outline
-------

The locked limits now cap the die at 53,400 um2. The floorplan settings hold
the outline of the RTL freeze (``DIE_AREA`` and ``CORE_AREA``, a die of
326.70 x 163.35 um and a core of 322.38 x 159.03 um) instead of computing it
from each netlist, so a later netlist keeps the pins and macros where they
are. The floorplan script now reports the utilization that the netlist gives
in that outline (52.08%), and the floorplan check fails a die or core that
differs from the settings, or a utilization outside 51% to 53%. The macro and
pin scripts it writes for this netlist are the same, byte for byte, as before.

Hold buffers
------------

The routed design of r08 held 2,417 hold buffers (counted in this session's
rebuild of that flow), and 244 of them stood ahead of 217 macro inputs. The
clock report at the tree step shows why. Before hold repair no macro input
missed hold (worst 1.8 ps, seven under the 5 ps margin), yet the repair put
1,381 buffers in for 485 failing ends, most of them scan inputs. After global
routing it put 1,025 more in for 59. The router's hold repair by default also
pads ends that meet the margin narrowly, to keep slack in hand. With the 244
buffers taken out again, the worst of those macro inputs read 5.0 ps at FF on
the placement estimate, and 15.5 ps on the input named in r05. The corner
set, the parasitics, the macros' check derate and the tree were not the cause.
Each macro input's check is the same 55 ps at every corner, and the repair
read the same slack that the report did.

The repairs after the tree, after global routing and on the routed database
now act only on ends that miss the margin (the router's option, carried from
``tools/`` as ``PNR_HOLD_ARGS``). Detailed routing then left hold 3.1 ps short
at an input port (``in_data[38]``, whose capture flop sits on a late leaf),
so a new scripted stage, ``eco`` (``flow/eco.tcl``), extracts the routed
database at both corners and repairs the ends that miss the 5 ps margin. It
added 10 buffers and resized 13 cells, legalized them with the other cells
locked, took up the wires of their 46 nets and routed them again without a
violation, in under a minute.

=================================== ====================== ======================
Figure                              r08 flow               r09
=================================== ====================== ======================
Hold buffers                        2,417                  810
Hold buffers ahead of macro inputs  244                    4
Placed cells (macros left out)      55,913                 54,282
Cell area                           9,218 um2              9,082 um2
Power (estimate)                    90.3 mW                90.2 mW
Setup at SS (func)                  +72.9 ps               +90.8 ps
Hold at FF (func)                   +7.1 ps                +3.0 ps
=================================== ====================== ======================

Hold at FF is now met by 3.0 ps, at an input port of the stream data, where
the flow's own extraction read 5.3 ps. The r08 column gives the sign-off
figures of r08 and the buffer count of the same flow rebuilt in this session.

Clock gating and mutants
------------------------

The specification now states the gating rule in edges counted from the
ports, and the bench checks it against a watcher that counts the edges of
every clock-gate cell (Testbench, How it works). The watcher is a ``bind`` to
the cell, which keeps its name in the netlists. The sign-off command refuses a
bind in its bench as a reach inside the design ("fail bench/inside: 1 places
where the bench reaches inside the design"), so the bench runner adds the
watcher and the sign-off command's runs print ``clock gate rule not checked:
this build has no gate watcher``. The check failed on six copies of the RTL
with a gating fault put in, and passes at 16 and 8 lanes and on the
synthesized netlist. It was not run on the final netlist.

The mutant check caught 29 of 30 over all modules and 16 of 20 in control
logic. Its five survivors (10, 92, 96, 99 and 107) are the ones that the r08
record explains. The two
gating mutants (a clock gate held open, a bit of the tail count held at 1) are
caught by the bench runner's check but not by the sign-off command's runs,
which leave the watcher out. For the other three (``upcoming_ord`` and
``stale`` loaded in every cycle, the prefetch hazard held at 0) no sequence at
the ports changes an output; the design review gives the argument for each.
Proofs of these three on the scheduler alone did not finish in 25 minutes.

Smaller items
-------------

* The ``[[retimed]]`` entry for ``u_regport.core_settle`` is gone. Without it
  the RTL check pairs that register by name and passes. The entry dated from
  the first configuration, and no run record shows the check failing without
  it. The 24 compare points that rest on random cycles are all in
  ``u_mon.group_delta``.
* CI installs the system packages that are missing (make, g++, Verilator,
  Python, pip) with apt-get and checks the team tools through make. The
  install step was run with a PATH that lacked Verilator and a stand-in
  apt-get; a real install on a machine without Verilator was not run.
* The specification's clock tree section gives the insertion delay and spread
  of both clocks, registers and macros, at FF and SS, from this layout.
* ``make views`` builds the hand-off views, and the sign-off run holds the
  committed abstract and timing models equal to the ones it built.

What failed or went unchecked
-----------------------------

* The gating rule is not checked in the sign-off command's runs, and the two
  gating mutants survive its mutant check.
* Hold at FF has 3.0 ps to spare.
* ``make reset-x`` failed in this run (see above), and passed after the fix on
  the same layout.
* Power, IR drop and the timing of macro paths rest on typical-only macro
  views.

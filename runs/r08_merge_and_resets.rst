r08: new merge rule and synchronous resets, whole sign-off run
==============================================================

Two faults found in a second reading of the plan changed the RTL after the
freeze of r06 and r07 (design review rows R12 and R13):

* The merge kept ``min2`` when the edge holding ``min`` returned, so a row's
  second minimum never rose and decoding stalled from a noise standard
  deviation of about 0.38. The spare summary bit is now ``sec``, and the pair
  restarts whenever the edge that ``idx`` names returns.
* Both resets were asserted asynchronously, and the handshake outputs fell at
  any phase, inside the partner's setup window. Each reset is now sampled by
  two flip-flops for assertion and release alike, and the handshakes are
  masked by registers one cycle before the logic resets.

The merge bit adds 384 flip-flops (six bits in each of the 64 merge units).
From the new scan-swapped netlist the floorplan script sizes the die at
326.70 x 163.35 um, 0.7% larger than before. The flow ran from synthesis to
GDS in 8 minutes (``make all``, 8 threads), and the whole sign-off run
(``signoff run signoff/lastovo.toml -j 10 --record``) took 38 minutes.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 481 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lastovo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ====================== ======================
Figure                       r07                    r08
============================ ====================== ======================
Setup at SS (func)           +77.7 ps               +72.9 ps
Hold at FF (func)            +8.6 ps                +7.1 ps
Setup at SS (shift)          +318.0 ps              +258.7 ps
Clock insertion, skew        304 ps, 56 ps          312 ps, 46 ps
Port skew, clock slew        20.0 ps, 32.7 ps       16.1 ps, 31.0 ps
Synthesized cells            47,325                 48,913
Placed cells, cell area      53,897, 8,957 um2      55,913, 9,218 um2
Die                          325.62 x 162.81 um     326.70 x 163.35 um
Utilization after routing    53.3%                  53.4%
Wire length                  785,509 um             813,408 um
Router violations, DRC       0, 0                   0, 0
Power (estimate)             83.4 mW                90.3 mW
Static IR drop (estimate)    0.39%                  0.35%
Mutants caught               27 of 30, 15 of 20     29 of 30, 14 of 20
============================ ====================== ======================

The worst setup path runs from the iteration count into the ``DEC_CYCLES``
adder in the register file, at +72.9 ps. The worst hold path at FF is a scan
shift path inside a merge unit's delay line, at +7.1 ps. Power rose because
the workload case now runs at a noise of 0.40, where a codeword takes 2 to 5
iterations instead of 1 or 2, so the decoder is busy for a larger share of
the run.

The project's own checks pass on this layout: ``make scan-shift`` (8 of 8
chains, 1,777 to 1,778 flops), ``make reset-x`` (2 of 2), and
``make check-final`` (floorplan, pins and scan, 12,544 slice registers on their
sites, SLVT 1.0% of 55,913 cells).

Seven mutants survived, within the bars, the control bar exactly at 70%. Two
are new with this change, and the testbench's ``core_reset`` run got directed
checks for them after this run. Survivor 90 holds ``u_rst_sync.mask_hold`` at
0, which only matters when ``rst_n`` is low across exactly one rising edge; a
one-edge pulse while a beat is taken now shows it ("in_ready is 1 at rising
edge B + 2 (A + 3) of a core reset"). Survivor 110 leaves the loader's held beat
(``pending``) out of the core reset. A held beat 0 of a column is written while
the lanes' clock is still gated after the reset, so it shows only when the
reset lands while the block fills a codeword cut short by ``in_last``; a sweep
of resets over those cycles now shows it (the next codeword's first payload
beat differs). Both checks were seen to fail on copies of the RTL with these
faults put in by hand and pass on the real RTL. In the CI run of commit
c0a287b (``make ci`` on a clean clone, 22 minutes) the mutant check then caught
29 of 30 and 16 of 20, and neither of the two survived. Survivor 96 holds a bit of the clock gates' tail count at 1, which
keeps the gates open longer and changes power only. The other four are the
known ones of r06: a clock gate held open, the prefetch hazard that the
generated schedule never reaches, and two registers whose faults change
nothing at the ports (``upcoming_ord``, ``stale``). Survivor 19 of r06 (a
propagate bit of lane 7's prefix adder held at 1) is now caught, by run
``midwrite`` on the regenerated cases, whose messages are no longer held low
by the old merge rule.

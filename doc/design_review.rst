Design review
=============

The architecture was reviewed before design work by engineers who had no part
in it and worked from the requirements and the plan alone. Each row gives the
failing case that was shown, its severity, the fix that the specification
carries, and the test or run that covers it. The last column states the
result where a run has been made, and says "not yet run" otherwise. Rows R12
and R13 were found in a second reading of the plan and the requirements, made
after the RTL was written, rows R14 to R17 in a reading of the plan for
the 1,200 MHz grade, rows R18 and R19 in a reading of the grade's
sign-off runs, rows R20 to R23 in a reading of the plan for the spare
cells of release 1.3 and the metal-only ECO of release 1.4, and rows R24 and
R25 in a reading of the plan for the compact derivative, release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - Column A with shift parities (0,0,0,1) followed by column B with
       (0,0,0,0). For every first residue of B and every gap of 0 to 6 cycles,
       some group reads and writes one single-port summary macro in the same
       cycle. A single bubble only moves the collision to another group.
     - high
     - A mixed boundary costs a gap of ``W = 7`` cycles. The gap rule is given
       per group in the specification (Architecture, Gap rule) and used alike by
       the schedule search, the scheduler's stall logic and the design's
       assertions. Shift parities stay generic, because equal parities in every
       column would split the graph into two codes of 8,192 bits.
     - ``summary_ram`` assertion (no read and write in one cycle) and the
       datapath assertion (no word read again within 7 cycles) in every
       testbench run; the run ``test=mixed_pair`` checks that one iteration
       takes exactly the cycles that the rule predicts; the model's test of the
       rule on this pair. Passed: no assertion fired in the 12 runs, and one
       iteration took 1,085 cycles, as predicted.
   * - R2
     - The lane stage as first planned (index compare, min and min2 selection,
       offset and floor, sign, five-operand sum, carry-propagate add,
       saturation) is about 1,370 ps at SS with LVT cells, and 1,160 ps with
       SLVT lanes, which would break the 32% SLVT limit.
     - high
     - Index match, offset and floor are done once per row in the merge unit
       before the read rotator, which carries the selected magnitude and the
       sign product. Saturation moves to the next stage.
     - placed timing at SS, with the lane stage's worst path in the run
       record. Run r03: met by +0.2 ps after placement, with the five-operand
       sum the worst stage. Its arithmetic was then shortened (carry-save
       tree and prefix adder), and in run r06 the routed design meets setup
       by +111.2 ps, with the lanes no longer among the worst paths.
   * - R3
     - A register write to the LLR table or the offset during iteration 3
       changes only later columns, at a point that moves with the synchronizer,
       so payload and iteration count vary from run to run. Lowering the
       maximum iteration count below the current count disabled an equality
       stop.
     - medium
     - The LLR table, offset, maximum iteration count and give-up window are
       copied when a codeword's first beat is accepted. The stop rule compares
       with "reaches or passes".
     - run ``test=midwrite`` (writes mid-load and mid-decode) and
       ``test=limits``. Both pass.
   * - R4
     - ``rst_n`` falls 0.3 ns after an edge while ``in_valid`` and ``in_ready``
       are high. With ``in_ready`` from a flip-flop with a synchronous reset, the
       sender counts a beat that the loader drops. The same holds for
       ``out_valid``. After a core reset mid-load, the rest of the codeword was
       framed as a new one.
     - medium
     - ``in_ready`` and ``out_valid`` are masked by the core reset
       synchronizer before the logic resets, by registers since the fix of row
       R13. After a core reset the next beat accepted is beat 0. ``in_last``
       lets the loader detect a codeword that was cut short, and the status
       reports it.
     - runs ``test=core_reset`` (mid-load, mid-decode, mid-unload),
       ``test=first_cycle`` and ``test=frame``. All pass.
   * - R5
     - The core side raises the register acknowledge and ``rst_n`` clears it one
       edge later, so a 1 ns pulse reaches a synchronizer that samples every
       4 ns. The read either returns a cleared word or is performed twice.
     - medium
     - The interface description gives the outcome of an access that meets a
       reset of either domain in each handshake phase. The front end starts no
       access while the core is in reset, and every access is acknowledged
       exactly once.
     - runs ``test=port_reset`` (each reset in each phase) and
       ``test=first_cycle``. Both pass.
   * - R6
     - The clock gate is closed while reset is asserted, so lanes, rotators and
       merges keep their power-up state. Up to 7 cycles of merges that do not
       exist then write summaries and toggle the unsatisfied count when the
       first load opens the gate.
     - medium
     - The gate enable is forced on during reset and for 16 cycles after a
       stop. The monitor counts only toggles that the scheduler's ungated
       valid bit qualifies.
     - gate-level simulation from random and all-ones starts (sign-off
       gatesim) and the four-state simulation showing no control output
       unknown after reset. Run r06: gatesim passed 24 of 24 runs on the
       synthesized and the routed netlist, and ``make reset-x`` found no
       unknown control output.
   * - R7
     - ``reg_rdata`` launched by ``clk`` and budgeted on ``reg_clk``: a launch at
       3.0 ns against a capture at 4.0 ns leaves 1.0 - 1.8 - 0.12 = -0.92 ns.
     - medium
     - Read data is loaded into a ``reg_clk`` register on the synchronized
       completion, and ``reg_ack`` rises one cycle later.
     - sign-off timing of the ``reg_rdata`` outputs in mode ``func``. Run
       r06: slack passed 42 of 42 items, port budgets included.
   * - R8
     - Hold at the macro inputs at FF: 2,644 input pins each need 55 ps
       (derated) plus 8 ps of uncertainty against a 33 ps launch, so each is 25
       to 30 ps short. One or two hold buffers a pin would add 2,600 to 5,300
       cells in the pin fields.
     - medium
     - The macros' clock pins are tapped above the register leaves, and the
       read and write stages give up some setup slack for it. One level left
       343 macro inputs under the hold margin, so each macro has its own clock
       buffer two levels above the leaves.
     - hold at FF after the clock tree, with the count of hold buffers at macro
       pins in the run record. Run r05: hold met at FF (+7.4 ps in sign-off
       timing); 324 hold buffers sit ahead of 256 of the 2,644 macro inputs.
   * - R9
     - The outline was sized from cells before scan. About 13,000 registers
       become scan flip-flops, and tree, hold and repair buffers follow, so a
       313 x 157 um core would sit at 55 to 56% utilization.
     - medium
     - The core is estimated at about 325 x 163 um, and the outline is fixed at
       RTL freeze from the scan-swapped netlist.
     - the floorplan check script on the final placement. At placement (run
       r03) the outline from the scan-swapped netlist is 324.54 x 162.27 um
       at 52.07%, and the check passes. At RTL freeze (run r06) it is
       325.62 x 162.81 um at 52.00%, and 53.3% after routing. After the
       changes of rows R12 and R13 (run r08) it is 326.70 x 163.35 um at
       52.08%, and 53.4% after routing.
   * - R10
     - At 8 lanes the summary address "block row * 4 + residue / 2" maps block
       row 0, residue 8 and block row 1, residue 0 to the same word.
     - medium
     - The address is ``row * (64 / LANES) + q / 2``.
     - a testbench build and run at ``LANES = 8``. All 12 runs pass, and an
       iteration takes 2,109 cycles.
   * - R11
     - Found with the reference model after the review. The merge kept
       ``min2`` when it replaced the edge's own entry, and no other case could
       raise it, so a row's ``min2`` never rose during a decode. Once two weak
       messages had met in a row, that row sent weak messages until the end.
     - high
     - The merge rule of row R12, which restarts the pair when the named edge
       returns.
     - ``make frame-errors`` (64 codewords per noise level). With the old rule
       8 of 64 codewords failed at a noise standard deviation of 0.38 and all
       at 0.42. With the rule of R12, none fail up to 0.42. Closed.
   * - R12
     - Found in a second reading of the plan. A row holds ``min = 2`` from edge
       A and ``min2 = 3`` from edge B, with ``idx = A``. A returns with 7, so the
       sorted pair is (3, 7) with B as the new holder of the minimum, but B's
       ordinal was never stored. Marking the holder unknown lets no edge replace
       the 3 when B rises, and leaving the pair unsorted sends 7 to every other
       edge.
     - high
     - The spare bit of each summary slot becomes ``sec``: ``idx`` then names the
       holder of ``min2`` and the holder of ``min`` is unknown. The pair restarts
       whenever the named edge returns, so no entry of unknown holder outlives
       one visit of the named edge, and ties take the first rule (Architecture,
       Column update). The pair stays sorted, and the edge's own entry is still
       replaced when it holds the minimum, as the requirements fix. The model,
       the bench's decoder and the merge unit follow the rule.
     - directed merge cases and the decode at 0.39 in ``tests/test_model.py``
       (pass, and the decode test fails on the old rule), and every bench run
       on the regenerated cases. ``make frame-errors`` against offset min-sum
       with every edge's message kept: no frame error in 64 codewords up to a
       noise of 0.42 for both, 3 of 64 at 0.44 against none, and 59 of 64 at
       0.46 against 8. The remaining gap of about 0.02 in noise is the cost of
       a 16-bit summary. Open as a known limit.
   * - R13
     - Found in a second reading of the plan. ``rst_n`` falls 300 ps before a
       ``clk`` edge while ``in_valid`` and ``in_ready`` are high. The
       asynchronously asserted synchronizer output forced ``in_ready`` low
       inside the buffer manager's 450 ps setup window, so the manager could
       count a beat that the decoder, reset on that edge, lost, or its control
       registers could go metastable. ``out_valid``, ``reg_ack`` and the
       clock-gate enable had the same fault. Timing analysis does not time the
       arrival of ``rst_n``, and zero-delay simulation passed.
     - high
     - Both resets are synchronized for assertion as well as release. The
       synchronizer's second stage and a hold register mask the handshakes, and
       a third register resets the logic one cycle later, so every handshake
       output and the gate enable come from registers (Architecture, Clocks
       and resets).
     - bench checks that every output changes only at a rising edge of its own
       clock, with each reset asserted at many phases, also 300 ps before an
       edge that takes a beat (runs ``test=core_reset``, ``test=port_reset``,
       ``test=first_cycle``). On the earlier RTL they fail ("in_ready changed
       0.700 ns after the last rising clk edge, rst_n 0"); on the fixed RTL
       all 12 runs pass.
   * - R14
     - Port budgets at 833 ps (the 1,200 MHz grade). From release 1.0's
       margins, ``in_ready`` and ``out_valid`` take 374.4 ps against 353 ps,
       ``stat_*`` 328.3 ps against 303 ps, and ``in_valid`` and ``out_ready``
       352.8 ps against 353 ps.
     - high
     - All three port groups count as failing at the start. Release 1.0's
       routed database is timed at 833 ps with the grade's constraints, and
       the worst paths of each group are split into cell and net delay. The
       status and output stream registers are placed at their pins, and the
       port cones take SLVT cells and sizing. No port gets an exception
       (Architecture, The 1,200 MHz grade).
     - run r15 (the split on release 1.0's database: handshake inputs -48.5 ps,
       handshake outputs -24.4 ps, status -26.2 ps), and the grade's sign-off
       slack and port checks in run r17 (pass).
   * - R15
     - The reset mask crosses the block. ``in_ready`` and ``out_valid`` are
       gated by the mask of ``u_rst_sync``, which release 1.0 placed about
       300 um from the stream pins.
     - high
     - ``u_rst_sync`` is placed in the stream corner between the two
       handshake pins. Its ``rst_n`` input stays bounded by one ``clk``
       period (833 ps) from the west pin, and the core's reset tree is timed
       from there.
     - the path from ``u_rst_sync`` to ``out_valid`` in run r15 (-24.4 ps on
       release 1.0's database) and in the grade's sign-off slack (run r17,
       pass); ``scripts/check_syncs.py`` holds the four registers in the
       corner (pass in run r17, and it fails on release 1.0's layout). The
       bench's access in the first cycle after each reset
       (``test=first_cycle``) passes on the grade's netlists, and so does
       ``test=core_reset`` since the bench runs at any ``clk`` period (runs
       r21 and r22).
   * - R16
     - Wire can't shorten the worst core paths at 833 ps (``total_c4`` needs
       75.9 ps, ``group_delta`` 74.7 ps and ``cycle_total`` 62.7 ps more).
     - medium
     - The gain is budgeted from SLVT cells and sizing. The SLVT cells of one
       lane's ``total_c4`` cone times 16, with the monitor and register file
       added, are held against the 32% cap.
     - the cell and net split and the SLVT estimate on release 1.0's
       database (run r15), and the slack at these ends and the SLVT share of
       the grade's layout (run r17).
   * - R17
     - Synchronizer MTBF at 833 ps. The first stage has about 167 ps less to
       resolve and samples 1.2 times as often.
     - medium
     - The specification gives each synchronizer's MTBF at 1,000 and 833 ps
       for a controller's four blocks, from a circuit simulation of the
       flip-flops, and the two stages of every synchronizer are placed side
       by side with no buffer between them.
     - run r16 (tau 12.0 to 12.3 ps; the lowest MTBF, the request
       synchronizer at 833 ps, is 1.4e11 years for four blocks, so no third
       stage is needed), and ``scripts/check_syncs.py`` on the grade's
       layout (pass in run r17, and it fails on release 1.0's layout).
   * - R18
     - The testbench treated the two asynchronous clocks as phase-locked. At
       ``clk`` 1.0 ns and ``reg_clk`` 4.0 ns every ``reg_clk`` edge met a
       ``clk`` edge at one phase, and the runs ``test=registers``,
       ``test=core_reset`` and ``test=port_reset`` failed at every other
       ``clk`` period tried: a precondition that 4.0 ns is a whole number of
       ``clk`` periods, a reset edge count that held only at 1.0 ns, and a
       negative delay. The register-port crossing, the core reset sequence
       and the port-reset sweep had been simulated at one phase only.
     - high
     - The bench derives every delay from the periods that it is given,
       runs ``reg_clk`` 0.2% to 0.8% off 4.0 ns from a start phase picked
       from the seed, so its edges walk through every phase of ``clk``, and
       checks the access latencies against the ranges of the interface
       description (Register port, Access latency). The RTL is unchanged.
     - all twelve runs at several ``clk`` periods (run r21): release 1.0 at
       1.0 and 0.833 ns and release 1.1 at 1.0, 0.9, 0.833 and 0.75 ns pass
       in Verilator, and at 1.0 and 0.833 ns in the four-state simulator.
       The runs that cross took their requests at 45 to 225 distinct phases
       of ``clk``, and every steady access saw ``reg_ack`` at the 6th edge.
       The range checks fail on a copy with a third synchronizer stage.
       Coverage and mutants at 1.0 ns are unchanged. The walking phase found
       no fault in the RTL. The grade's whole sign-off run passes the bench,
       coverage, mutant and gate-level checks at 833 ps (runs r22 and r23).
   * - R19
     - The grade placed the register port's logic near the middle of the
       south edge, over 150 um from its west pins, and its models' clock to
       output grew by up to 218 ps at SS. It is inside the 2,080 ps budget,
       but adds a chip-level margin cost that the floorplan did not choose.
     - low
     - Keep the register port's ``reg_clk`` registers near their pins with a
       placement region, if setup and hold at 833 ps and the other port
       groups hold.
     - the grade's placement and its port margins by group (run r22): a
       20 um region holds the 88 registers at a median 22.8 um from their
       pins, sign-off slack is +39.1 ps setup and +4.0 ps hold, every port
       group keeps at least its margin of before, and the models' register
       port clock to output falls 226 ps below release 1.1's at SS. Adopted.
       At another placement seed the layout misses setup by 3.8 ps where the
       one without the region passes, which row R22 follows up.
   * - R20
     - The frozen upper layers can't survive release 1.1's ECO stage. It
       removes the wires of every touched net and routes the database again,
       and the router then moves neighbouring wires and clock trunks
       whatever their wire type, so a moved neighbour on M6 or M7 or a new
       V6 fails ``frozen`` on ``layers``, and a moved clock wire shifts skew
       where hold is met by 4 ps.
     - high
     - Route only the ECO's nets in a separate session from release 1.3's
       DEF, with every other net held as special wiring and the ECO's nets
       kept to M2 to M5, and splice their wiring into the patched DEF. Time
       hold at FF before the splice is accepted.
     - release 1.4's ECO stage (run r27): 15 spare cells, 46 nets routed
       with 60,106 held as special wiring, 346 um of new wire on M2 to M5,
       every other net byte-equal in the spliced DEF, hold at FF +5.3 ps as
       before. The partial sign-off run passes ``frozen`` with
       ``base_layers``, ``clock_tree`` and ``layers`` M6 to M9 and V6 to V8.
       The router's top layer stays M7, with the ECO's nets held to M5 by
       their routing range, and nine wire ends of kept branches stay open
       (run r27). The whole sign-off run with the release bars passes
       ``frozen`` with no change on those layers (run r31).
   * - R21
     - A read of the counters followed by a clear is not atomic. Four reads
       and a write take at least 40 ``reg_clk`` cycles, 160 ``clk`` cycles
       at 1.0 GHz and 192 at 1.2 GHz, so about one sample in 34 (29 at
       1.2 GHz) loses a decode that stops between the read of
       ``CODEWORDS`` and the clear. A
       register-port reset during the clear's handshake can make the core
       side perform it again later, with the same effect.
     - medium
     - The interface description (Clearing the counters) states the loss,
       keeps interval statistics as differences of the wrapping counters,
       and gives the clear as the start of a count. The clear wins over a
       decode that stops at its edge, since the other outcome needs a gate
       on each of the 128 adder inputs.
     - release 1.4's bench: clears while idle, during load, decode and
       unload, one edge before, at and after a stop (5 of 7 probe clears
       at the stop's edge), in every phase of a register-port reset, with
       ``reg_req`` held through one while a decode stops between the two
       clears (that decode is lost), across core resets, and as the first
       access after each reset. All twelve runs pass at 833 ps and 1.0 ns.
       Sign-off coverage is 630 of 630 lines and 270 of 270 branches,
       mutants 29 of 30 and 16 of 20, and ``scripts/line_mutants.py``
       catches all 13 mutants of the patch's own lines; ``registers`` catches
       13 of them, ``port_reset`` and ``first_cycle`` 11 each and
       ``core_reset`` 4 (run r32). Sign-off's 24 gate-level runs pass on
       the resynthesized and the edited netlist (run r31).
   * - R22
     - The three-seed bar of release 1.3 is failed by the layout it starts
       from. Run r22 gives setup and hold at seeds 1, 2 and 3 of +28.4/+5.2,
       +35.8/+5.3 and -3.8/-1.2 ps, and release 1.3 changes nothing on the
       failing path from ``out_ready`` into ``u_unload``, while its clusters
       add cells in that corner.
     - medium
     - Seeds 1, 2 and 3, judged at the router's final report. Find and fix
       the cause of the seed-3 miss before the base is laid out; a seed that
       still misses leads to a layout change at its cause, and after three
       well-founded attempts the miss is listed with its figures.
     - run r25: the router's sessions counted the SRAM clock pins among the
       registers, because the kit's SRAM views lack ``is_macro_cell``, and at
       seed 3 chose an SRAM clock pin three buffer levels early as the port
       budgets' reference. Marked run-time views give +32.8/+5.4 ps at seed 3
       and leave seed 1's DEF byte-equal. Release 1.3 reads them and meets
       setup and hold at seeds 1, 2 and 3 (+21.6/+5.3, +34.5/+2.3 and
       +3.8/+5.3 ps, run r26).
   * - R23
     - The spare cluster named cells that the kit lacks or the flow bars:
       ASAP7 has no MUX2, its hold buffers and smallest logic drives are
       ``xp`` cells, which the flow's ``DONT_USE_CELLS`` bars, and a
       ``dont_touch`` spare flip-flop stops the tree builder.
     - low
     - An AO22 as the multiplexer, a BUFx2 as the hold spare, x1 drives (x2
       for AND2 and OR2, whose x1 is an ``xp`` cell), ``dont_touch`` on the
       spare gates, and the flip-flops left free until the tree is built.
     - release 1.3's spare report by cell type and cluster (run r26): 32
       clusters of 18 cells, 576 cells, every register of the units that
       take ECOs within 15.6 um of a cluster. The spare flip-flops are set
       ``dont_touch`` after the tree, since repair swapped them to RVT, and
       ``make spares-check-final`` finds all 576 spares held in the final
       database.
   * - R24
     - The summary macros' pins can't escape a single north row. The macros
       obstruct M1 to M4, not M1 to M3, and each has 521 signal pins on one
       vertical edge on M4 at every track. Eight macros take 266 um of a
       288 um core, so each of four channels is about 5.5 um wide and receives
       1,042 pin wires, 512 of them in one 12.2 um read-data window. After the
       287 usable M6 tracks over the two macros, 225 wires remain for 263
       usable vertical tracks (86%), before clock, address and power, and the
       write window's wires have to pass the read window.
     - high
     - Release 1.0's two-row arrangement is kept and compressed, with pin
       channels of about 25 to 46 um, and the die target is set 15% below
       release 1.0's, so that the slice band keeps about 50 um. Any other
       arrangement shows its pin-escape count in the specification.
     - The specification's pin-escape count (section The compact derivative,
       ``make compact-budget``) leaves at least 2,084 usable vertical tracks
       in the middle channel and 1,219 in the outer ones, and reproduces this
       row's figures within one track for the single row. The one floorplan
       tried ended global route with one overflowing track and 5.6% of the die
       over capacity, and routed with no violation at seeds 1, 2 and 3 (run
       r39, congestion map ``doc/congestion_2_0.png``). The sign-off routing
       check passed (run r41).
   * - R25
     - The derivative's die target stood only in its own configuration, which
       the project writes, and 42,700 um2 is 19.99% below 53,366 um2, not 20%.
       The included limits hold only ``die_area_um2`` at most 53,400, which a
       smaller die meets, so they do not hold release 1.0's outline either.
     - medium
     - A locked limits file of the derivative's own,
       ``signoff/lastovo_compact.limits.toml``, with release 1.0's limits and
       ``die_area_um2`` at most 45,360 (0.85 x 53,366.4 = 45,361.4, rounded
       down).
     - The sign-off configuration ``lastovo_compact`` includes the locked
       limits, and its goal check found the die at 45,234 um2 (run r41).

Mutants that no port sequence shows
-----------------------------------

The sign-off mutant check leaves five mutants that no sequence at the ports
can tell from the design, whatever the register settings, codewords, stalls
and resets. The two in the clock gating change only the gated clocks, and the
clock gate check of the bench runner catches them (Testbench, How it works).
The other three change no output at all. Each row gives the mutant as the
check names it and the reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sequence shows it
   * - ``u_dp.g_group[0].u_cg.enable`` stuck at 1 at pin ``ENA`` of the
       clock gate cell
     - The gate of group 0 stays open while the block is idle. The gated
       registers then load in every idle cycle, but only from stages whose
       valid bits have cleared during the 16 cycles after the stop, and no
       summary write, toggle count or write-back takes them. The outputs stay
       the same, and only the gated clock differs. The bench runner's clock
       gate check fails on it at edge B + 3 of the power-on reset.
   * - ``u_sched.gate_tail[3]`` stuck at 1
     - ``gate_tail`` never reaches 0 or 1, so the enable of every gate stays
       on from the end of the power-on reset. As above, only the gated clocks
       differ, and the clock gate check fails at edge B + 4.
   * - ``upcoming_valid & ~upcoming_code_valid`` stuck at 1 as the load
       condition of ``u_sched.upcoming_ord``
     - ``upcoming_ord`` matters only in a cycle that launches a column. A
       launch needs ``upcoming_code_valid``, which rises one cycle after
       ``upcoming_valid`` and clears with it, and ``upcoming_column`` changes
       only at a lookup, which needs ``upcoming_valid`` low. At every launch
       the register therefore holds ``CODE_ORD[upcoming_column]``, whether it
       loads once or in every cycle. In other cycles the mutant changes only
       ``iss_ord`` and ``iss_fresh`` of an issue slot with ``iss_valid`` low,
       whose merge result no summary write takes (``valid_c[7]``), whose
       toggles the monitor does not count (``toggle_valid``) and whose lane
       results no write-back buffer takes (``valid_c5``).
   * - ``judge`` stuck at 1 as the load condition of ``u_sched.stale``
     - ``stale`` is read only in ``stale_step``, which is registered into
       ``verdict_stale`` in the prejudge cycle, and the judgement follows at
       the next edge. A ``stale`` that takes ``verdict_stale`` in every cycle
       therefore holds what the design's ``stale`` holds, except from a core
       reset or the start of a codeword to its first judgement, where the
       design holds 0 and the mutant the last verdict. That first judgement
       is the one after load (iteration 0), whose stale step is 0 whatever
       ``stale`` holds.
   * - ``u_sched.prefetch_hazard`` stuck at 0
     - The hazard holds back the prefetch of the upcoming column while that
       column waits in a write-back buffer, which holds only the running
       column and the one before it. In decode the upcoming column is the
       next entry of ``SCHED_COL``, or its first entry after load column 127
       or after the last column of an iteration. ``SCHED_COL`` names each
       column once, its first entry (14) is neither 126 nor 127, and its last
       two entries (74 and 78) differ from it, so the upcoming column is never
       one that waits, and the hazard never holds while a prefetch is asked.
       Register settings, stalls and resets change when columns run but not
       their order. The hazard logic stays for a schedule that brings a
       column back within two positions.

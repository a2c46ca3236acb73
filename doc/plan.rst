Lastovo-LDPC decoder specification
==================================

Lastovo-LDPC is a column-layered offset min-sum decoder for one fixed
quasi-cyclic LDPC code of 16,384 bits at rate 7/8. It takes soft reads of
codewords that failed hard decoding, decodes them one at a time, and returns
the 1,792-byte payload with a status. The block is hardened flat as
``lastovo`` on ASAP7 at 1.0 GHz. This document is the specification that the
RTL, the reference model and the testbench are written from. The ports and
registers are specified in the interface description (doc/interface.rst).

Code
----

The code has 128 block columns of 128 bits (16,384 variables) and 16 block
rows of 128 checks (2,048 checks). Block rows form four row groups: group
``g`` holds block rows ``4g`` to ``4g+3``. Every block column has exactly one
circulant in each group, so the column weight is 4 and the row weight is 32.

For block column ``b`` and group ``g`` the base matrix gives:

* ``row[b][g]``, the block row inside the group (0 to 3, block row ``4g + row``),
* ``shift[b][g]``, the circulant shift (0 to 127),
* ``ordinal[b][g]``, the rank of ``b`` among the 32 block columns of that block
  row, counted in increasing ``b`` (0 to 31).

Variable ``j`` (0 to 127) of block column ``b`` meets, in group ``g``, check
``c = (j + shift[b][g]) mod 128`` of block row ``4g + row[b][g]``.

The base matrix is generated with a fixed seed by ``scripts/gen_code.py``. The
construction keeps exactly 32 circulants in each block row, leaves no 4-cycle
(for two block columns that share block rows in groups ``g`` and ``h``, the
shift differences differ), and requires that the parity block columns 112 to
127 have the rank of H. Because the rows of each group add up to the all-ones
vector, H has rank 2,045 at most. Block columns 0 to 111 carry the payload
(14,336 bits). The encoder solves for the parity bits, and parity bits that
the rank leaves free are set to 0. The script writes ``rtl/lastovo_code_pkg.sv``
and ``model/lastovo_code.py``.

Numbers and messages
--------------------

===================== ========================== ===============================
Quantity              Format                     Range
===================== ========================== ===============================
read-level code       3 bits, unsigned           0 to 7
channel LLR           4 bits, two's complement   -8 to 7, from the LLR table
check message ``R``   sign and 4-bit magnitude   -15 to 15
total ``T``           8 bits, then 7 bits        -64 to 63 after saturation
variable message      sign and 4-bit magnitude   magnitude saturated at 15
hard decision         1 bit                      1 when ``T`` is negative
===================== ========================== ===============================

A positive LLR favours bit value 0. The hard decision is the bit value.

Row summary
~~~~~~~~~~~

Each check keeps a 16-bit summary:

===== ======== ===============================================================================
Bits  Field    Meaning
===== ======== ===============================================================================
3:0   ``min``  smallest variable-message magnitude of the row
7:4   ``min2`` second smallest
12:8  ``idx``  ordinal of the block column that holds ``min``, or ``min2`` when ``sec`` is 1
13    ``sgn``  XOR of the signs of the row's 32 variable messages
14    ``par``  XOR of the hard decisions of the row's 32 variables
15    ``sec``  ``idx`` names the holder of ``min2``, and the holder of ``min`` is unknown
===== ======== ===============================================================================

Each variable also keeps four edge signs (the sign of its last message to
each group) and its hard decision.

Column update
~~~~~~~~~~~~~

A block column is processed variable by variable. For variable ``j`` with LLR
``λ`` and each group ``g`` with summary ``E`` of its check and own ordinal
``o``:

#. Check message: ``m = (E.idx == o and E.sec == 0) ? E.min2 : E.min``,
   magnitude ``max(0, m - offset)``, negative when ``E.sgn XOR edge_sign[g]``
   is 1.
#. Total: ``T = λ + R0 + R1 + R2 + R3`` in 8 bits, then saturated to
   -64 to 63. The new hard decision is ``T < 0``.
#. Variable message to group ``g``: ``Q = T - R_g``, sign ``Q < 0``,
   magnitude ``min(|Q|, 15)``.
#. Merge, with ``x`` the new magnitude, in this order of precedence:

   * ``E.idx == o`` and ``E.sec == 0`` (the edge holds ``min``): if
     ``x <= E.min2``, the pair restarts as ``(x, 15)``, ``idx' = o``,
     ``sec' = 0``; otherwise it becomes ``(E.min2, x)``, ``idx' = o``,
     ``sec' = 1``;
   * ``E.idx == o`` and ``E.sec == 1`` (the edge holds ``min2``): the pair
     restarts as ``(x, 15)``, ``idx' = o``, ``sec' = 0``;
   * ``x < E.min``: the pair becomes ``(x, E.min)``, ``idx' = o``, ``sec' = 0``;
   * ``x < E.min2``: ``min2' = x``, and ``idx' = o`` when ``E.sec == 1``;
   * otherwise the pair is unchanged.

   ``sgn' = E.sgn XOR old_edge_sign XOR new_sign`` and
   ``par' = E.par XOR old_hd XOR new_hd``.

#. The new edge signs and hard decision replace the old ones.

A row's pair keeps the ordinal of one entry only, so an entry whose holder is
unknown can go stale: its holder returns with a larger message unseen. The
rule therefore restarts the pair whenever the named edge returns. Every other
edge of the row returns once between two visits of the named edge, so when it
reads ``min2`` again, ``min2`` holds the smallest message of all the others.
The other edges read ``min``, which the dropped ``min2`` was not below. When
the holder of ``min`` returns with a message above ``min2``, the new minimum's
holder is unknown, so ``sec`` marks that ``idx`` now follows the holder of
``min2``, and the pair restarts when that edge returns. Keeping an entry of
unknown holder from one visit of the named edge to the next, as a plain sorted
pair does, leaves ``min`` and ``min2`` unable to rise and stalls decoding.
Ties take the first matching rule. The frame error rate of this rule against
offset min-sum with every edge's message kept is given in the design review
(row R12).

Within a block column each check of a group is met exactly once, so the order
of variables inside a column does not change the result. Across columns the
decoder behaves exactly as if the columns were processed one after the other
in schedule order.

Initialization
~~~~~~~~~~~~~~

During load, every block column is processed once in order 0 to 127 in
initialization mode: the check messages are forced to 0 (so ``T = λ``), the old
edge signs and old hard decision count as 0, and a summary whose block column
has ordinal 0 in that row starts empty (``min = min2 = 15``, ``idx = 0``,
``sgn = par = sec = 0``) instead of being read. After load every summary, edge sign
and hard decision is complete.

Decoding phases
---------------

One codeword is in the block at a time. It goes through load, decode and
unload.

Load
  The input stream carries 32 read-level codes a beat in variable order,
  512 beats a codeword. Beat ``4b + t`` carries variables ``32t`` to
  ``32t + 31`` of block column ``b``. Each block column is processed in
  initialization mode as soon as its four beats are in. The stream is ready
  at most every other cycle on average, and a load takes about 1,245 cycles
  when the sender never stalls.

Decode
  Iterations run over the 128 block columns in the order of the schedule
  table, each column from its own first residue. Each iteration ends with a
  drain: after the last residue is issued, the scheduler waits ``D = 12``
  cycles, so that the last summaries are written and the monitor has counted
  their toggles, and judges the unsatisfied-check count in the last of them.
  The next iteration's first residue is issued in the cycle after the
  judgement. An iteration therefore takes ``128 * RES`` issue cycles, the gaps
  between its columns and ``D``. Load ends with the same drain, and the
  judgement after load counts as iteration 0.

Unload
  The hard decisions of block columns 0 to 111 leave as 224 beats of 64 bits
  in variable order, with the status held on the ``stat_*`` ports.

Stop rules
~~~~~~~~~~

The monitor keeps the number of unsatisfied checks (summaries with
``par = 1``). The per-codeword copies of the maximum iteration count ``M`` and
the give-up window ``G`` apply. At each judgement, with ``i`` the number of
iterations completed:

#. A count of 0 stops the decode as converged.
#. At ``i = 0`` the count becomes the best count. At ``i > 0`` a count below
   the best one becomes the best and clears the stale counter, and any other
   count adds one to it. When ``G`` is not 0 and the stale counter reaches
   ``G``, the decoder gives up.
#. When ``i`` reaches or passes ``M``, the decode stops.
#. Otherwise iteration ``i + 1`` starts.

The reported iteration count is ``i`` at the stop. With ``M = 0`` no iteration
runs and the payload is the initial hard decisions.

Architecture
------------

.. table:: Units

   ============================ ===== =====================================================
   Unit                         Count Contents
   ============================ ===== =====================================================
   Lane (``lane``)              16    LLR lookup, check-message signs, five-operand sum,
                                      saturation, variable messages, hard decision, column
                                      buffers
   Read rotator (``rotator``)   4     row order to lane order, 5 bits a slot
   Write rotator (``rotator``)  4     lane order to row order, 6 bits a slot
   Merge (``merge``)            64    row-level check-message part, old-word delay line,
                                      fold into the summary, toggles for the monitor
   Scheduler (``scheduler``)    1     schedule and code tables, issue, gap logic, memory
                                      port control, stop decision
   Monitor (``monitor``)        1     unsatisfied-check count
   Count (``corrections``)      1     corrected-bit count, from release 1.1
   Loader, unloader             1     input stream, output stream and status
   Register file and port       1     registers, per-codeword copies, port crossing
   ============================ ===== =====================================================

The parameter ``LANES`` is 16 or 8. A block column takes ``RES = 128 / LANES``
cycles, one residue class a cycle: at residue ``r`` lane ``l`` takes variable
``j = r + RES * l``.

Summary words and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A summary word holds the ``LANES`` checks of one block row whose index has the
same residue ``q`` modulo ``RES``: slot ``k`` holds check ``q + RES * k``. For a
circulant of shift ``s = RES * a + c`` (``c < RES``), variable ``j = r + RES * l``
meets check ``(r + c) mod RES + RES * ((l + a + e) mod LANES)`` with ``e = 1``
when ``r + c >= RES``. In the cycle of residue ``r`` the group therefore reads
word ``q = (r + c) mod RES`` and rotates it by ``t = (a + e) mod LANES``: lane
``l`` takes slot ``(l + t) mod LANES``. The write rotator turns the result
back, so slot ``k`` takes lane ``(k - t) mod LANES``.

Memories
~~~~~~~~

Every macro is single-port, reads or writes once a cycle, has no write mask,
and sits behind a wrapper.

.. table:: Memories

   ========== ================ ===== ============================================ ======================================
   Memory     Macro            Count Word                                         Address
   ========== ================ ===== ============================================ ======================================
   Channel    fakeram7_256x256 1     64 variables x {hd, code[2:0]}               ``2 * b + h``
   Edge sign  fakeram7_256x256 1     64 variables x edge signs of groups 3 to 0   ``2 * b + h``
   Summary    fakeram7_64x256  8     ``LANES`` slots x 16 bits, slot ``k`` in     ``row * (64 / LANES) + q / 2``
                                     bits ``16k + 15`` to ``16k``
   ========== ================ ===== ============================================ ======================================

Half ``h`` of a block column holds residues ``RES/2 * h`` to
``RES/2 * h + RES/2 - 1``. Inside the channel and edge-sign words, the variable
of residue ``r = RES/2 * h + u`` and lane ``l`` lies in bits
``4 * (u * LANES + l) + 3`` to ``4 * (u * LANES + l)``. Group ``g`` has one summary
macro for even ``q`` and one for odd ``q``. At 16 lanes a summary macro uses
16 of its 64 words and all 256 bits. At 8 lanes it uses 32 words and the low
128 bits.

Pipeline
~~~~~~~~

A residue is issued in cycle ``c0``. The stages are:

===== ================================================================== ==========================
Cycle Work                                                               Register at the end
===== ================================================================== ==========================
c0    summary read issued (address, chip enable)                         macro output register
c1    read word selected from the even or odd macro                      slot word in row order
c2    index match, ``min - offset`` and ``min2 - offset`` floored at 0,  check-message part in lane
      selection, read rotator                                            order (5 bits a lane)
c3    check-message signs, five-operand sum                              unsaturated 8-bit sum and
                                                                         the four messages
c4    saturation, ``T - R_g``, magnitudes to 15, hard decision           variable messages, hard
                                                                         decision, toggles
c5    write rotator                                                      row-order message, 6 bits
                                                                         a slot
c6    merge with the old word from the delay line                        merged word and toggles
c7    merged word drives the summary write                               memory
===== ================================================================== ==========================

The write is issued ``W = 7`` cycles after the read, and a word can be read
again ``L = 8`` cycles after its read. The write reaches the macro in ``c7`` and
the next read of the word in ``c8`` or later sees it, so no forwarding path is
needed.

Gap rule
~~~~~~~~

Within a column the residue parity alternates every cycle, and the write of
``c7`` goes to the macro that is not being read. Between column ``A`` and the
next column ``B``, with first residues ``fA`` and ``fB`` and circulant offsets
``cA = shift[A][g] mod RES`` and ``cB``, define for each group

* ``d = (fB + cB - fA - cA) mod 2`` and
* ``δ = (fB + cB - fA - cA) mod RES``.

``B``'s first residue is issued ``G`` idle cycles after ``A``'s last one. ``G``
is the smallest value that meets, for every group:

* the macro rule: ``G >= 7`` or ``G mod 2 = d``, because otherwise some cycle
  holds a read and a write of one macro;
* the row rule, for groups where ``A`` and ``B`` share the block row:
  ``G >= δ + L - RES``, because otherwise a word is read before its update is
  written.

Columns further apart never collide. The scheduler computes ``G`` with this
rule for every pair, during load too (where ``f = 0`` and the order is 0 to
127). ``scripts/gen_schedule.py`` searches the column order and first residues
with the same rule and reports the expected gap cycles an iteration. A
testbench assertion checks that no summary macro is read and written in one
cycle.

Column buffers and memory ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds four buffers of ``RES`` entries of 8 bits (code, hard decision,
four edge signs):

* ``next``, the column to come: filled by two prefetch reads of the channel and
  edge-sign memories during decode, or by the loader's beats during load;
* ``cur``, the running column: taken from ``next`` when its first residue is
  issued;
* two write-back buffers, used by alternate columns, which collect the results
  of stage ``c4``. Once a column's last residue has left ``c4``, its buffer is
  written to the channel and edge-sign memories in two writes, during the next
  column.

The channel and edge-sign macros are always accessed together at one address.
Write-backs come first, then prefetch reads, then unload reads. A column is
issued only when its ``next`` buffer is full.

Monitor
~~~~~~~

The merge stage reports for each slot whether ``par`` rose or fell. The
scheduler keeps a valid pipeline on the free-running clock, and the monitor
counts only toggles that this valid bit qualifies. The count is 12 bits and
starts at 0 when a codeword's load begins.

Corrected-bit count
~~~~~~~~~~~~~~~~~~~

Release 1.1 counts the code bits whose hard decision differs from the hard
decision of their read (``CORRECTED`` in the interface description). Load
sets every hard decision to that of its read, so the count starts at 0 and
only decode changes it. In stage c5 each lane reports whether its hard
decision toggled, and whether the new one differs from the read's, which it
takes from the sign of the LLR that the codeword's copy of ``LLR_TABLE``
gives the code. A toggle away from the read adds one and a toggle back
subtracts one. The unit ``corrections`` holds the reports, adds them in
groups of four lanes, adds the groups and accumulates the sum, so the count
is complete three cycles after c5, well inside the drain. It is cleared
while the block is empty, and the register file copies it into
``CORRECTED`` when the decode stops. Load residues are left out by a copy
of the initialization flag carried to c5.

Clocks and resets
-----------------

=========== ========== ========================== =============================
Clock       Period     Uncertainty (setup, hold)  Domain
=========== ========== ========================== =============================
``clk``     1.0 ns     30 ps, 8 ps                the decoder and register file
``reg_clk`` 4.0 ns     120 ps, 8 ps               register-port front end
=========== ========== ========================== =============================

The clocks are asynchronous. Each has its own reset (``rst_n``, ``reg_rst_n``),
which a two-stage synchronizer samples in its own domain for assertion and
release alike. The synchronizer's second stage masks the domain's handshake
outputs (``in_ready`` and ``out_valid``, or ``reg_ack`` and ``reg_rdata``), and
a third register, one cycle later, drives the reset of the domain's logic. The
mask is held one cycle longer by a copy of the third register. A pulse that the
first stage samples at one edge only would otherwise leave the second stage a
cycle before the logic resets, and a transfer could be accepted at that edge.
The copy keeps the handshake outputs off the reset tree, which the third
register drives. Each handshake output is then a function of registers only,
and no transfer is accepted at an edge at which the logic behind it resets.
Every flip-flop has a synchronous reset or none, because ASAP7 has no scan
flip-flop with an asynchronous reset. The mask paths start at the second
stage and the hold register and are timed as ordinary register-to-port paths
within the 450 ps port budget, while the reset tree of the whole core starts at
the third register.

Both synchronizers (``reset_sync``) contain four plain flip-flops on their
domain's clock, and they are kept off the scan chains.

================ ==========================================================================
Register         Function
================ ==========================================================================
``first_stage``  samples the reset pin, which reaches no other flip-flop
``second_stage`` samples ``first_stage``, and masks the handshakes while it is low
``third_stage``  takes the inverse of ``second_stage``. It is the domain's reset (``rst``,
                 ``reg_rst``) and forces the clock-gate enables on.
``mask_hold``    takes the inverse of ``second_stage``, and masks the handshakes while it
                 is set
================ ==========================================================================

Clock gates (a wrapper around the ICG cell, test enable on ``scan_en``) stop
each lane and each group's rotators and merges while no codeword is loaded or
decoded. The enable is forced on while the core reset register is set and for 16
cycles after a stop, so that gated registers reset and their valid bits clear.
At the ports, edge F is the rising ``clk`` edge that takes the first beat of a
codeword, and edge P is the first edge at which ``out_valid`` is high for its
payload, 6 edges after the edge at which the decode stops. Every gated clock
has a rising edge at each ``clk`` edge from F + 1, at which the first beat is
written into the lanes, to P + 10, and none from P + 11 to the edge that takes
the next codeword's first beat. In a core reset, with edges A and B counted as
in the interface description (Resets), every gated clock runs at edges A + 3
to B + 2 and stays stopped from B + 3 until the next first beat.

Scan mode ``shift`` runs both clocks at 5.0 ns with ``scan_en`` at 1 and shifts
eight chains.

Names
-----

The floorplan and slice scripts find objects by these instance names.

================================================ ===============================================
Instance                                         Contents
================================================ ===============================================
``u_dp``                                         datapath
``u_dp.g_lane[l].u_lane``                        lane ``l``
``u_dp.g_group[g].u_rot_rd.g_slot[l]``           read-rotator output for lane ``l``
``u_dp.g_group[g].u_rot_wr.g_slot[k]``           write-rotator output for slot ``k``
``u_dp.g_group[g].g_slot[k].u_merge``            merge of group ``g``, slot ``k``
``u_dp.g_group[g].u_sum_even.u_macro``           summary macro, even residues
``u_dp.g_group[g].u_sum_odd.u_macro``            summary macro, odd residues
``u_chan_ram.u_macro``, ``u_sign_ram.u_macro``   channel and edge-sign macros
``u_sched``, ``u_mon``                           scheduler, monitor
``u_load``, ``u_unload``                         loader, unloader and status
``u_regs``, ``u_regport``                        register file, register-port front end
``u_rst_sync``                                   core reset synchronizer
``u_reg_rst_sync``                               register-port reset synchronizer
================================================ ===============================================

A register belongs to slice ``l`` exactly when its name contains
``g_lane[l]`` or ``g_slot[l]``.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, at 52% utilization
(cells, taps and macros over the core). The macros take 18,035 um2 (two
fakeram7_256x256 of 33.25 x 84.0 um and eight fakeram7_64x256 of
33.25 x 46.8 um). The scan-swapped netlist of the RTL as frozen at commit
6898fa0 holds 8,521 um2 of cells, and a core of 589 rows with taps every
25 um on alternate rows adds about 145 um2 of taps. The core then comes to
``(8,521 + 18,035 + 145) / 0.52 = 51,350 um2``. A 2:1 die with the core
2.16 um inside it on every side, rounded to whole rows of 0.27 um and whole
sites of 0.054 um, gives a die of 326.70 x 163.35 um (53,366 um2) and a core of
322.38 x 159.03 um, at 52.08%.

These dimensions are fixed in the floorplan settings (``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk``), so a later netlist keeps the outline, the
pins and the macros where they are. The floorplan script reports the
utilization that a netlist gives in this outline, and the floorplan check
fails it outside 51% to 53%. The specification's limits cap the die at
53,400 um2. The RTL was first frozen at commit 5001e5b and changed after that
for rows R12 and R13 of the design review (commit 6898fa0). Later RTL changes
need a reason from a report, a review or a failing test.

The floorplan follows the summary loop:

* The four row groups take four columns of the core, west to east. Each
  column has its group's even-residue summary macro on the north edge and its
  odd-residue macro on the south edge, with the group's rotators and merges
  between them. Every macro's pins (all on its left edge, on M4) face a
  channel inside its own group column. Groups 0 and 2 are placed R0 and groups
  1 and 3 MY, so the macros stand back to back in pairs. Macros are never
  turned by 90 degrees.
* The 16 slices are horizontal bands of 16 rows (4.32 um) between the two
  macro rows, lane 0 at the south. The space between the macro rows is about
  63 um, so the outer two bands reach about 3 um into the macro rows and use
  only the channel rows there. Slice ``l`` holds lane ``l``, the read-rotator
  outputs for lane ``l`` and, in each group's column, the write-rotator outputs
  and merges of slot ``l``. A lane's sum crosses the groups horizontally, while
  each rotator stays inside its own column.
* The edge-sign memory stands at the west end (MY) and the channel memory at
  the east end (R0), both centred vertically with their pins facing inward.
  The stream pins lie on the south edge under the channel memory, in the order
  of ``flow/pin_order.txt``: status, output stream, input stream, each with its
  data bits in order and then its last, valid and ready signals. The register
  port, the clocks, the resets and the scan pins are on the west edge.
* Signals route on M2 to M7 and may cross macros on M5 to M7. The supply uses
  the M1 and M2 rails, a lower mesh that takes the macros' M4 pins, and a mesh
  on M8 and M9 that is fed at the block's M9 pins.

Clock tree and scan
-------------------

Both clocks are built as trees from their west-edge pins, with the skew
bounded to 20 ps. Each of the ten macros has a clock buffer of its own beside
its clock pin, tapped two buffer levels above the register leaves, so that the
macro inputs meet the 50 ps hold time (55 ps with the 10% derate of a
typical-only view) at FF without a hold buffer on most of their 2,644 pins.
One level, as first planned, still left 343 macro inputs under the hold margin
(run r05).

The routed trees of run r09 deliver the clocks as below, from the clock pin
to the register or macro clock pins, with the parasitics extracted from the
routed layout. FF is read with the early derate (0.95) and SS with the late
one (1.05). Budget the block's clock at the top from the mean, and allow for
the spread from the minimum to the maximum.

=========== ========== ====== =================== ===================
Clock       Pins       Count  FF min, mean, max   SS min, mean, max
=========== ========== ====== =================== ===================
``clk``     registers  14,140 164.5, 173.8, 185.2 313.3, 335.0, 365.8
``clk``     macros     10     123.9, 142.4, 156.7 226.6, 268.0, 298.8
``reg_clk`` registers  89     73.5, 75.9, 77.9    145.8, 149.2, 150.9
=========== ========== ====== =================== ===================

All figures are in ps. The registers of ``clk`` spread over 20.7 ps at FF and
52.5 ps at SS, and the macros take their clock 31 to 67 ps ahead of the
registers' mean, as the taps above intend. The sign-off command's clock check
of the same layout reads the mean clock arrival at the registers as
189.0 ps at FF, 233.0 ps at TT and 311.7 ps at SS for ``clk``, and 81.0 ps,
101.5 ps and 138.0 ps for ``reg_clk``, with a skew of 47.3 ps.

The flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location into eight chains after a first global placement,
because the flow's own scan commands fail on ASAP7. The scan flip-flop has
only an inverted output, so the chains invert. A chain that passes from
``reg_clk`` flip-flops to ``clk`` flip-flops does so through a lockup latch.
The reset synchronizers stay off the chains, and no chain ends on a
synchronizer's first stage.

The 1,200 MHz grade
-------------------

The 1,200 MHz grade is a second layout of release 1.1's function for a
controller whose ECC complex runs ``clk`` at 833 ps. Its RTL is release 1.0's
with the release 1.1 patches applied, unchanged, and so is its testbench. The
grade keeps the outline, the pins, the pin order, the supply pins and the
abstract of release 1.0, so it replaces release 1.1 in place. Inside the
outline it has its own synthesis, placement, clock tree and routing, made by
``make grade-final`` with the settings of ``flow/config_1200.mk``, which
includes those of release 1.0 and changes what the table below lists.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

=========================== ============================ ============================
Target                      Release 1.1                  1,200 MHz grade
=========================== ============================ ============================
``clk`` at SS               1,000 ps                     833 ps
Uncertainty (setup, hold)   30 ps, 8 ps                  30 ps, 8 ps
On-chip variation           5% on cells and wires        5% on cells and wires
``reg_clk``, scan shift     4.0 ns, 5.0 ns               4.0 ns, 5.0 ns
Iteration time              1,085 cycles, 1.09 us        1,085 cycles, 0.90 us
=========================== ============================ ============================

The external delays stay those of release 1.0 in picoseconds, because the
buffer manager's clock to output and wire do not shrink with the period. The
port budgets inside the block, counted from the registers' mean clock arrival,
are therefore the period less the external delay and the setup uncertainty:

============================= ================ ================= =================
Ports                         External delay   Budget at 1.0 ns  Budget at 833 ps
============================= ================ ================= =================
Stream data in and out        400 ps           570 ps            403 ps
Handshakes in and out         450 ps           520 ps            353 ps
Status                        500 ps           470 ps            303 ps
Scan data in and out          40% of the clock 570 ps            470 ps
Register port on ``reg_clk``  1.8 ns           2,080 ps          2,080 ps
============================= ================ ================= =================

A read path from a macro has 833 - 240 - 30 = 563 ps (218 ps clock to
output with the 10% derate of a typical-only view) plus the advance of the
macros' clock taps, and a path into a macro 833 - 55 - 30 = 748 ps less that
advance. Every ``set_max_delay`` that bounds a crossing or a held value by one
``clk`` period is 833 ps, and so is the bound on the wire from ``rst_n`` to the
first stage of ``u_rst_sync``.

At 833 ps ``clk`` and ``reg_clk`` have no common period within the timer's
reach, so it would pair edges a few picoseconds apart on any path between them
that no bound covers. In functional mode only the scan chains cross between
the clocks outside those bounds, at a chain's entry from ``scan_in`` and at
its lockup latch. These hops are bounded to one ``clk`` period as well, with
no hold check, because ``scan_en`` is held low and no scan input is selected.
Shift mode, where both clocks run at 5 ns, times the chains in full.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's routed database, timed at 833 ps with the grade's constraints,
misses in the lane sums, the monitor, the register file, the handshakes and
the status (run r15). Nearly all of the delay is in cells: the core paths
spend 800 ps or more in cells and under 20 ps in wires, and the worst
handshake and status paths run through cells that drive wires of 150 to
200 um. The grade changes the following, and nothing else, against release
1.0:

* Synthesis runs at the grade's period from the patched copy, with the same
  script, and maps with all three threshold voltages as before. The
  equivalence proof of its netlist is ``make grade-equiv``.
* The four registers of the core reset synchronizer ``u_rst_sync`` are placed
  in the stream corner at the south edge, between ``out_valid``
  (x = 307.1 um) and ``in_ready`` (x = 321.5 um), so that its mask reaches the
  two handshake outputs in a few micrometres. Its ``rst_n`` input crosses from
  the west pin within its 833 ps bound, and the core's synchronous reset tree
  is timed from there.
* The two stages of every synchronizer are placed side by side in one row,
  with only the inverter that the flip-flop's inverted output needs between
  them and no buffer. The core reset synchronizer is placed before global
  placement, and the other four pairs after it, where the placer put them.
* The registers that drive the status outputs and the output stream are
  placed at their pins before global placement, within 37 um of them. The
  handshake and input stream registers are left where the placer puts them,
  near the loader's and unloader's logic: ``u_unload.valid`` lies 11 um from
  ``out_valid``, while ``u_load.ready`` and the input stream's registers stand
  about 137 um from their pins with 42 to 85 ps of margin. Placing all of
  them at their pins lost 24 ps at the worst path, and the two handshake
  output registers alone 10 ps (run r17).
* The register port's ``reg_clk`` registers (the front end's state,
  ``held_*``, the read data, the acknowledge, the completion and readiness
  synchronizers and ``u_reg_rst_sync``) are held in a placement region 20 um
  deep at the register port's west pins. Left free, the placer put them next
  to the register file, over 150 um from the pins, which added up to 218 ps
  to the port's clock to output and setup in the timing models. The region
  leaves the ``clk`` half of the port free, since its paths go to the
  register file, which the placer then moves west beside it. Regions 10 and
  15 um deep kept 20 to 32 ps less setup slack, and the 20 um region
  met every bar at the project's placement seed but missed setup by 3.8 ps at
  another seed where the layout without it passed (run r22).
* The macros take their clock three buffer levels above the register
  leaves, one more than in release 1.0, which moves their advance from about
  16 to 34 ps at FF and to 68 ps at SS. With two levels, 383 macro inputs
  missed the hold margin after the tree and took 771 hold buffers, while the
  write paths into the macros kept 100 ps of slack.
* The macros, the slices and the pins stay where release 1.0 put them.

The threshold voltages follow the paths: synthesis at 833 ps picks SLVT cells
for the critical cones, and the router's repair swaps or sizes the rest.
Flip-flops, latches and clock gates stay LVT, so that hold at FF is not made
harder. On release 1.0's database at 833 ps, the cells on failing paths of
one lane's ``total_c4`` cone times 16, with those of the monitor, the register
file and the port cones, come to 516 (about 1% of the cells), and all the cells
of those cones to 3,288 (about 6%), against the specification's cap of 32%
(run r15). The grade's layout uses 2,680 SLVT cells, 4.7% of its cells,
which the project's Vt check holds to the cap (run r22; 4.6% without the
register port region in run r17).

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

============================ ============ ========== ========== ========== ==========
Synchronizer                 Data edges   1,000 ps,  1,000 ps,  833 ps,    833 ps,
                             per second   one block  4 blocks   one block  4 blocks
============================ ============ ========== ========== ========== ==========
``u_rst_sync``               2            4.2e26     1.0e26     3.2e20     8.0e19
``u_reg_rst_sync``           2            1.3e132    3.3e131    1.3e132    3.3e131
``u_regport.u_request_sync`` 8.33e7       5.7e17     1.4e17     5.6e11     1.4e11
``u_regport.u_done_sync``    8.33e7       4.1e121    1.0e121    4.1e121    1.0e121
``u_regport.u_ready_sync``   2            1.7e129    4.3e128    1.7e129    4.3e128
All five                                  5.7e17     1.4e17     5.6e11     1.4e11
============================ ============ ========== ========== ========== ==========

The table gives each synchronizer's MTBF in years at SS (0.63 V, 100 C), with
``clk`` at 1,000 ps and 833 ps and ``reg_clk`` at 4.0 ns in both. The
resolution time constant (12.0 to 12.3 ps) and window (2.8 ps for the reset
synchronizers' ``DFFHQNx1``, 3.7 ps for the register port's ``SDFHx1``) come
from a circuit simulation of both flip-flops with the PDK's SS models
(``sim/mtbf/dff_metastability.sp``, run by ``scripts/mtbf.py``, run r16). The
resolution time is the period less the simulated clock to the second stage's
D, the library setup and the setup uncertainty, for two abutted flip-flops
with no buffer between them. ``request`` and ``done`` are taken to toggle
twice in each access at the fastest rate of one access per six ``reg_clk``
cycles, and each reset pin and ``core_ready`` to assert and release once a
second. No figure calls for a third stage, because the lowest, the request
synchronizer at 833 ps, is 1.4e11 years for the controller's four blocks.

Spare cells
-----------

Release 1.3 is the 1,200 MHz grade laid out again with spare cells, so that
a small functional or timing fix after tape-out changes only the metal masks.
Its RTL, synthesized netlist, constraints, limits, outline, pins, pin order
and abstract are those of release 1.2, and ``REVISION`` still reads
0x0000_0101. ``make spares-final`` lays out the grade's netlist with
``flow/config_spares.mk``, which includes the grade's settings and inserts the
spares after global placement (``flow/spares.tcl``).

Cluster
~~~~~~~

Every spare cell belongs to a cluster of 18 cells, all LVT:

====== ======================= ===== ===============================================
Kind   Cell                    Count Use
====== ======================= ===== ===============================================
dff    ``SDFHx1_ASAP7_75t_L``  2     the design's own scan flip-flop
inv    ``INVx1_ASAP7_75t_L``   2
buf    ``BUFx4_ASAP7_75t_L``   2     drives a wide net, such as a clear
hold   ``BUFx2_ASAP7_75t_L``   1     hold repair
nand2  ``NAND2x1_ASAP7_75t_L`` 2
nor2   ``NOR2x1_ASAP7_75t_L``  2
and2   ``AND2x2_ASAP7_75t_L``  1     smallest drive outside the barred ``xp`` cells
or2    ``OR2x2_ASAP7_75t_L``   1     smallest drive outside the barred ``xp`` cells
ao22   ``AO22x1_ASAP7_75t_L``  1     2:1 multiplexer, since the kit has no MUX2
aoi22  ``AOI22x1_ASAP7_75t_L`` 1
oai22  ``OAI22x1_ASAP7_75t_L`` 1
xor2   ``XOR2x1_ASAP7_75t_L``  1
tie    ``TIELOx1_ASAP7_75t_L`` 1     holds every input of the cluster low
====== ======================= ===== ===============================================

A cluster takes 2.26 um2. Cluster ``k`` (two digits, numbered from west to
east) names its cells ``spare_<k>_<kind><n>``, with ``n`` counted from 0 for
each kind. A kind that ends in a digit takes an underscore before ``n``, so
cluster 7 holds ``spare_07_dff0``, ``spare_07_nand2_1`` and
``spare_07_tie0``. The net of the tie cell is ``spare_<k>_low``. A metal ECO
refers to these names, so they must not change.

Count
~~~~~

The spares are sized from the logic that takes ECOs: the register file
(``u_regs``, ``u_corr``), the register port (``u_regport``,
``u_reg_rst_sync``), the monitor (``u_mon``), the scheduler (``u_sched``), the
loader (``u_load``) and the unloader with the status registers
(``u_unload``). The netlist is flat, so only registers keep their unit's name.
A gate is counted with a unit when the nearest register that it feeds belongs
to the unit. In the layout at the flow's placement seed these units hold:

=================== ========= ====== ==========
Unit                Registers Cells  Area, um2
=================== ========= ====== ==========
``u_regs``          247       1,154  173.5
``u_corr``          69        412    63.8
``u_regport``       125       629    93.0
``u_reg_rst_sync``  4         6      1.3
``u_mon``           175       704    125.3
``u_sched``         368       2,371  327.4
``u_load``          117       575    84.4
``u_unload``        230       903    145.2
Total               1,335     6,754  1,013.8
=================== ========= ====== ==========

One cluster is planned for every 32 um2 of that logic, rounded up, which puts
about 7% of its area into spare cells: 1,013.8 / 32 = 31.7, so 32 clusters
(``SPARE_CLUSTERS``). The figure moves by about 2% from one layout to the
next, which leaves the count at 32. The clusters hold 576 cells and 72.3 um2,
about 1% of the block's cells and 0.14 points of utilization. The reach rule
below needed 30 to 32 of them at the five placement seeds tried. A placement
that needs more for the reach gets more, and the flow warns.

Places
~~~~~~

The clusters are placed by ``flow/spares.tcl`` after global placement, from
the places of the registers at that point:

1. The registers of the units above are found by their instance-name prefix
   and sequential master. Every one of them is covered by a cluster within
   14 um (``SPARE_REACH``), taking each time the register whose reach holds
   the most registers not yet covered.
2. Each cluster then moves to the register nearest the mean of the registers
   that it serves, as long as all of them stay within reach, and a cluster
   whose registers all lie within reach of another is dropped.
3. Over the lane slices, a grid of 60 um (``SPARE_SLICE_PITCH``) is laid over
   the slice registers, and a grid point with no cluster within 30 um gets one
   at its nearest slice register.
4. The clusters left over of the 32 go to the groups with the most registers
   for each cluster, at the register farthest from the group's clusters.

Each cluster's cells are set in three rows around its point, with the tie
cell in the middle, and detailed placement legalizes them with the rest. The
reach of 14 um leaves 6 um against the limit of 20 um for the moves that
come after global placement: legalization, timing repair and the tree move a
few registers and spare cells by up to 8 um, though 99% of the registers move
less than 2.6 um. With a reach of 16 um, one register ended 24.3 um from its
cluster at one seed. ``scripts/check_spares.py`` measures the limit on the
placed and the final layout (``make spares-check``, ``make
spares-check-final``), with the bound given by its option ``--bound``.

The scheduler's and the monitor's registers are spread over the whole
datapath, so 21 of the 32 clusters stand over the slices, at those registers.
No cluster stands there for the lane registers alone, and the step over the
slices adds none at the seeds tried. At the flow's seed, the clusters serve
the units as follows, each counted with the unit that has the most registers
nearest it:

=================== ======== ======================================
Unit                Clusters Distance of its registers, median/max
=================== ======== ======================================
``u_regs``          3        5.8 / 11.9 um
``u_corr``          1        5.2 / 11.4 um
``u_regport``       2        4.6 / 12.3 um
``u_reg_rst_sync``  0        7.5 / 15.6 um
``u_mon``           9        4.7 / 12.2 um
``u_sched``         9        5.2 / 13.7 um
``u_load``          5        4.4 / 13.2 um
``u_unload``        3        5.0 / 13.3 um
=================== ======== ======================================

Ties
~~~~

Every input of a spare cell is tied to its cluster's tie cell, and every
output is left open. The spare gates, the tie cell and the tie net are set
``dont_touch``, so timing repair neither removes, resizes nor buffers them.
Repair reports each tie net, with its 37 loads, as a fanout that it would
split, and leaves it. To use a spare gate, you disconnect the inputs that the
change needs from ``spare_<k>_low`` and connect them and the output in metal.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops are clocked from the tree, so that using one changes no
clock tree. Their clock pins are joined to the ``clk`` net before the tree is
built, and the tree builder takes them as ordinary sinks, 64 more among about
14,300. The clusters with the most ``reg_clk`` registers among their own, at
most two (``SPARE_PORT_CLUSTERS``), take ``reg_clk`` instead, and these
stand by the register port at the west edge (clusters 00 and 01 at the flow's
seed). The flip-flops are left free during the tree step, because the tree
builder stops at a ``dont_touch`` sink. They are set ``dont_touch`` once the
tree is built (``flow/spares_cts_post.tcl``), because timing repair would
otherwise swap them to RVT, since they time no path.

Each spare flip-flop has ``D``, ``SI`` and ``SE`` tied low. ``SE`` low selects
``D`` in every mode, shift included, so the flip-flop is in no scan chain and
its output drives nothing. The chains are stitched after the first placement
and before the spares are inserted, so no chain needs to change when an ECO
uses a spare flip-flop, and the eight chains stay those of the grade. The
floorplan check fails if a spare flip-flop lies on a chain or takes
``scan_en``, and the scan shift check if a chain takes one, when each is run
with ``--spares``.

Macro clock taps
~~~~~~~~~~~~~~~~

Release 1.3 builds its clock tree as the grade does, with one change to the
step that gives each macro its clock tap. The step hangs each macro's clock
buffer, which stands beside the macro, on a tree net a few levels above the
register leaves. That buffer is often 100 um from the net, and the tree
buffer that drives the net was sized for its own subtree only. In one layout
of those tried, four macros landed on one net driven by a BUFx4. That
subtree, the stream and status registers included, then took its clock up to
48 ps after the mean of the port registers at SS, against the sign-off bound
of 5% of the period (41.7 ps). The same late taps left 376 macro inputs short
of hold, and hold repair after the tree inserted 2,606 buffers, against 859
to 1,063 in the other layouts and in the grade.

In release 1.3 (``flow/spares_cts_post.tcl``, which runs the grade's step with
a hook at the chosen tap), the tree buffer that drives a chosen tap is sized
up to the largest tree buffer, BUFx12f, before the next macro is tapped. In the same layout no macro input then missed hold before
repair, and it had 968 hold buffers in place of 3,019. Where the tap nets are
driven by BUFx12f already, as at most seeds, the step changes nothing. The
grade's own step, which releases 1.0 to 1.2 use, is unchanged.

SRAM views
~~~~~~~~~~

The port budgets count from the clock arrival of the register nearest the
mean of all registers, and the layout's timing sessions choose that register
again each time they read the constraints after the tree is built. The kit's
SRAM Liberty has no ``is_macro_cell`` attribute, so those sessions took the
SRAM clock pins for registers, and at one placement seed of the grade they
chose an SRAM's clock, three buffer levels ahead of the registers, as the
reference. Hold repair then padded the input ports, and setup missed at
sign-off, which takes a register. Release 1.3 lays out with run-time copies
of the two SRAM views that add the attribute (``spares/spares.mk``), so that
the layout times the ports as sign-off does. With them it meets setup and
hold at 833 ps at placement seeds 1, 2 and 3 (runs r25 and r26).

The compact derivative
----------------------

Release 2.0 is release 1.4's function at 1.0 GHz in a die 15% smaller, for
a controller that takes four decoders. Its RTL is release 1.4's patched copy,
unchanged, so ``REVISION`` reads 0x0000_0104. It is synthesized at 1.0 ns
with release 1.0's constraints and the same script, and laid out by release
1.3's flow with the spare cells and the marked SRAM views. The ports, the
pin edges and the order of the pins along each edge are release 1.0's, but
the pins stand where the new edges put them, so the abstract is new and the
block is a new part, not a drop-in replacement. ``make compact-final`` lays
it out with ``flow/config_compact.mk``, which includes release 1.3's settings
and gives only the values below. Its sign-off configuration is
``lastovo_compact``, with the specification's limit of 45,360 um2 on the die.

Outline
~~~~~~~

The netlist synthesized at 1.0 ns has 50,476 cells (14,315 registers). After
the scan swap its cells take 8,571 um2, the macros 18,035 um2 and the taps
about 125 um2, 26,731 um2 in all. At the planned 62%, the core comes to
26,731 / 0.62 = 43,115 um2. With the core 2.16 um inside a 2:1 die on every
side, that gives a die about 300 um wide and 150 um high.

The outline is the largest 2:1 die on whole rows of 0.27 um and whole sites
of 0.054 um within the specification's 45,360 um2: 557 rows by 5,570 sites,
a die of 300.78 x 150.39 um (45,234 um2) and a core of 296.46 x 146.07 um.
A die one row higher (558 rows) would take 45,399 um2. The netlist fills
61.7% of this core, and the floorplan check holds that within one point of
62%. ``DIE_AREA``, ``CORE_AREA`` and ``OUTLINE_UTILIZATION`` fix the outline
in the settings.

Floorplan
~~~~~~~~~

The floorplan script places the macros from the outline by release 1.0's
rules, so the arrangement is release 1.0's, compressed. The summary macros
stand in a north and a south row, one column for each row group, the columns
of groups 0 and 1 and of groups 2 and 3 back to back. The edge-sign and
channel memories stand at the west and east ends, centred vertically. The
floorplan database holds these places:

=================================== ================ ========== ============== ===========
Macro                               Cell             x, um      y, um          Orientation
=================================== ================ ========== ============== ===========
``u_sign_ram.u_macro``              fakeram7_256x256 2.160      33.168         MY
``u_dp.g_group[0].u_sum_even/odd``  fakeram7_64x256  60.602     101.424, 2.160 R0
``u_dp.g_group[1].u_sum_even/odd``  fakeram7_64x256  93.852     101.424, 2.160 MY
``u_dp.g_group[2].u_sum_even/odd``  fakeram7_64x256  173.570    101.424, 2.160 R0
``u_dp.g_group[3].u_sum_even/odd``  fakeram7_64x256  206.820    101.424, 2.160 MY
``u_chan_ram.u_macro``              fakeram7_256x256 265.356    33.168         R0
=================================== ================ ========== ============== ===========

The macros obstruct M1 to M4, and each summary macro has its 521 signal pins
on one vertical edge on M4. The pins of a channel leave on M6 over the macros
beside it, within each pin window's height, and the rest run along the
channel on M3, M5 and M7 to the slice band, past every window nearer the
band. ``scripts/floorplan_budget.py`` counts this for every channel and row
(``make compact-budget``), with the tracks that the router may use on each
layer (all of M3 and M6, 85% of M5 and M7) and less the power straps:

=============== ======= ===== ================================= ============
Channel         Width   Wires Tightest point, wires on tracks   Tracks left
=============== ======= ===== ================================= ============
west, north     25.2 um 590   read window, 119 on 1,338         1,219
middle, north   46.5 um 1,042 read window, 414 on 2,500         2,086
east, north     25.3 um 590   read window, 119 on 1,345         1,226
west, south     25.2 um 631   lower windows, 104 on 1,338       1,234
middle, south   46.5 um 1,042 band edge, 416 on 2,500           2,084
east, south     25.3 um 631   lower windows, 104 on 1,345       1,241
=============== ======= ===== ================================= ============

The middle channel takes the pins of two macros in each row, so it is about
twice as wide as the outer channels. In the north row its read
window sends 512 wires into 12.3 um, of which 304 leave on M6 over the two
macros and 208 along the channel. The same count reproduces the figures of
design review row R24 for a single north row, where the channels are 5.5 um
wide and the read window alone needs 86% of their tracks.

The macro rows end at y = 48.96 and 101.42 um, which leaves 50.5 um between
their halos. The 16 slice bands take 11 rows each (2.97 um), 47.5 um from
y = 51.30 to 98.82 um, in place of 16 rows in release 1.0 (``SLICE_ROWS``).
Every band holds its lane's 784 slice registers, 12,544 in all, across the
four group columns.

The other units stand in the channels and corners, near their pins:

* The register port's ``reg_clk`` registers and ``u_reg_rst_sync`` are held
  in the region 20 um deep at the west pins, below the edge-sign memory, and
  the register file stands beside them in the south-west corner and the west
  channel's south end.
* The scheduler fills the south end of the middle channel, and the monitor
  and the corrected-bit count spread over the band, where their inputs are.
* The loader and the unloader stand in the south-east corner and the east
  channel's south end, below the channel memory and its stream pins.
* The core reset synchronizer stands in the stream corner between
  ``out_valid`` (x = 281.2 um) and ``in_ready`` (x = 295.6 um), at
  x = 288.08 um (``RESET_SYNC_X``). Every south pin moves 25.92 um west with
  the die's east edge, and keeps release 1.0's pitch of 0.144 um, from
  x = 268.38 to 295.60 um. The 96 west pins keep their two groups, the
  register port, clocks and resets below the edge-sign memory and the scan
  pins above it.

The macros take their clock two buffer levels above the register leaves, as
in release 1.0 (``MACRO_LEAD_LEVELS``): the third level of the 1,200 MHz
grade was for its faster logic. At 1.0 ns no macro input missed the hold
margin before repair at placement seeds 1 and 3, and at seed 2 hold repair
mended the 154 that did (worst -9.2 ps) with the rest.

Densities
~~~~~~~~~

The band's density was estimated from the netlist before the first
placement, with the slice registers at their sites, the rest of the datapath
in the band and the other units spread over the channels and corners, and
measured on the placed layout (``make compact-budget``):

==================== ========= ======== ========
Region               Free, um2 Estimate Placed
==================== ========= ======== ========
slice band           11,402    65.2%    68.4%
south middle channel 2,030     9.2%     20.4%
south west channel   1,013     9.2%     21.0%
south east channel   1,018     9.2%     15.1%
south-west corner    1,058     9.2%     12.7%
south-east corner    1,058     9.2%     8.9%
north channels       4,061     9.2%     0.7 to 7.7%
core                 23,759    36.1%    37.8%
==================== ========= ======== ========

Release 1.0's band measures 48.9% on the same count. The band rises from
about half full to more than two thirds, and the placed figure exceeds the
estimate by the buffers that placement adds. The units outside the band
gather in the south channels and corners, by their pins, and leave the north
ones nearly empty. The global route's congestion map
(``make compact-congestion``) shows the crowded gcells in the band in front
of the macros' pin edges, as in release 1.0 but more of them: 5.6% of the die
is over capacity in some layer, against 2.9% in release 1.0.

Spare cells, grid and tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters follow release 1.3's rule, one for every 32 um2 of the
ECO units' logic. The first layout of this netlist held 972.6 um2 of that
logic, so the derivative has 31 clusters (558 cells, ``SPARE_CLUSTERS``),
placed by the same reach of 14 um.

The supply grid is ``flow/pdn.tcl`` unchanged on the new core. Its M9 straps,
1.6 um wide at a pitch of 10.8 um, run the height of the core and are the
block's supply pins: 27 for VDD and 28 for VSS, against 30 of each in release
1.0.

The setup repair after the clock tree runs without cell moves
(``PNR_COMPACT_TREE_SETUP_ARGS`` in ``tools/``). Its moves along late paths
carried two registers of the corrected-bit count 12 and 14 um at one
placement seed, past the 6 um that the spare reach leaves for later moves.
Sizing and buffering met setup there instead.

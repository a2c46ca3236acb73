Lastovo-LDPC interface
======================

The decoder has two streams and a status bus on its south edge, and a
register port, clocks, resets and scan on its west edge. The streams and
status are on ``clk``. The register port is on ``reg_clk``.

Ports
-----

==================== ===== ===== ================================================================
Port                 Width Dir   Function
==================== ===== ===== ================================================================
``clk``              1     in    core clock, 1.0 GHz (1.2 GHz in release 1.2)
``rst_n``            1     in    core reset, active low, synchronized to ``clk``
``reg_clk``          1     in    register-port clock, 250 MHz, asynchronous to ``clk``
``reg_rst_n``        1     in    register-port reset, active low, synchronized to ``reg_clk``
``in_data``          96    in    32 read-level codes, code ``i`` in bits ``3i+2`` to ``3i``
``in_last``          1     in    last beat of a codeword
``in_valid``         1     in    input beat valid
``in_ready``         1     out   input beat accepted when both are high at a rising ``clk``
``out_data``         64    out   64 hard decisions, variable ``64k + i`` of beat ``k`` in bit ``i``
``out_last``         1     out   last beat of a payload (beat 223)
``out_valid``        1     out   output beat valid
``out_ready``        1     in    output beat taken when both are high at a rising ``clk``
``stat_busy``        1     out   a codeword is in the block
``stat_converged``   1     out   the last decode converged
``stat_gave_up``     1     out   the last decode gave up
``stat_frame_error`` 1     out   the last codeword's ``in_last`` was not on its beat 511
``stat_iterations``  8     out   iterations of the last decode
``stat_unsat``       12    out   unsatisfied checks at the last judgement
``reg_req``          1     in    register request, four-phase
``reg_we``           1     in    write when 1, read when 0
``reg_addr``         8     in    register address
``reg_wdata``        32    in    write data
``reg_ack``          1     out   register acknowledge
``reg_rdata``        32    out   read data, valid while ``reg_ack`` is high
``scan_en``          1     in    scan enable, 0 in functional mode
``scan_in``          8     in    scan chain inputs
``scan_out``         8     out   scan chain outputs, 0 until the chains are stitched
==================== ===== ===== ================================================================

Input stream
------------

A codeword is 512 beats. Beat ``n`` carries variables ``32n`` to ``32n + 31``,
and block column ``b`` arrives in beats ``4b`` to ``4b + 3``. ``in_last`` must be
1 on beat 511 and 0 on every other beat.

* If ``in_last`` is 1 on beat ``n < 511``, that beat ends the codeword. The
  loader fills the remaining variables with code 0 without taking beats, and
  the status reports a frame error.
* If ``in_last`` is 0 on beat 511, beat 511 still ends the codeword, the status
  reports a frame error, and the next beat is beat 0 of a new codeword.

The block holds one codeword at a time. ``in_ready`` stays low from the last
beat of a codeword until its payload has left, and during decode. It rises
just after the edge that takes the last payload beat. While a
block column is being loaded, ``in_ready`` is high at most about every other
cycle. The beat is held by the sender while ``in_valid`` is high and
``in_ready`` is low.

Output stream and status
------------------------

The payload is 224 beats of the hard decisions of block columns 0 to 111. The
two beats of a block column leave in consecutive cycles while ``out_ready`` is
high, and the next column follows once its hard decisions are read. With
``out_ready`` held high, a column's first beat follows the previous column's
second beat by 5 cycles, at 16 and at 8 lanes, so a payload leaves in 667
cycles from its first beat to its last.
``out_data`` and ``out_last`` are held while ``out_valid`` is high and
``out_ready`` is low. ``out_ready`` may be low for any number of cycles.

``stat_busy`` is 1 from the first input beat accepted to the last output beat
taken. The other ``stat_*`` outputs change once a codeword, when its decode
stops, and are held until the next decode stops. They are stable during the
whole payload. After a core reset they are 0.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

#. The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
#. The block performs the access in the ``clk`` domain, loads the read data
   into a ``reg_clk`` register, and raises ``reg_ack`` one ``reg_clk`` cycle
   later. ``reg_rdata`` is valid while ``reg_ack`` is high and 0 otherwise.
   For a write it carries the register's value before the write.
#. The requester lowers ``reg_req``.
#. The block lowers ``reg_ack`` just after the first rising ``reg_clk`` edge
   at which it sees ``reg_req`` low. A new request may then be raised.

Access latency
~~~~~~~~~~~~~~

The two clocks are asynchronous, so the latency is counted in rising
``reg_clk`` edges and holds at any phase between them. Call edge R the first
edge at which the front end sees ``reg_req`` high. The request level crosses
into ``clk`` through a two-stage synchronizer, and the core side performs the
access at the third rising ``clk`` edge after edge R, or at the fourth when
edge R falls in the synchronizer's setup or hold window (about 50 ps). The
completion crosses back through a two-stage synchronizer, whose first stage
samples it at the first ``reg_clk`` edge after it. ``reg_ack`` rises just after
the third edge after that one. For ``clk`` periods from 833 ps to 1.0 ns and a
``reg_clk`` period of 4.0 ns, three ``clk`` periods and the window are shorter
than one ``reg_clk`` period, so the completion is always sampled at edge R + 1
and ``reg_ack`` rises just after edge R + 4.

After a core reset the core side performs no request before ``clk`` edge B + 35:
it leaves reset at edge B + 3 and then waits 32 cycles. The front end sees the
core side ready at the second ``reg_clk`` edge after ``clk`` edge B + 34, or at
the third when the first one meets the synchronizer's window, and takes a
waiting request at the next edge. After a register-port reset the front end
leaves reset at ``reg_clk`` edge B + 3, waits 4 cycles and takes a request from
edge B + 7 on. When both resets are released together, as at power-on, the
later of the two decides.

The table gives the edge at which a requester that samples ``reg_ack`` at rising
``reg_clk`` edges first sees it high, for any phase, ``clk`` periods from 833 ps
to 1.0 ns and a ``reg_clk`` period of 4.0 ns.

=================================================== ============================= ===========
Access                                              Edges counted from            ``reg_ack``
                                                                                  seen at
=================================================== ============================= ===========
Request raised with both sides out of reset and     ``reg_req`` rising            6th
past their waits, back to back included
Request held while the core side is not ready,      ``clk`` edge B + 34 of the    8th or 9th
after the front end has seen the core reset         core reset
Request raised as both resets are released          the release                   15th to 18th
together (power-on)
=================================================== ============================= ===========

In the last row the core side decides. ``clk`` edge B + 34 comes 34 to 35
``clk`` periods after the release (34 x 833 ps = 28.3 ns to 35 x 1.0 ns =
35.0 ns), so the first ``reg_clk`` edge after it is the 8th to 10th after the
release. The front end alone would let the requester see ``reg_ack`` at the
13th. A request that the front end took before it
saw a core reset waits on the core side instead, which performs it at ``clk``
edge B + 35, and is acknowledged exactly once after the reset ends (see
Resets).

Registers
~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored, except that in release 1.4 a write
to ``CODEWORDS`` clears the counters (see Clearing the counters). Unused bits
read 0.

======= =============== ==== ============== =========================================================
Address Name            Type Reset          Contents
======= =============== ==== ============== =========================================================
0x00    ``ID``          RO   0x4C445043     identification word
0x01    ``LLR_TABLE``   RW   0x9BDF1357     LLR of code ``i`` in bits ``4i+3`` to ``4i``, two's complement
0x02    ``OFFSET``      RW   0x1            bits 3:0, offset subtracted from check-message magnitudes
0x03    ``MAX_ITER``    RW   0x10           bits 7:0, maximum iteration count
0x04    ``GIVE_UP``     RW   0x4            bits 7:0, give-up window in iterations, 0 disables it
0x08    ``CODEWORDS``   RO   0              decodes finished, and in release 1.4 a write clears the counters
0x09    ``FAILURES``    RO   0              decodes finished without converging
0x0A    ``ITERATIONS``  RO   0              iterations run, summed over decodes
0x0B    ``DEC_CYCLES``  RO   0              decode cycles, summed over decodes
0x0C    ``LAST_STATUS`` RO   0              last decode: bits 7:0 iterations, 19:8 unsatisfied checks,
                                            20 converged, 21 gave up, 22 frame error
0x0D    ``CORRECTED``   RO   0              last decode: bits 14:0 code bits changed by the decode
0x0E    ``REVISION``    RO   0x104 or 0x101 release of the function, 0x104 in release 1.4 and 0x101 in 1.1 to 1.3
======= =============== ==== ============== =========================================================

The counters are 32 bits and wrap. A decode's cycles are counted from the
judgement after load to the judgement that stops it, so ``DEC_CYCLES`` divided
by ``ITERATIONS`` is the iteration time. The counters and ``LAST_STATUS`` are
updated in the cycle that the decode stops.

``CORRECTED`` counts the code bits of the last decoded codeword, parity bits
included, whose decoded value differs from the hard decision of their read.
The hard decision of a read is 1 when the LLR that the codeword's copy of
``LLR_TABLE`` gives its read-level code is negative, and 0 when that LLR is 0
or positive, as for the decoded hard decision. The decoded values are those
that the decode stops with, which the payload carries for block columns 0 to
111, whether the decode converged, gave up or reached ``MAX_ITER``. A variable
that the loader filled after an early ``in_last`` counts with code 0. The count
lies between 0 and 16,384, and it is 0 for a decode with ``MAX_ITER`` at 0,
since load sets every hard decision to that of its read. ``CORRECTED`` is
updated at the same rising ``clk`` edge as ``LAST_STATUS``, the counters and
the ``stat_*`` outputs, and holds until the next decode stops.

``REVISION`` was added in release 1.1 together with ``CORRECTED``. In release
1.0 both addresses read 0, as every unlisted address does, so software can
tell the releases apart by reading ``REVISION``. Release 1.2 is the 1,200 MHz
grade of release 1.1, a layout of the same RTL for a ``clk`` of 833 ps, and
``REVISION`` reads 0x00000101 in it too. The two behave alike at every port,
cycle for cycle, so no register tells them apart. Release 1.3 is release 1.2
laid out again with spare cells, with the same RTL, and reads 0x00000101 as
well. Release 1.4 adds the clear of the counters, and ``REVISION`` reads
0x00000104 in it.

``LLR_TABLE``, ``OFFSET``, ``MAX_ITER`` and ``GIVE_UP`` are copied into
per-codeword registers when the first beat of a codeword is accepted. A write
that completes before that cycle applies to that codeword. A later write
applies from the next codeword on, and never to a codeword in progress. A
read returns the register, not the copy.

After a core reset the registers hold the reset values above, which form a
complete configuration, so a codeword that arrives before software writes them
again is decoded with the reset table (LLRs 7, 5, 3, 1, -1, -3, -5 and -7 for
codes 0 to 7). A table of zeros would give every codeword the all-zero payload
and mark it converged, since the all-zero word satisfies every check, so
software must not write one.

Clearing the counters
~~~~~~~~~~~~~~~~~~~~~

In release 1.4 a write of any value to ``CODEWORDS`` (0x08) clears
``CODEWORDS``, ``FAILURES``, ``ITERATIONS`` and ``DEC_CYCLES``. In releases
1.0 to 1.3 the write is ignored. The value written does not matter, and the
write is acknowledged like any other. ``CORRECTED``, ``LAST_STATUS``, the
configuration registers, their per-codeword copies and the ``stat_*`` outputs
are not changed by it. Use the clear to start a count, for example after
changing the configuration, without a core reset, which would abandon the
codeword in the block.

The clear takes effect at the rising ``clk`` edge at which the core side
performs the write. As for every access, this is the third rising ``clk`` edge
after edge R, or the fourth when edge R falls in the synchronizer's window
(see Access latency). The counters read 0 from just after that edge and then
count the decodes that stop after it. A decode that stops at that same edge is
not counted, because the clear wins over the update. The decode still updates
``LAST_STATUS``, ``CORRECTED`` and the ``stat_*`` outputs at that edge. A
decode that stops at an earlier edge is counted and cleared. A decode's stop
edge is the edge at which it updates ``LAST_STATUS`` and the ``stat_*``
outputs.

A read of the counters followed by a clear is not atomic. A decode that stops
after the read of ``CODEWORDS`` and before the clear is lost from the
statistics. Four reads and a write take at least 40 ``reg_clk`` cycles, 160
``clk`` cycles at 1.0 GHz and 192 at 1.2 GHz, so at one codeword in about
5,500 cycles about one such sample in 34 (29 at 1.2 GHz) loses a decode. To
take interval statistics, read the counters without clearing them and take
the difference of two samples modulo 2\ :sup:`32`, as in releases 1.0 to 1.3.
The wrap then does no harm as long as the samples are less than
2\ :sup:`32` decode cycles apart (about 3.5 s of decoding at 1.2 GHz).

A clear meets the resets by the rules of the section Resets, as any write
does:

* Core reset. The reset clears the counters itself. A clear raised while the
  core is in reset is performed after it. A clear in flight when the reset
  arrives is acknowledged once and performed after the reset or not at all.
  The core side performs an access before the ``reg_ack`` that answers it
  rises, so a decode that starts after the release is always counted.
* Register-port reset. A clear that the core side has not seen when the
  front end resets is not performed, and the counters keep counting. One that
  it has performed is not performed again, unless the requester holds
  ``reg_req`` high through the reset. The front end then takes it as a new
  request from ``reg_clk`` edge B + 7 on, and the core side performs the clear
  again. A decode that stops between the two clears is lost, as between a
  read and a clear.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, in both
directions, so the core reset needs ``clk`` to run. Count the rising ``clk``
edges from the first one at which the synchronizer's first stage samples
``rst_n`` low (edge A). Edge A is the first edge after the fall, or the second
when the fall meets the first stage's setup or hold window:

* ``in_ready`` and ``out_valid`` are driven low by the synchronizer's
  registers from just after edge A + 1, and stay low until the logic leaves
  reset (see the release below). Like every output, they change only just
  after a rising ``clk`` edge, so the sender's and the receiver's setup times
  hold through the reset.
* A beat taken at edge A + 1 or earlier is taken by the loader and belongs to
  the codeword that the reset abandons. The same holds for a payload beat.
* The core's registers take their reset values at edge A + 3, so the status
  outputs are 0 from just after that edge. A codeword in the block is
  abandoned, partly loaded, decoding or partly unloaded. The registers,
  counters and status return to their reset values.

``rst_n`` must be low across at least two rising ``clk`` edges. A shorter pulse
may be missed, and a pulse that is seen, even at one edge only, resets the
whole core by these rules. At power-on, hold ``rst_n`` low for at least four
rising ``clk`` edges. The stream handshakes are then unknown until just after
edge A + 1, and the status until just after edge A + 3.

Release is counted the same way, from the first edge B at which the first stage
samples ``rst_n`` high. The core leaves reset at edge B + 3, and ``in_ready``
rises just after that edge. The next beat accepted is beat 0 of
a new codeword, and a payload that was partly sent is never resumed.

A register access that meets a core reset is completed after the reset and
acknowledged exactly once:

* A request that the core side has not performed before edge A + 3 waits, and
  is performed once the core is out of reset.
* If the core reset arrives while the access is in flight, the access is
  still acknowledged exactly once. The core side performs it again when it
  sees the request after the reset ends. A read then returns either the value
  before the reset or the value after it, and a write takes effect after the
  reset or is lost, depending on whether the request is still seen after the
  reset. The testbench must accept both outcomes.
* If ``rst_n`` falls after ``reg_ack`` rose, the handshake completes
  normally. An acknowledged write is undone by the reset.

Register-port reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register-port reset resets only the front end. ``reg_rst_n`` is
synchronized to ``reg_clk`` in the same way as ``rst_n`` is to ``clk``, with
edges counted on ``reg_clk``. ``reg_ack`` and ``reg_rdata`` are driven low by the
synchronizer's registers from just after edge A + 1, and the front end takes
its reset state at edge A + 3. After the release, ``reg_ack`` stays low until
the front end has left reset at edge B + 3 and taken a new request.
``reg_rst_n`` must be low across at least two rising ``reg_clk`` edges, and at
power-on for at least four. As for ``rst_n``, a pulse that is seen, even at one
edge only, resets the whole front end. An access in
progress is abandoned, and its ``reg_ack`` can be seen high at edge A + 1 at
the latest. Whether the access was performed depends on its phase at edge
A + 3:

========================================= =========================================
Phase at the reset                        Outcome
========================================= =========================================
``reg_req`` not yet seen by the core      not performed
held by the core side after a core reset  performed once at ``clk`` edge B + 35 if
                                          that edge is no later than the second
                                          ``clk`` edge after A + 3, otherwise not
                                          performed
performed, ``reg_ack`` not yet raised     performed once, a write takes effect
``reg_ack`` high or falling               performed once, handshake abandoned
========================================= =========================================

After the reset the front end waits until the core side has finished the
abandoned access, and then takes ``reg_req``, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` as they are then, as a new request. A requester
that keeps ``reg_req`` high through the reset therefore has its access
performed again.

Order of requests on one resource
---------------------------------

* Only one register access is in flight at a time, so accesses are performed
  in the order of their handshakes.
* A register write and a codeword's first beat in the same cycle: the copy
  takes the value before the write.
* A clear of the counters and a decode's stop at the same ``clk`` edge
  (release 1.4): the clear wins, and the decode is not counted.
* A register read and a decode's stop at the same ``clk`` edge: the read
  returns the value before the stop.
* The core reset and a stream beat: a beat taken at edge A + 1 or earlier
  belongs to the abandoned codeword, and no beat is taken after edge A + 1.
* A core reset and a register-port reset together: each side resets, and the
  access in progress is abandoned and not performed again unless ``reg_req``
  is still high after both resets end.

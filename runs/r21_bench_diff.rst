r21: bench diff, hunk by hunk
=============================

The change of run r21 (commit 8e8c481) to ``tb/lastovo_tb.sv``, as
``git diff -U2 79704d7 8e8c481 -- tb/lastovo_tb.sv`` prints it, each hunk with
its reason. The hunks that count the core and register-port reset edges keep
every check and make none looser than the interface description: hunks 9 and 11
end the handshake checks at the earlier of two edges that may sample a rise,
where the old count ran one edge past what the description allows.

Release 1.0
-----------

Hunk 1. The bench keeps both clocks' half periods and reg_clk's start in whole picoseconds, so that its own predictions of edge times are exact.

.. code-block:: diff

    @@ -103,4 +103,7 @@ module lastovo_tb;
       real reg_phase;
       real reg_skew;
    +  int clk_half_ps;
    +  int reg_half_ps;
    +  int reg_start_ps;
       bit setup_done = 1'b0;
     

Hunk 2. The 50 ps window stands for the synchronizer's setup and hold, which do not scale with the periods. The comment now says that both edges are allowed, as the monitors below do.

.. code-block:: diff

    @@ -141,6 +144,7 @@ module lastovo_tb;
     
       // Core reset sequence seen at the ports
    -  // A fall or rise within RESET_CLOSE_NS before a clock edge may be sampled at that edge or at the
    -  // next one, so the checks then count from the later edge.
    +  // A level that changes within RESET_CLOSE_NS before a clock edge may be sampled by a synchronizer
    +  // at that edge or at the next one, so the checks then allow both. The window stands for the
    +  // flops' setup and hold with some skew, which do not scale with the clock periods.
       localparam real RESET_CLOSE_NS = 0.05;
       bit core_sequence;

Hunk 3. State for the sender fix of hunk 13.

.. code-block:: diff

    @@ -151,4 +155,5 @@ module lastovo_tb;
       int core_rise_edges;
       int abandon_count;
    +  bit abandon_due;
       real rst_fall_time = -1.0e9;
       real rst_rise_time = -1.0e9;

Hunk 4. Crossing state: the two reset edges that the latency ranges count from (core side ready after clk edge B + 34, front end from reg_clk edge B + 7), the armed checks, the ranges and the phase record.

.. code-block:: diff

    @@ -227,4 +232,36 @@ module lastovo_tb;
       real reg_rst_rise_time = -1.0e9;
     
    +  // Register-port crossing
    +  // The core side performs a request from clk edge B + 35 of a core reset on, and the front end
    +  // takes one from reg_clk edge B + 7 of a register-port reset on.
    +  localparam real REG_PERIOD_NS = 4.0;
    +  localparam int READY_RELEASE_EDGES = 34;
    +  localparam int FRONT_RELEASE_EDGES = 7;
    +  localparam int PHASE_BINS = 20;
    +  bit ready_armed;
    +  bit release_armed;
    +  int ready_edges_min;
    +  int ready_edges_max;
    +  int release_edges_min;
    +  int release_edges_max;
    +  bit access_open;
    +  bit access_steady;
    +  bit access_phase_due;
    +  int access_edges;
    +  int reg_edge_count;
    +  int phase_seen [int];
    +  int phase_bins [PHASE_BINS];
    +  int requests_taken;
    +  int steady_accesses;
    +  int steady_min;
    +  int steady_max;
    +  int ack_edges_min;
    +  int ack_edges_max;
    +  int core_release_edges;
    +  int ready_reg_edges = -1;
    +  int release_reg_edges = -1;
    +  int ready_wait_edges = -1;
    +  int release_wait_edges = -1;
    +
       // Expected counters
       longint expect_codewords;

Hunk 5. clk's half period is rounded to even picoseconds, so every clk edge falls on an even picosecond.

.. code-block:: diff

    @@ -288,9 +325,11 @@ module lastovo_tb;
     
       // Clock generators
    +  // clk edges fall on even picoseconds and reg_clk edges on odd ones, so that no two edges share a
    +  // time step and the simulators order them alike.
       initial begin
         clk = 1'b0;
         wait (setup_done);
         forever begin
    -      #(clk_period / 2.0);
    +      #(clk_half_ps / 1000.0);
           if (!clk)
             clk_rise_time = $realtime;

Hunk 6. reg_clk no longer starts 1.63 clk periods in at 4.0 ns. pick_clocks() takes a period 0.2% to 0.8% above or below 4.0 ns and a start phase from the seed and the run name, rejects periods whose edges would visit fewer than 50 phases of clk, and starts reg_clk on an odd picosecond. even_ps() rounds the bench's own delays to even picoseconds, so that an input driven after an edge of one clock never lands on an edge of the other.

.. code-block:: diff

    @@ -299,18 +338,63 @@ module lastovo_tb;
       end
     
    -  // Start reg_clk at a phase that no clk edge shares, since the clocks are asynchronous.
       initial begin
         reg_clk = 1'b0;
         wait (setup_done);
    -    #(reg_phase);
    +    #(reg_start_ps / 1000.0);
         forever begin
           reg_rise_time = $realtime;
           reg_clk = 1'b1;
    -      #(reg_period / 2.0);
    +      #(reg_half_ps / 1000.0);
           reg_clk = 1'b0;
    -      #(reg_period / 2.0);
    +      #(reg_half_ps / 1000.0);
         end
       end
     
    +  // Round a delay to an even number of picoseconds
    +  // Inputs then change on the parity of the clock edge that they follow, never at an edge of the
    +  // other clock.
    +  function automatic real even_ps(input real delay);
    +    return 2.0 * $rtoi(delay * 500.0 + 0.5) / 1000.0;
    +  endfunction
    +
    +  // Pick reg_clk's period and start from the seed and the run
    +  // The period stays within 1% of REG_PERIOD_NS and is no whole number of clk periods, so that its
    +  // edges walk through every phase of clk in steps of a few picoseconds.
    +  function automatic void pick_clocks();
    +    logic [31:0] state;
    +    int permille;
    +    int clk_ps;
    +    int common;
    +    clk_half_ps = 2 * int'(clk_period * 250.0);
    +    clk_ps = 2 * clk_half_ps;
    +    clk_period = clk_ps / 1000.0;
    +    state = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
    +    foreach (test_name[i])
    +      state = (state ^ test_name[i]) * 32'h01000193;
    +    for (int round = 0; round < 4; round++)
    +      state = state ^ (state << 13) ^ (state >> 17) ^ (state << 5);
    +    permille = 2 + state[2:0] % 7;
    +    if (state[3])
    +      permille = -permille;
    +    reg_half_ps = int'(REG_PERIOD_NS * 500.0 * (1.0 + permille / 1000.0));
    +    forever begin
    +      int a;
    +      int b;
    +      a = 2 * reg_half_ps;
    +      b = clk_ps;
    +      while (b != 0) begin
    +        common = a % b;
    +        a = b;
    +        b = common;
    +      end
    +      if (clk_ps / a >= 50)
    +        break;
    +      reg_half_ps++;
    +    end
    +    reg_period = reg_half_ps / 500.0;
    +    reg_start_ps = clk_half_ps + 1 + 2 * int'(state[31:8] % clk_half_ps);
    +    reg_phase = (reg_start_ps - clk_half_ps) / 1000.0;
    +  endfunction
    +
       // Stream and status monitor
       always @(posedge clk) begin : monitor

Hunk 7. The clk monitor counts the edges since rst_n was last sampled low and marks the reg_clk edge count at clk edge B + 34, for the range of a request held through a core reset.

.. code-block:: diff

    @@ -322,4 +406,9 @@ module lastovo_tb;
         bit payload_before;
         clk_cycle++;
    +
    +    // Mark the reg_clk edges seen by clk edge B + 34 of a core reset
    +    core_release_edges = rst_n === 1'b1 ? core_release_edges + 1 : 0;
    +    if (core_release_edges == READY_RELEASE_EDGES + 1)
    +      ready_reg_edges = reg_edge_count;
         gate_check_edge();
         gate_expect = GATE_EITHER;

Hunk 8. The sender fix of hunk 13 needs to know when edge A + 1 of a reset is still to come.

.. code-block:: diff

    @@ -346,4 +435,5 @@ module lastovo_tb;
           after_a = core_fall_edges - int'(core_fall_late);
           after_b = core_rise_edges - int'(core_rise_late);
    +      abandon_due = core_sequence && after_a < 2;
           gate_expect_edge(after_a, after_b);
           load_before = load_state;

Hunk 9. Fix of test=core_reset. After a rise within the window the old monitor counted edge B from the later of the two edges that may sample it, and so required in_ready and out_valid low one edge longer than the interface description allows when the earlier edge samples it (as the simulators do). The check now ends at the earlier edge B, so it is as strict as the description at both edges. The transfers are still followed at every edge.

.. code-block:: diff

    @@ -366,10 +456,11 @@ module lastovo_tb;
     
             // Check the handshakes from just after edge A + 1 to just after edge B + 2
    -        // A transfer made all the same is followed, so that later checks still hold.
    +        // After a late rise edge B is the earlier of the two edges that may sample it. A transfer
    +        // made all the same is followed, so that later checks still hold.
             if (after_a >= 3) begin
    -          if (in_ready !== 1'b0)
    +          if (in_ready !== 1'b0 && core_rise_edges <= 4)
                 repeated_fault(FAULT_HANDSHAKE, $sformatf("in_ready is %b at %s of a core reset, expected 0 from just after A + 1 to just after B + 2",
                                                           in_ready, reset_edge_name(after_a, after_b)));
    -          if (out_valid !== 1'b0)
    +          if (out_valid !== 1'b0 && core_rise_edges <= 4)
                 repeated_fault(FAULT_HANDSHAKE, $sformatf("out_valid is %b at %s of a core reset, expected 0 from just after A + 1",
                                                           out_valid, reset_edge_name(after_a, after_b)));

Hunk 10. The register-port monitor counts every reg_clk edge, records the phase of clk at the edge that takes each steady request, and counts the edges from each request to its acknowledge, which check_latency() judges.

.. code-block:: diff

    @@ -629,4 +720,25 @@ module lastovo_tb;
         int after_a;
         int after_b;
    +    int phase_ps;
    +    reg_edge_count++;
    +
    +    // Record the phase of clk at the edge that takes a request
    +    if (access_phase_due) begin
    +      phase_ps = int'(($realtime - clk_rise_time) * 1000.0);
    +      phase_seen[phase_ps] = 1;
    +      phase_bins[phase_ps * PHASE_BINS / (2 * clk_half_ps)]++;
    +      requests_taken++;
    +      access_phase_due = 1'b0;
    +    end
    +
    +    // Count the edges from a request to the first that sees its acknowledge
    +    if (access_open) begin
    +      access_edges++;
    +      if (reg_ack === 1'b1) begin
    +        access_open = 1'b0;
    +        check_latency();
    +      end
    +    end
    +
         if (monitor_on) begin
           low = reg_rst_n !== 1'b1;

Hunk 11. The same fix as hunk 9 for the register-port reset.

.. code-block:: diff

    @@ -670,5 +782,6 @@ module lastovo_tb;
           if (port_sequence && after_a >= 3) begin
             // Check the handshake from just after edge A + 1 to just after edge B + 2
    -        if (reg_ack !== 1'b0 || reg_rdata !== '0)
    +        // After a late rise edge B is the earlier of the two edges that may sample it.
    +        if (port_rise_edges <= 4 && (reg_ack !== 1'b0 || reg_rdata !== '0))
               repeated_fault(FAULT_HANDSHAKE, $sformatf("reg_ack %b, reg_rdata %h at %s of a register-port reset, expected 0 from just after A + 1 to just after B + 2",
                                                         reg_ack, reg_rdata, reset_edge_name(after_a, after_b)));

Hunk 12. reg_raise() opens the access for the monitor. port_steady() says whether both sides are out of reset and settled. set_ranges() derives the three ranges from the two periods for any phase, check_latency() checks them (the two armed ones once each), and report_crossing() prints the phases and latencies seen.

.. code-block:: diff

    @@ -1130,4 +1243,88 @@ module lastovo_tb;
         ack_expected = 1'b1;
         raise_time = $realtime;
    +    access_open = 1'b1;
    +    access_edges = 0;
    +    access_steady = port_steady();
    +    access_phase_due = access_steady;
    +    if (release_armed)
    +      release_reg_edges = reg_edge_count;
    +  endtask
    +
    +  // Tell whether both sides of the register port are out of reset and settled
    +  function automatic bit port_steady();
    +    return rst_n === 1'b1 && reg_rst_n === 1'b1 && !core_sequence && !port_sequence
    +           && $realtime - rst_rise_time > (READY_RELEASE_EDGES + 2) * clk_period + 3 * reg_period
    +           && $realtime - reg_rst_rise_time > (FRONT_RELEASE_EDGES + 2) * reg_period;
    +  endfunction
    +
    +  // Ranges of the register-port crossing at the bench's periods, for any phase
    +  // A request taken at reg_clk edge R is performed at the third clk edge after R, or the fourth when
    +  // R meets the window, and its completion rises just after it. The requester sees reg_ack five
    +  // reg_clk edges after the edge that first samples the completion.
    +  function automatic void set_ranges();
    +    real window;
    +    window = RESET_CLOSE_NS;
    +    ack_edges_min = 6 + int'($floor(2.0 * clk_period / reg_period));
    +    ack_edges_max = 6 + int'($floor((3.0 * clk_period + 2.0 * window) / reg_period));
    +
    +    // Core readiness rises just after clk edge B + 34, and the front end samples it at the first
    +    // reg_clk edge after that or at the second. It takes a waiting request two edges later.
    +    ready_edges_min = 8;
    +    ready_edges_max = 9;
    +
    +    // Both resets released together with the request
    +    // The front end takes it from edge B + 7, at the earliest the eighth reg_clk edge after the
    +    // release. Clk edge B + 34 comes 34 to 35 clk periods after the release, plus the window.
    +    release_edges_min = 1 + FRONT_RELEASE_EDGES + 5;
    +    release_edges_min = max_int(release_edges_min,
    +                                int'($floor(READY_RELEASE_EDGES * clk_period / reg_period)) + 8);
    +    release_edges_max = max_int(2 + FRONT_RELEASE_EDGES + 5,
    +                                int'($floor(((READY_RELEASE_EDGES + 1) * clk_period + window) / reg_period)) + 10);
    +  endfunction
    +
    +  function automatic int max_int(input int a, input int b);
    +    return a > b ? a : b;
    +  endfunction
    +
    +  // Check an acknowledge against the ranges of the crossing
    +  task automatic check_latency();
    +    if (access_steady && rst_fall_time < raise_time && reg_rst_fall_time < raise_time) begin
    +      steady_accesses++;
    +      if (steady_accesses == 1 || access_edges < steady_min)
    +        steady_min = access_edges;
    +      if (steady_accesses == 1 || access_edges > steady_max)
    +        steady_max = access_edges;
    +      if (access_edges < ack_edges_min || access_edges > ack_edges_max)
    +        error($sformatf("reg_ack seen at reg_clk edge %0d after the request (address %h), expected %0d to %0d",
    +                        access_edges, reg_addr, ack_edges_min, ack_edges_max));
    +    end
    +    if (ready_armed) begin
    +      ready_armed = 1'b0;
    +      ready_wait_edges = reg_edge_count - ready_reg_edges;
    +      note($sformatf("request waiting on a core reset acknowledged at reg_clk edge %0d after clk edge B + %0d, expected %0d to %0d",
    +                     ready_wait_edges, READY_RELEASE_EDGES, ready_edges_min, ready_edges_max));
    +      if (ready_wait_edges < ready_edges_min || ready_wait_edges > ready_edges_max)
    +        error($sformatf("request waiting on a core reset acknowledged at reg_clk edge %0d after clk edge B + %0d, expected %0d to %0d",
    +                        ready_wait_edges, READY_RELEASE_EDGES, ready_edges_min, ready_edges_max));
    +    end
    +    if (release_armed) begin
    +      release_armed = 1'b0;
    +      release_wait_edges = reg_edge_count - release_reg_edges;
    +      note($sformatf("request raised at the release of both resets acknowledged at reg_clk edge %0d after it, expected %0d to %0d",
    +                     release_wait_edges, release_edges_min, release_edges_max));
    +      if (release_wait_edges < release_edges_min || release_wait_edges > release_edges_max)
    +        error($sformatf("request raised at the release of both resets acknowledged at reg_clk edge %0d after it, expected %0d to %0d",
    +                        release_wait_edges, release_edges_min, release_edges_max));
    +    end
    +  endtask
    +
    +  // Report the crossing's phases and latencies
    +  task automatic report_crossing();
    +    int filled;
    +    filled = 0;
    +    foreach (phase_bins[i])
    +      filled += phase_bins[i] > 0;
    +    $display("register port: %0d steady requests taken at %0d phases of clk (%0d of %0d bins), acknowledged at reg_clk edge %0d to %0d after the request, expected %0d to %0d",
    +             requests_taken, phase_seen.num(), filled, PHASE_BINS, steady_min, steady_max, ack_edges_min, ack_edges_max);
       endtask
     

Hunk 13. A sender that starts after the release of a reset whose fall came within the window, and so whose edge A + 1 comes after the release, kept being abandoned at that edge A + 1. The test then waited for a payload that could not come. The epoch now counts that abandon in advance.

.. code-block:: diff

    @@ -1280,5 +1477,8 @@ module lastovo_tb;
       task automatic send_beats(input int word, input int first, input int last, input bit with_last, input int gap_pct);
         int epoch;
    -    epoch = abandon_count;
    +
    +    // A sender that starts after the release keeps its codeword when edge A + 1 of that reset is
    +    // still to come, as it is after a late fall.
    +    epoch = abandon_count + int'(abandon_due && rst_n === 1'b1);
         sender_word = word;
         sender_taken = 0;

Hunk 14. The sender compared the abandon count for inequality at a clk edge at which the monitor could increment it in the same time step, so the order of the two processes decided. With the count taken in advance (hunk 13) only a later abandon may end the sender.

.. code-block:: diff

    @@ -1292,5 +1492,5 @@ module lastovo_tb;
               repeat (random_below(60)) @(posedge clk);
             clk_edges(1);
    -        if (abandon_count != epoch) begin
    +        if (abandon_count > epoch) begin
               in_valid = 1'b0;
               in_last = 1'b0;

Hunk 15. As hunk 14, for the offer loop.

.. code-block:: diff

    @@ -1308,5 +1508,5 @@ module lastovo_tb;
             if (in_ready === 1'b1)
               break;
    -        if (abandon_count != epoch) begin
    +        if (abandon_count > epoch) begin
               #(clk_skew);
               in_valid = 1'b0;

Hunk 16. Delay rounded to even picoseconds (hunk 6).

.. code-block:: diff

    @@ -1384,5 +1584,5 @@ module lastovo_tb;
       task automatic core_reset_release_at(input real phase);
         @(posedge clk);
    -    #(clk_period * phase);
    +    #(even_ps(clk_period * phase));
         rst_n = 1'b1;
       endtask

Hunk 17. Fixed 300 ps before the edge became 0.3 of the clk period, which is 300 ps at 1.0 ns.

.. code-block:: diff

    @@ -1653,5 +1853,5 @@ module lastovo_tb;
       endtask
     
    -  // Assert the core reset 300 ps before an edge at which a transfer is offered
    +  // Assert the core reset 0.3 of a period before an edge at which a transfer is offered
       // That edge is edge A, and the transfer must still be made at it.
       task automatic reset_on_transfer(input bit output_side);

Hunk 18. As hunk 17, and rounded.

.. code-block:: diff

    @@ -1660,5 +1860,5 @@ module lastovo_tb;
         forever begin
           @(posedge clk);
    -      #(clk_period - 0.3);
    +      #(even_ps(clk_period * 0.7));
           if (output_side ? (out_valid === 1'b1 && out_ready === 1'b1) : (in_valid === 1'b1 && in_ready === 1'b1))
             break;

Hunk 19. Message of hunk 17's change.

.. code-block:: diff

    @@ -1669,5 +1869,5 @@ module lastovo_tb;
         @(posedge clk);
         if (output_side ? (out_valid !== 1'b1 || out_ready !== 1'b1) : (in_valid !== 1'b1 || in_ready !== 1'b1))
    -      error($sformatf("rst_n fell 300 ps before edge A while %s was offered, and it is not taken at edge A", side));
    +      error($sformatf("rst_n fell 0.3 of a period before edge A while %s was offered, and it is not taken at edge A", side));
         #(clk_skew);
       endtask

Hunk 20. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1716,5 +1916,5 @@ module lastovo_tb;
         forever begin
           @(posedge clk);
    -      #(clk_period * 0.3);
    +      #(even_ps(clk_period * 0.3));
           if (output_side ? out_valid === 1'b1 : (in_valid === 1'b1 && in_ready === 1'b1))
             break;

Hunk 21. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1733,5 +1933,5 @@ module lastovo_tb;
         if (!output_side && (in_valid !== 1'b1 || in_ready !== 1'b1))
           error("rst_n fell 0.3 of a period after the edge before edge A while an input beat was offered, and it is not taken at edge A");
    -    #(clk_period * 0.3);
    +    #(even_ps(clk_period * 0.3));
         rst_n = 1'b1;
     

Hunk 22. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1739,5 +1939,5 @@ module lastovo_tb;
         if (output_side) begin
           repeat (2) @(posedge clk);
    -      #(clk_period * 0.3);
    +      #(even_ps(clk_period * 0.3));
           out_ready = 1'b1;
           sink_mode = mode;

Hunk 23. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1781,5 +1981,5 @@ module lastovo_tb;
               wait (load_state != 0 && in_beat > mark);
               repeat (offset - 1) @(posedge clk);
    -          #(clk_period * 0.3);
    +          #(even_ps(clk_period * 0.3));
               core_reset_assert();
               repeat (held - 1) @(posedge clk);

Hunk 24. Comment of hunk 17's change.

.. code-block:: diff

    @@ -1829,5 +2029,5 @@ module lastovo_tb;
         end
     
    -    // Reset during load, 300 ps before an edge that takes a beat
    +    // Reset during load, 0.3 of a period before an edge that takes a beat
         note("core reset during load");
         fork

Hunk 25. Comment of hunk 17's change.

.. code-block:: diff

    @@ -1872,5 +2072,5 @@ module lastovo_tb;
         check_last_status(0);
     
    -    // Reset during unload, 300 ps before an edge that takes a payload beat
    +    // Reset during unload, 0.3 of a period before an edge that takes a payload beat
         note("core reset during unload");
         send_word(1, 0);

Hunk 26. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1909,5 +2109,5 @@ module lastovo_tb;
                 wait (load_state == 1 && in_beat >= 30 + 45 * step);
               @(posedge clk);
    -          #(clk_period * fall_phase);
    +          #(even_ps(clk_period * fall_phase));
               core_reset_assert();
               repeat (held - 1) @(posedge clk);

Hunk 27. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -1934,5 +2134,5 @@ module lastovo_tb;
               wait (load_state == 1);
               clk_edges(delay);
    -          #(clk_period * random_below(100) / 100.0);
    +          #(even_ps(clk_period * random_below(100) / 100.0));
               core_reset_assert();
             end

Hunk 28. 0.1 ns after the raise became 2.5% of the reg_clk period (0.1 ns at 4.0 ns), so the reset still falls between two reg_clk edges at any period.

.. code-block:: diff

    @@ -2077,7 +2277,7 @@ module lastovo_tb;
             #(reg_skew);
             reg_raise(1'b1, ADDR_MAX_ITER, 32'h31);
    -        #(0.1);
    +        #(even_ps(reg_period * 0.025));
             reg_rst_n = 1'b0;
    -        #(0.1);
    +        #(even_ps(reg_period * 0.025));
             reg_lower();
             expect_no_ack("port reset before the core");

Hunk 29. 1 ns after reg_req falls became a quarter of the reg_clk period (1 ns at 4.0 ns); the check that reg_ack is still high then is unchanged.

.. code-block:: diff

    @@ -2122,7 +2322,7 @@ module lastovo_tb;
             reg_wait_ack(1'b1, 100, second, value);
             reg_lower();
    -        #(1.0);
    +        #(even_ps(reg_period * 0.25));
             if (reg_ack !== 1'b1)
    -          error("reg_ack fell within 1 ns of reg_req, the falling phase was not reached");
    +          error("reg_ack fell within a quarter reg_clk period of reg_req, the falling phase was not reached");
             reg_rst_n = 1'b0;
             reg_edges(2);

Hunk 30. Comment of hunk 31's change.

.. code-block:: diff

    @@ -2163,5 +2363,5 @@ module lastovo_tb;
         check_last_status(0);
     
    -    // Register-port reset at eight phases while reg_ack is high, then 300 ps before the edge that sees it
    +    // Register-port reset at eight phases while reg_ack is high, then 0.075 of a period before the edge that sees it
         // Every fall comes before the first edge that sees reg_ack, so that edge is edge A and the
         // requester must see the acknowledge there.

Hunk 31. The nine register-port reset phases were fixed times that assume a 4.0 ns reg_clk. They are now the same fractions of the period.

.. code-block:: diff

    @@ -2170,6 +2370,6 @@ module lastovo_tb;
           real rise_phase;
           logic [31:0] written;
    -      fall_delay = step < 8 ? 0.05 + 0.5 * step : reg_period - 0.3;
    -      rise_phase = 0.05 + 0.5 * ((3 * step + 5) % 8);
    +      fall_delay = reg_period * (step < 8 ? 0.0125 + 0.125 * step : 0.925);
    +      rise_phase = reg_period * (0.0125 + 0.125 * ((3 * step + 5) % 8));
           written = 32'h40 + step;
           note($sformatf("register-port reset %0.2f ns after reg_ack rose, released %0.2f ns after an edge", fall_delay, rise_phase));

Hunk 32. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -2179,5 +2379,5 @@ module lastovo_tb;
           reg_raise(1'b1, ADDR_MAX_ITER, written);
           @(posedge reg_ack);
    -      #(fall_delay);
    +      #(even_ps(fall_delay));
           reg_rst_n = 1'b0;
     

Hunk 33. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -2190,5 +2390,5 @@ module lastovo_tb;
           reg_edges(2);
           @(posedge reg_clk);
    -      #(rise_phase);
    +      #(even_ps(rise_phase));
           reg_rst_n = 1'b1;
           expect_no_ack("register-port reset with reg_ack high");

Hunk 34. 1 ns became a quarter of the reg_clk period, as in hunk 29.

.. code-block:: diff

    @@ -2236,5 +2436,5 @@ module lastovo_tb;
         #(reg_skew);
         reg_raise(1'b0, ADDR_GIVE_UP, '0);
    -    #(1.0);
    +    #(even_ps(reg_period * 0.25));
         core_reset_assert();
         clk_edges(5);

Hunk 35. The core reset of first_cycle's second section is held three reg_clk edges longer, so that the front end has seen the core side leave readiness and holds the request (the case that the range of 8 or 9 edges after clk edge B + 34 covers). The check is armed at the release.

.. code-block:: diff

    @@ -2327,13 +2527,17 @@ module lastovo_tb;
     
         // Core reset alone, with a beat and a request at its release
    +    // The reset is held until the front end has seen the core side leave readiness, so that the
    +    // request waits in the front end for the core side to become ready again.
         note("accesses in the first cycle after a core reset");
         core_reset_assert();
         clk_edges(4);
    +    reg_edges(3);
         present_first_beat(1);
         fork
           begin
             @(posedge clk);
    -        #(clk_period * 0.45);
    +        #(even_ps(clk_period * 0.45));
             rst_n = 1'b1;
    +        ready_armed = 1'b1;
             reg_raise(1'b0, ADDR_MAX_ITER, '0);
             send_word(1, 0);

Hunk 36. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -2353,5 +2557,5 @@ module lastovo_tb;
         clk_edges(4);
         @(posedge clk);
    -    #(clk_period * 0.45);
    +    #(even_ps(clk_period * 0.45));
         rst_n = 1'b1;
         reg_raise(1'b1, ADDR_MAX_ITER, 32'h5A);

Hunk 37. The range check of a request raised as both resets are released is armed.

.. code-block:: diff

    @@ -2399,4 +2603,5 @@ module lastovo_tb;
         rst_n = 1'b1;
         reg_rst_n = 1'b1;
    +    release_armed = 1'b1;
         reg_raise(1'b0, ADDR_OFFSET, '0);
         fork

Hunk 38. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -2457,5 +2662,5 @@ module lastovo_tb;
             begin
               wait (load_state == 1 && in_beat >= 200);
    -          #(clk_period * 0.5);
    +          #(even_ps(clk_period * 0.5));
               core_reset_assert();
             end

Hunk 39. Delay rounded to even picoseconds.

.. code-block:: diff

    @@ -2463,5 +2668,5 @@ module lastovo_tb;
         end else begin
           send_beats(word, 0, 199, 1'b0, 0);
    -      #(clk_period * 0.5);
    +      #(even_ps(clk_period * 0.5));
           core_reset_assert();
           clk_edges(2);

Hunk 40. Fix of test=port_reset. The core reset pulse fell at a phase of the last clk period, computed as a delay from the last clk edge. Away from 1.0 ns that point could already have passed, which gave a negative delay (one simulator stopped, the other hung). It now falls at that phase of the next period once the point has passed.

.. code-block:: diff

    @@ -2593,6 +2798,9 @@ module lastovo_tb;
                 begin
                   // Core reset pulse
    +              // Fall at that phase of the last clk period, or of the next one once it has passed
                   repeat (start) @(posedge clk);
    -              #(clk_rise_time + clk_period * fall_phase - $realtime);
    +              if (clk_rise_time + even_ps(clk_period * fall_phase) <= $realtime)
    +                @(posedge clk);
    +              #(clk_rise_time + even_ps(clk_period * fall_phase) - $realtime);
                   core_reset_assert();
                   fall_time = $realtime;

Hunk 41. Initial values of the crossing state.

.. code-block:: diff

    @@ -2670,4 +2878,14 @@ module lastovo_tb;
         acks_seen = 0;
         ack_rises = 0;
    +    access_open = 1'b0;
    +    access_phase_due = 1'b0;
    +    ready_armed = 1'b0;
    +    release_armed = 1'b0;
    +    reg_edge_count = 0;
    +    requests_taken = 0;
    +    steady_accesses = 0;
    +    steady_min = 0;
    +    steady_max = 0;
    +    foreach (phase_bins[i]) phase_bins[i] = 0;
         monitor_on = 1'b0;
         core_sequence = 1'b0;

Hunk 42. Initial value of the sender fix's flag.

.. code-block:: diff

    @@ -2680,4 +2898,5 @@ module lastovo_tb;
         gate_count_checked = 1'b0;
         abandon_count = 0;
    +    abandon_due = 1'b0;
         clk_cycle = 0;
         foreach (fault_count[i]) fault_count[i] = 0;

Hunk 43. The run's setup picks the clocks, scales the input skews with their periods (20% of clk, 7.5% of reg_clk, which is 0.3 ns at 4.0 ns) and derives the ranges. The first line of a run now gives both periods and the start phase.

.. code-block:: diff

    @@ -2704,10 +2923,11 @@ module lastovo_tb;
         if (random_state == 0)
           random_state = 1;
    -    clk_skew = clk_period * 0.2;
    -    reg_period = 4.0;
    -    reg_phase = 1.63 * clk_period;
    -    reg_skew = 0.3;
    +    pick_clocks();
    +    clk_skew = even_ps(clk_period * 0.2);
    +    reg_skew = even_ps(reg_period * 0.075);
    +    set_ranges();
         setup_done = 1'b1;
    -    $display("run %s, seed %0d, %0d lanes, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, lanes, clk_period, reg_period);
    +    $display("run %s, seed %0d, %0d lanes, clk %0.3f ns, reg_clk %0.3f ns starting %0.3f ns after a clk edge",
    +             test_name, seed, lanes, clk_period, reg_period, reg_phase);
     
         case (test_name)

Hunk 44. Each run ends with the crossing report.

.. code-block:: diff

    @@ -2734,4 +2954,5 @@ module lastovo_tb;
         // Let late events show
         clk_edges(50);
    +    report_crossing();
         if (fault_count[FAULT_OFF_EDGE] > 4)
           error($sformatf("%0d output changes off a rising clock edge in all", fault_count[FAULT_OFF_EDGE]));


Release 1.1
-----------

``eco/bench.patch`` was made again from the new release 1.0 bench and the new
release 1.1 bench. The diff of the whole release 1.1 bench (old patched copy
against new, ``diff -U2``) has 54 hunks. The 44 above appear in it as well,
and these ten are its own, all in the probe of ``test=registers`` that
compares the edge at which ``CORRECTED`` changes with ``LAST_STATUS``. They are
numbered as in that diff.

Hunk 17. New helpers of the probe. cycle_at() counts the clk edges up to a time ahead, reg_edge_after() gives the next rising reg_clk edge after a time, reg_edge_in_cycle() says whether one falls in a given clk cycle, and probe_read() raises a read just before the reg_clk edge that falls in that cycle (edge R) and fails if no such edge comes or if it would be raised within the input skew of edge R. The old probe raised its read just after the reg_clk edge in the wanted clk cycle, so edge R came a reg_clk period later, a fixed number of clk cycles only while reg_clk was four clk periods.

.. code-block:: diff

    @@ -1739,16 +1939,62 @@
       endtask
     
    +  // Count the clk edges up to a time, which may lie ahead
    +  function automatic int cycle_at(input real at);
    +    longint last_ps;
    +    longint at_ps;
    +    last_ps = longint'(clk_rise_time * 1000.0 + 0.5);
    +    at_ps = longint'(at * 1000.0 + 0.5);
    +    return clk_cycle + int'((at_ps - last_ps) / (2 * clk_half_ps));
    +  endfunction
    +
    +  // Time of the first rising reg_clk edge after a time
    +  function automatic real reg_edge_after(input real at);
    +    longint first_ps;
    +    longint at_ps;
    +    longint period_ps;
    +    first_ps = longint'(reg_rise_time * 1000.0 + 0.5);
    +    at_ps = longint'(at * 1000.0 + 0.5);
    +    period_ps = 2 * reg_half_ps;
    +    return (first_ps + ((at_ps - first_ps) / period_ps + 1) * period_ps) / 1000.0;
    +  endfunction
    +
    +  // Tell whether a rising reg_clk edge falls in a clk cycle that lies ahead
    +  function automatic bit reg_edge_in_cycle(input int cycle);
    +    real cycle_start;
    +    cycle_start = clk_rise_time + (cycle - clk_cycle) * clk_period;
    +    return cycle_at(reg_edge_after(cycle_start)) == cycle;
    +  endfunction
    +
    +  // Raise a read just before the reg_clk edge that falls in a clk cycle
    +  // The request is taken at that edge (edge R), so the core side performs the read a fixed number of
    +  // clk edges after the cycle, whatever the phase of reg_clk.
    +  task automatic probe_read(input logic [7:0] addr, input int cycle, output logic [31:0] value);
    +    int edges;
    +    logic [31:0] ignored;
    +    while (cycle_at(reg_edge_after($realtime)) < cycle) begin
    +      @(posedge reg_clk);
    +      #(reg_skew);
    +    end
    +    if (cycle_at(reg_edge_after($realtime)) != cycle)
    +      error($sformatf("probe: no reg_clk edge in clk cycle %0d, the next is in %0d",
    +                      cycle, cycle_at(reg_edge_after($realtime))));
    +    if (reg_edge_after($realtime) - $realtime < reg_skew)
    +      error("probe: the request would be raised within reg_skew of edge R");
    +    reg_raise(1'b0, addr, '0);
    +    reg_wait_ack(1'b1, 100, edges, value);
    +    reg_lower();
    +    reg_wait_ack(1'b0, 100, edges, ignored);
    +  endtask
    +
       // Decode a codeword and read a register a number of clk edges before the edge that stops it
       // The stop is taken from stat_*, which the monitor sees change one edge after it. The first beat
    -  // is placed so that a reg_clk edge falls that many edges before the stop, as the decode time
    -  // measured on an earlier decode of the codeword predicts. With no lead, the decode time is
    -  // measured and nothing is read.
    -  task automatic probe_decode(input int word, input logic [7:0] addr, input int lead, input int ratio,
    -                              input int reg_phase_cycle, inout int decode_edges, output logic [31:0] value);
    +  // is placed so that a reg_clk edge falls in the clk cycle that many edges before the stop, as the
    +  // decode time measured on an earlier decode of the codeword predicts. With no lead, the decode
    +  // time is measured and nothing is read.
    +  task automatic probe_decode(input int word, input logic [7:0] addr, input int lead, inout int decode_edges,
    +                              output logic [31:0] value);
         int wanted;
         int raise_cycle;
         int stop_cycle;
    -    int edges;
    -    logic [31:0] ignored;
         value = '0;
         raise_cycle = -1;

Hunk 18. The first beat is placed at the first clk edge for which an edge R falls the wanted number of edges before the stop, found from the known reg_clk edges instead of from the whole-number ratio.

.. code-block:: diff

    @@ -1759,6 +2005,5 @@
         // Place the first beat
         if (lead >= 0) begin
    -      wanted = reg_phase_cycle - decode_edges + lead;
    -      while (((clk_cycle + 1 - wanted) % ratio + ratio) % ratio != 0)
    +      while (!reg_edge_in_cycle(clk_cycle + 1 + decode_edges - lead))
             clk_edges(1);
           wanted = clk_cycle + 1;

Hunk 19. The read is raised by probe_read() just before edge R.

.. code-block:: diff

    @@ -1772,14 +2017,7 @@
                 error($sformatf("probe: first beat taken at clk edge %0d, expected %0d", first_beat_cycle, wanted));
               raise_cycle = first_beat_cycle + decode_edges - lead;
    -          do
    -            @(posedge reg_clk);
    -          while (clk_cycle < raise_cycle);
    +          @(posedge reg_clk);
               #(reg_skew);
    -          if (clk_cycle != raise_cycle)
    -            error($sformatf("probe: no reg_clk edge at clk edge %0d, the nearest is at %0d", raise_cycle, clk_cycle));
    -          reg_raise(1'b0, addr, '0);
    -          reg_wait_ack(1'b1, 100, edges, value);
    -          reg_lower();
    -          reg_wait_ack(1'b0, 100, edges, ignored);
    +          probe_read(addr, raise_cycle, value);
             end
           end

Hunk 20. Comment of the method.

.. code-block:: diff

    @@ -1815,6 +2053,6 @@
     
       // Compare the edge at which CORRECTED changes with that of LAST_STATUS and stat_*
    -  // A read is performed a fixed number of clk edges after its request, because reg_clk's period is a
    -  // whole number of clk periods. Probe decodes find the longest lead before the stop at which a
    +  // A read is performed a fixed number of clk edges after the clk cycle of the reg_clk edge that
    +  // takes it, at any phase of reg_clk. Probe decodes find the longest lead before the stop at which a
       // LAST_STATUS read still returns the new value, by halving. CORRECTED must return the new value
       // at that lead and the old one at the next, so it changes at that same edge and holds until it.

Hunk 21. The ratio and the reg_clk phase in clk cycles are no longer used.

.. code-block:: diff

    @@ -1822,6 +2060,4 @@
         int words [2];
         int decode_edges [2];
    -    int ratio;
    -    int reg_phase_cycle;
         int latency;
         int raise_cycle;

Hunk 22. The precondition that reg_clk's period is a whole number of clk periods is removed with the method that needed it. It was the bench's own guard, not a check of the design, and probe_read() and the placement have their own guards (no edge R in the wanted cycle, first beat at another edge, a stop at another lead).

.. code-block:: diff

    @@ -1843,16 +2079,9 @@
           return;
         end
    -    ratio = int'(reg_period / clk_period);
    -    if (ratio < 2 || ratio * clk_period != reg_period) begin
    -      error($sformatf("probe: reg_clk's period %0.3f ns is not a whole number of clk periods", reg_period));
    -      return;
    -    end
    -
    -    // Measure the phase of reg_clk and the edges from a request to its acknowledge
    +    // Measure the clk edges from the edge that takes a request to its acknowledge
         port_claim();
         @(posedge reg_clk);
    -    reg_phase_cycle = clk_cycle % ratio;
         #(reg_skew);
    -    raise_cycle = clk_cycle;
    +    raise_cycle = cycle_at(reg_edge_after($realtime));
         reg_raise(1'b0, ADDR_LAST_STATUS, '0);
         reg_wait_ack(1'b1, 100, edges, value);

Hunk 23. The acknowledge latency is now counted from the clk cycle of edge R, and the note says so.

.. code-block:: diff

    @@ -1861,11 +2090,10 @@
         reg_wait_ack(1'b0, 100, edges, ignored);
         port_release();
    -    note($sformatf("probe: reg_clk edges at clk edges %0d modulo %0d, a read acknowledged %0d clk edges after its request",
    -                   reg_phase_cycle, ratio, latency));
    +    note($sformatf("probe: a read acknowledged up to %0d clk edges after the reg_clk edge that takes it", latency));
     
         // Measure the decode times
         foreach (words[i]) begin
           decode_edges[i] = -1;
    -      probe_decode(words[i], ADDR_LAST_STATUS, -1, ratio, reg_phase_cycle, decode_edges[i], value);
    +      probe_decode(words[i], ADDR_LAST_STATUS, -1, decode_edges[i], value);
           note($sformatf("probe: codeword %0d stops %0d clk edges after its first beat", words[i], decode_edges[i]));
         end

Hunk 24. Call without the removed arguments.

.. code-block:: diff

    @@ -1878,5 +2106,5 @@
         while (high - low > 1) begin
           middle = (low + high) / 2;
    -      probe_decode(words[next], ADDR_LAST_STATUS, middle, ratio, reg_phase_cycle, decode_edges[next], value);
    +      probe_decode(words[next], ADDR_LAST_STATUS, middle, decode_edges[next], value);
           probe_saw_stop(ADDR_LAST_STATUS, words[next], words[1 - next], value, middle, seen);
           if (seen)

Hunk 25. Call without the removed arguments.

.. code-block:: diff

    @@ -1890,5 +2118,5 @@
     
         // Read CORRECTED at both sides of that lead
    -    probe_decode(words[next], ADDR_CORRECTED, low, ratio, reg_phase_cycle, decode_edges[next], value);
    +    probe_decode(words[next], ADDR_CORRECTED, low, decode_edges[next], value);
         probe_saw_stop(ADDR_CORRECTED, words[next], words[1 - next], value, low, seen);
         if (!seen)

Hunk 26. Call without the removed arguments.

.. code-block:: diff

    @@ -1896,5 +2124,5 @@
                           low, value));
         next = 1 - next;
    -    probe_decode(words[next], ADDR_CORRECTED, low + 1, ratio, reg_phase_cycle, decode_edges[next], value);
    +    probe_decode(words[next], ADDR_CORRECTED, low + 1, decode_edges[next], value);
         probe_saw_stop(ADDR_CORRECTED, words[next], words[1 - next], value, low + 1, seen);
         if (seen)


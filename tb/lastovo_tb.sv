// Lastovo-LDPC testbench

`timescale 1ns / 1ps

module lastovo_tb;

  // Case store sizes
  localparam int MAX_WORDS = 32;
  localparam int IN_BEATS = 512;
  localparam int OUT_BEATS = 224;

  // Code sizes
  localparam int BLOCK_COLUMNS = 128;
  localparam int CIRCULANT = 128;
  localparam int VARIABLES = BLOCK_COLUMNS * CIRCULANT;
  localparam int CHECKS = 16 * CIRCULANT;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LLR_TABLE = 8'h01;
  localparam logic [7:0] ADDR_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_MAX_ITER = 8'h03;
  localparam logic [7:0] ADDR_GIVE_UP = 8'h04;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h08;
  localparam logic [7:0] ADDR_FAILURES = 8'h09;
  localparam logic [7:0] ADDR_ITERATIONS = 8'h0A;
  localparam logic [7:0] ADDR_DEC_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h0C;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4C445043;
  localparam logic [31:0] LLR_TABLE_RESET = 32'h9BDF1357;
  localparam logic [31:0] OFFSET_RESET = 32'h1;
  localparam logic [31:0] MAX_ITER_RESET = 32'h10;
  localparam logic [31:0] GIVE_UP_RESET = 32'h4;

  // Ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [95:0] in_data;
  logic in_last;
  logic in_valid;
  logic in_ready;
  logic [63:0] out_data;
  logic out_last;
  logic out_valid;
  logic out_ready;
  logic stat_busy;
  logic stat_converged;
  logic stat_gave_up;
  logic stat_frame_error;
  logic [7:0] stat_iterations;
  logic [11:0] stat_unsat;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lastovo dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_data(in_data),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .stat_busy(stat_busy),
    .stat_converged(stat_converged),
    .stat_gave_up(stat_gave_up),
    .stat_frame_error(stat_frame_error),
    .stat_iterations(stat_iterations),
    .stat_unsat(stat_unsat),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  int lanes;
  real clk_period;
  real clk_skew;
  real reg_period;
  real reg_phase;
  real reg_skew;
  int clk_half_ps;
  int reg_half_ps;
  int reg_start_ps;
  bit setup_done = 1'b0;

  // Error count
  int errors;
  int error_lines;
  string first_error;

  // Case store
  string case_name;
  int case_words;
  logic [96:0] case_in [MAX_WORDS * IN_BEATS];
  logic [64:0] case_out [MAX_WORDS * OUT_BEATS];
  logic [32:0] case_cfg [MAX_WORDS * 4];
  logic [32:0] case_stat [MAX_WORDS];
  logic [32:0] case_frame [MAX_WORDS];
  logic [32:0] case_info [2];
  logic [32:0] timing [4];
  int iteration_time = 0;

  // Pseudo-random source
  logic [31:0] random_state;

  // Stream state seen by the monitor
  int load_state;
  int active_word;
  int in_beat;
  int out_beat;
  int words_done;
  bit out_pending;
  bit payload_seen;
  int data_mismatches;
  bit status_reported;
  int status_changes;
  logic [22:0] status_prev;
  bit monitor_on = 1'b0;
  bit quiet_words;

  // Core reset sequence seen at the ports
  // A level that changes within RESET_CLOSE_NS before a clock edge may be sampled by a synchronizer
  // at that edge or at the next one, so the checks then allow both. The window stands for the
  // flops' setup and hold with some skew, which do not scale with the clock periods.
  localparam real RESET_CLOSE_NS = 0.05;
  bit core_sequence;
  bit core_power_on;
  bit core_fall_late;
  bit core_rise_late;
  int core_fall_edges;
  int core_rise_edges;
  int abandon_count;
  bit abandon_due;
  real rst_fall_time = -1.0e9;
  real rst_rise_time = -1.0e9;

  // Output timing
  real clk_rise_time = -1.0;
  real reg_rise_time = -1.0;
  int clk_cycle;

  // Faults that repeat at every reset
  localparam int FAULT_KINDS = 4;
  localparam int FAULT_OFF_EDGE = 0;
  localparam int FAULT_HANDSHAKE = 1;
  localparam int FAULT_STATUS = 2;
  localparam int FAULT_GATE = 3;
  int fault_count [FAULT_KINDS];

  // Clock gate rule
  // Edge F takes the first beat of a codeword and edge P is the first at which its payload beat
  // is offered. Every gated clock runs at each clk edge from F + 1 to P + 10 and at no edge from
  // P + 11 to the next F. P comes 6 edges after the edge that stops the decode, so P + 10 ends the
  // 16 cycles for which the enable stays on after a stop.
  localparam int GATE_TAIL_EDGES = 10;
  localparam int GATE_EITHER = 0;
  localparam int GATE_STOPPED = 1;
  localparam int GATE_RUNNING = 2;
  localparam int GATE_UNKNOWN = 0;
  localparam int GATE_IDLE = 1;
  localparam int GATE_WORD = 2;
  localparam int GATE_TAIL = 3;
  int gate_state;
  int gate_tail_left;
  int gate_expect;
  string gate_edge;
  string gate_event;
  int gate_event_edges;
  bit gate_overlap;
  bit gate_count_checked;

  // Clock gates as the gate watcher reports them
  // The project's bench runner binds the watcher to every clock gate cell. The sign-off bench has
  // no watcher, since it may not reach inside the design, and then leaves the rule unchecked.
  string gate_names [$];
  longint unsigned gate_edges [$];
  real gate_last_edge [$];
  longint unsigned gate_seen [$];

  // Sender and sink state
  int sender_word;
  int sender_beat;
  int sender_taken;
  int sink_mode;
  int sink_ready_pct;

  // Register port state
  bit ack_expected;
  int acks_seen;
  bit ack_prev;
  logic [31:0] rdata_prev;
  int ack_rises;
  real raise_time = -1.0;
  real ack_rise_time = -1.0;
  logic [31:0] shadow_llr_table;
  logic [31:0] shadow_offset;
  logic [31:0] shadow_max_iter;
  logic [31:0] shadow_give_up;

  // Register-port reset sequence seen at the ports
  bit port_sequence;
  bit port_power_on;
  bit port_fall_late;
  bit port_rise_late;
  int port_fall_edges;
  int port_rise_edges;
  real reg_rst_fall_time = -1.0e9;
  real reg_rst_rise_time = -1.0e9;

  // Register-port crossing
  // The core side performs a request from clk edge B + 35 of a core reset on, and the front end
  // takes one from reg_clk edge B + 7 of a register-port reset on.
  localparam real REG_PERIOD_NS = 4.0;
  localparam int READY_RELEASE_EDGES = 34;
  localparam int FRONT_RELEASE_EDGES = 7;
  localparam int PHASE_BINS = 20;
  bit ready_armed;
  bit release_armed;
  int ready_edges_min;
  int ready_edges_max;
  int release_edges_min;
  int release_edges_max;
  bit access_open;
  bit access_steady;
  bit access_phase_due;
  int access_edges;
  int reg_edge_count;
  int phase_seen [int];
  int phase_bins [PHASE_BINS];
  int requests_taken;
  int steady_accesses;
  int steady_min;
  int steady_max;
  int ack_edges_min;
  int ack_edges_max;
  int core_release_edges;
  int ready_reg_edges = -1;
  int release_reg_edges = -1;
  int ready_wait_edges = -1;
  int release_wait_edges = -1;

  // Expected counters
  longint expect_codewords;
  longint expect_failures;
  longint expect_iterations;

  // Bench decoder state
  int model_llr [VARIABLES];
  bit model_hard [VARIABLES];
  bit [3:0] model_edge [VARIABLES];
  int model_min [CHECKS];
  int model_min2 [CHECKS];
  int model_idx [CHECKS];
  bit model_sec [CHECKS];
  bit model_sgn [CHECKS];
  bit model_par [CHECKS];

  // Report one error
  task automatic error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (error_lines < 40) begin
      $display("ERROR [%0.3f ns] %s", $realtime, message);
      error_lines++;
    end
    if (errors >= 200) begin
      $display("BENCH FAIL: %0d errors, run stopped, the first: %s", errors, first_error);
      $finish;
    end
  endtask

  // Spell out a status word
  function automatic string status_text(input logic [22:0] status);
    return $sformatf("%0d iterations, %0d unsatisfied, converged %b, gave up %b, frame error %b",
                     status[7:0], status[19:8], status[20], status[21], status[22]);
  endfunction

  // Report progress
  task automatic note(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  // Draw a random number
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw a number from 0 to limit - 1
  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // Decide with a chance in percent
  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Clock generators
  // clk edges fall on even picoseconds and reg_clk edges on odd ones, so that no two edges share a
  // time step and the simulators order them alike.
  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(clk_half_ps / 1000.0);
      if (!clk)
        clk_rise_time = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (setup_done);
    #(reg_start_ps / 1000.0);
    forever begin
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #(reg_half_ps / 1000.0);
      reg_clk = 1'b0;
      #(reg_half_ps / 1000.0);
    end
  end

  // Round a delay to an even number of picoseconds
  // Inputs then change on the parity of the clock edge that they follow, never at an edge of the
  // other clock.
  function automatic real even_ps(input real delay);
    return 2.0 * $rtoi(delay * 500.0 + 0.5) / 1000.0;
  endfunction

  // Pick reg_clk's period and start from the seed and the run
  // The period stays within 1% of REG_PERIOD_NS and is no whole number of clk periods, so that its
  // edges walk through every phase of clk in steps of a few picoseconds.
  function automatic void pick_clocks();
    logic [31:0] state;
    int permille;
    int clk_ps;
    int common;
    clk_half_ps = 2 * int'(clk_period * 250.0);
    clk_ps = 2 * clk_half_ps;
    clk_period = clk_ps / 1000.0;
    state = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
    foreach (test_name[i])
      state = (state ^ test_name[i]) * 32'h01000193;
    for (int round = 0; round < 4; round++)
      state = state ^ (state << 13) ^ (state >> 17) ^ (state << 5);
    permille = 2 + state[2:0] % 7;
    if (state[3])
      permille = -permille;
    reg_half_ps = int'(REG_PERIOD_NS * 500.0 * (1.0 + permille / 1000.0));
    forever begin
      int a;
      int b;
      a = 2 * reg_half_ps;
      b = clk_ps;
      while (b != 0) begin
        common = a % b;
        a = b;
        b = common;
      end
      if (clk_ps / a >= 50)
        break;
      reg_half_ps++;
    end
    reg_period = reg_half_ps / 500.0;
    reg_start_ps = clk_half_ps + 1 + 2 * int'(state[31:8] % clk_half_ps);
    reg_phase = (reg_start_ps - clk_half_ps) / 1000.0;
  endfunction

  // Stream and status monitor
  always @(posedge clk) begin : monitor
    logic [22:0] status_now;
    bit low;
    int after_a;
    int after_b;
    int load_before;
    bit payload_before;
    clk_cycle++;

    // Mark the reg_clk edges seen by clk edge B + 34 of a core reset
    core_release_edges = rst_n === 1'b1 ? core_release_edges + 1 : 0;
    if (core_release_edges == READY_RELEASE_EDGES + 1)
      ready_reg_edges = reg_edge_count;
    gate_check_edge();
    gate_expect = GATE_EITHER;
    if (monitor_on) begin
      status_now = {stat_frame_error, stat_gave_up, stat_converged, stat_unsat, stat_iterations};
      low = rst_n !== 1'b1;

      // Count the edges of a core reset from edge A and from edge B
      if (low && (!core_sequence || core_rise_edges > 0)) begin
        gate_overlap = core_sequence;
        core_sequence = 1'b1;
        core_fall_edges = 0;
        core_rise_edges = 0;
        core_fall_late = $realtime - rst_fall_time <= RESET_CLOSE_NS;
      end
      if (core_sequence) begin
        core_fall_edges++;
        if (!low) begin
          if (core_rise_edges == 0)
            core_rise_late = $realtime - rst_rise_time <= RESET_CLOSE_NS;
          core_rise_edges++;
        end
      end
      after_a = core_fall_edges - int'(core_fall_late);
      after_b = core_rise_edges - int'(core_rise_late);
      abandon_due = core_sequence && after_a < 2;
      gate_expect_edge(after_a, after_b);
      load_before = load_state;
      payload_before = payload_seen;

      if (!core_sequence) begin
        follow_streams(1'b1, status_now);
      end else begin
        // Follow the transfers up to edge A + 1
        if (after_a <= 2 && !core_power_on)
          follow_streams(1'b0, status_now);
        if (after_a == 2)
          abandon_count++;

        // Abandon the codeword in the block after edge A + 1
        if (after_a == 3) begin
          load_state = 0;
          out_pending = 1'b0;
        end

        // Check the handshakes from just after edge A + 1 to just after edge B + 2
        // After a late rise edge B is the earlier of the two edges that may sample it. A transfer
        // made all the same is followed, so that later checks still hold.
        if (after_a >= 3) begin
          if (in_ready !== 1'b0 && core_rise_edges <= 4)
            repeated_fault(FAULT_HANDSHAKE, $sformatf("in_ready is %b at %s of a core reset, expected 0 from just after A + 1 to just after B + 2",
                                                      in_ready, reset_edge_name(after_a, after_b)));
          if (out_valid !== 1'b0 && core_rise_edges <= 4)
            repeated_fault(FAULT_HANDSHAKE, $sformatf("out_valid is %b at %s of a core reset, expected 0 from just after A + 1",
                                                      out_valid, reset_edge_name(after_a, after_b)));
          if (in_ready === 1'b1 || out_valid === 1'b1)
            follow_streams(1'b0, status_now);
        end

        // Check the status from just after edge A + 3
        if (after_a >= 5 && (status_now !== '0 || (stat_busy !== 1'b0 && load_state == 0)))
          repeated_fault(FAULT_STATUS, $sformatf("status %h, busy %b at %s of a core reset, expected 0 from just after A + 3",
                                                 status_now, stat_busy, reset_edge_name(after_a, after_b)));

        // End the sequence at edge B + 3
        if (after_a >= 5 && after_b >= 4) begin
          core_sequence = 1'b0;
          core_power_on = 1'b0;
          status_prev = '0;
        end
      end

      gate_follow_edge(after_a, after_b, load_before, payload_before);
    end
  end

  // Decide what the gated clocks must do at this rising clk edge
  // The core reset register is set from edge A + 2 to edge B + 2, so every gate runs at edges A + 3
  // to B + 2. Edges that a late fall or rise leaves in doubt, and the first edges of a reset that
  // starts again before the last one has ended, are not checked.
  task automatic gate_expect_edge(input int after_a, input int after_b);
    int stream_expect;
    case (gate_state)
      GATE_IDLE: stream_expect = GATE_STOPPED;
      GATE_WORD, GATE_TAIL: stream_expect = GATE_RUNNING;
      default: stream_expect = GATE_EITHER;
    endcase
    gate_edge = $sformatf("edge %s + %0d", gate_event, gate_event_edges + 1);
    if (!core_sequence) begin
      gate_expect = stream_expect;
    end else begin
      if (after_a >= 1)
        gate_edge = {reset_edge_name(after_a, after_b), " of a core reset"};
      if (after_b >= 4)
        gate_expect = GATE_STOPPED;
      else if (after_a >= 4)
        gate_expect = after_b == 3 && core_rise_late ? GATE_EITHER : GATE_RUNNING;
      else if (core_power_on || gate_overlap || (after_a == 3 && core_fall_late))
        gate_expect = GATE_EITHER;
      else
        gate_expect = stream_expect;
    end
  endtask

  // Move the gate rule on by the transfers of this edge
  task automatic gate_follow_edge(input int after_a, input int after_b, input int load_before, input bit payload_before);
    gate_event_edges++;
    if (gate_state == GATE_TAIL) begin
      gate_tail_left--;
      if (gate_tail_left == 0)
        gate_state = GATE_IDLE;
    end
    if (load_before == 0 && load_state != 0) begin
      gate_state = GATE_WORD;
      gate_event = "F";
      gate_event_edges = 0;
    end
    if (!payload_before && payload_seen) begin
      gate_state = GATE_TAIL;
      gate_tail_left = GATE_TAIL_EDGES;
      gate_event = "P";
      gate_event_edges = 0;
    end

    // Stop the gates after a core reset until the next first beat
    if (core_sequence && after_a >= 4) begin
      gate_state = GATE_IDLE;
      gate_overlap = 1'b0;
      gate_event = "B";
      gate_event_edges = after_b - 1;
    end
  endtask

  // Name a clock gate by its instance
  function automatic string gate_name(input int number);
    string path;
    path = gate_names[number];
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // Check the gated clocks at the rising clk edge before this one
  // The check runs in the monitor, because Verilator can miss a falling clk edge at which a delayed
  // process resumes, as a reset released at half a period does. An edge that the watcher has
  // already counted at this time belongs to this edge, not the one before.
  task automatic gate_check_edge();
    longint unsigned count;
    int running;
    int stopped;
    string listed;
    if (monitor_on && !gate_count_checked) begin
      gate_count_checked = 1'b1;
      if (gate_names.size() != 0 && gate_names.size() != lanes + 4)
        error($sformatf("the gate watcher found %0d clock gates, expected one a lane and one a row group, %0d in all",
                        gate_names.size(), lanes + 4));
    end
    while (gate_seen.size() < gate_edges.size())
      gate_seen.push_back(0);
    running = 0;
    stopped = 0;
    listed = "";
    foreach (gate_seen[i]) begin
      count = gate_edges[i] - gate_seen[i];
      if (count != 0 && gate_last_edge[i] == clk_rise_time)
        count--;
      gate_seen[i] += count;
      if ((gate_expect == GATE_RUNNING && count != 1) || (gate_expect == GATE_STOPPED && count != 0)) begin
        if (listed == "")
          listed = gate_name(i);
        if (count == 0)
          stopped++;
        else
          running++;
      end
    end
    if (listed != "") begin
      if (gate_expect == GATE_STOPPED)
        repeated_fault(FAULT_GATE, $sformatf("gated clocks at %s, expected stopped: %0d running, the first %s",
                                             gate_edge, running, listed));
      else if (running == 0)
        repeated_fault(FAULT_GATE, $sformatf("gated clocks at %s, expected running: %0d stopped, the first %s",
                                             gate_edge, stopped, listed));
      else
        repeated_fault(FAULT_GATE, $sformatf("gated clocks at %s, expected running: %0d stopped and %0d with more than one edge, the first %s",
                                             gate_edge, stopped, running, listed));
    end
  endtask

  // Name a rising edge of a reset sequence, counted from its edge A (1) and edge B (1)
  function automatic string reset_edge_name(input int after_a, input int after_b);
    if (after_b >= 1)
      return $sformatf("rising edge B + %0d (A + %0d)", after_b - 1, after_a - 1);
    return $sformatf("rising edge A + %0d", after_a - 1);
  endfunction

  // Check the streams and the status at one rising clk edge
  // Up to edge A + 1 of a core reset the transfers are followed, but the status is not checked.
  task automatic follow_streams(input bit with_status, input logic [22:0] status_now);
    int index;
    if (with_status) begin
      // Check for unknown control outputs
      if ($isunknown({in_ready, out_valid, stat_busy, status_now}))
        error($sformatf("unknown control output: in_ready %b out_valid %b stat_busy %b status %h",
                        in_ready, out_valid, stat_busy, status_now));

      // Check stat_busy
      if (stat_busy !== (load_state != 0))
        error($sformatf("stat_busy is %b, expected %b", stat_busy, load_state != 0));

      // Check that the status changes only when a decode stops
      if (status_now !== status_prev) begin
        if (load_state != 2 || payload_seen)
          error($sformatf("status changed from %h to %h outside a decode stop", status_prev, status_now));
        else begin
          status_changes++;
          if (status_changes > 1)
            error($sformatf("status changed %0d times in one decode", status_changes));
        end
        status_prev = status_now;
      end
    end

    // Check in_ready after the last beat of a codeword
    if (load_state == 2 && in_ready !== 1'b0)
      error("in_ready is high before the payload has left");

    // Follow the input beats
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (load_state == 0) begin
        load_state = 1;
        active_word = sender_word;
        in_beat = 0;
        out_beat = 0;
        status_changes = 0;
        payload_seen = 1'b0;
        data_mismatches = 0;
        status_reported = 1'b0;
      end
      if (sender_beat != in_beat || sender_word != active_word)
        error($sformatf("beat %0d of codeword %0d taken, the monitor expected beat %0d of codeword %0d",
                        sender_beat, sender_word, in_beat, active_word));
      in_beat++;
      if (in_last === 1'b1 || in_beat == IN_BEATS)
        load_state = 2;
    end

    // Check the payload
    if (out_valid === 1'b1) begin
      if (load_state != 2) begin
        error("out_valid is high with no decoded codeword in the block");
      end else begin
        index = active_word * OUT_BEATS + out_beat;
        payload_seen = 1'b1;
        if (out_data !== case_out[index][63:0]) begin
          if (data_mismatches < 3)
            error($sformatf("codeword %0d beat %0d: out_data %h, expected %h, differing bits %h",
                            active_word, out_beat, out_data, case_out[index][63:0],
                            out_data ^ case_out[index][63:0]));
          data_mismatches++;
        end
        if (out_last !== (out_beat == OUT_BEATS - 1))
          error($sformatf("codeword %0d beat %0d: out_last is %b", active_word, out_beat, out_last));
        if (with_status && status_now !== case_stat[active_word][22:0] && !status_reported) begin
          error($sformatf("codeword %0d: status %h (%s), expected %h (%s)", active_word,
                          status_now, status_text(status_now), case_stat[active_word][22:0],
                          status_text(case_stat[active_word][22:0])));
          status_reported = 1'b1;
        end
        if (out_ready === 1'b1) begin
          out_pending = 1'b0;
          out_beat++;
          if (out_beat == OUT_BEATS)
            finish_word();
        end else begin
          out_pending = 1'b1;
        end
      end
    end else begin
      if (out_pending)
        error("out_valid fell before the beat was taken");
      out_pending = 1'b0;
    end
  endtask

  // Close a codeword whose payload has left
  // A payload that ends at edge A or A + 1 of a core reset is not counted, since the counters reset.
  task automatic finish_word();
    logic [32:0] status;
    status = case_stat[active_word];
    load_state = 0;
    words_done++;
    if (data_mismatches > 3)
      error($sformatf("codeword %0d: %0d of %0d payload beats differ", active_word, data_mismatches, OUT_BEATS));
    if (!core_sequence) begin
      expect_codewords++;
      expect_iterations += longint'(status[7:0]);
      if (!status[20])
        expect_failures++;
    end
    if (!quiet_words)
      note($sformatf("codeword %0d of %s out, %s", active_word, case_name, status_text(status[22:0])));
  endtask

  // Register port monitor
  always @(posedge reg_clk) begin : reg_monitor
    bit low;
    int after_a;
    int after_b;
    int phase_ps;
    reg_edge_count++;

    // Record the phase of clk at the edge that takes a request
    if (access_phase_due) begin
      phase_ps = int'(($realtime - clk_rise_time) * 1000.0);
      phase_seen[phase_ps] = 1;
      phase_bins[phase_ps * PHASE_BINS / (2 * clk_half_ps)]++;
      requests_taken++;
      access_phase_due = 1'b0;
    end

    // Count the edges from a request to the first that sees its acknowledge
    if (access_open) begin
      access_edges++;
      if (reg_ack === 1'b1) begin
        access_open = 1'b0;
        check_latency();
      end
    end

    if (monitor_on) begin
      low = reg_rst_n !== 1'b1;

      // Count the edges of a register-port reset from edge A and from edge B
      if (low && (!port_sequence || port_rise_edges > 0)) begin
        port_sequence = 1'b1;
        port_fall_edges = 0;
        port_rise_edges = 0;
        port_fall_late = $realtime - reg_rst_fall_time <= RESET_CLOSE_NS;
      end
      if (port_sequence) begin
        port_fall_edges++;
        if (!low) begin
          if (port_rise_edges == 0)
            port_rise_late = $realtime - reg_rst_rise_time <= RESET_CLOSE_NS;
          port_rise_edges++;
        end
      end
      after_a = port_fall_edges - int'(port_fall_late);
      after_b = port_rise_edges - int'(port_rise_late);

      // Follow the handshake, also up to edge A + 1 of a register-port reset
      if (!port_sequence || (after_a <= 2 && !port_power_on)) begin
        if ($isunknown(reg_ack))
          error("reg_ack is unknown");
        if (reg_ack === 1'b1 && !ack_prev) begin
          if (!ack_expected)
            error("reg_ack rose with no access waiting for it");
          ack_expected = 1'b0;
          acks_seen++;
        end
        if (reg_ack !== 1'b1 && reg_rdata !== '0)
          error($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
        if (reg_ack === 1'b1 && ack_prev && reg_rdata !== rdata_prev)
          error($sformatf("reg_rdata changed from %h to %h while reg_ack is high", rdata_prev, reg_rdata));
        ack_prev = reg_ack === 1'b1;
        rdata_prev = reg_rdata;
      end

      if (port_sequence && after_a >= 3) begin
        // Check the handshake from just after edge A + 1 to just after edge B + 2
        // After a late rise edge B is the earlier of the two edges that may sample it.
        if (port_rise_edges <= 4 && (reg_ack !== 1'b0 || reg_rdata !== '0))
          repeated_fault(FAULT_HANDSHAKE, $sformatf("reg_ack %b, reg_rdata %h at %s of a register-port reset, expected 0 from just after A + 1 to just after B + 2",
                                                    reg_ack, reg_rdata, reset_edge_name(after_a, after_b)));
        ack_prev = 1'b0;

        // Drop the access that was in progress at the fall, which is abandoned without an acknowledge
        if (after_a == 3 && raise_time < reg_rst_fall_time)
          ack_expected = 1'b0;

        // End the sequence at edge B + 3
        if (after_b >= 4) begin
          port_sequence = 1'b0;
          port_power_on = 1'b0;
        end
      end
    end
  end

  // Record the reset and acknowledge edges
  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(negedge reg_rst_n) reg_rst_fall_time = $realtime;
  always @(posedge reg_rst_n) reg_rst_rise_time = $realtime;
  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  // Outputs of each clock domain
  wire [90:0] clk_outputs = {in_ready, out_valid, out_last, stat_busy, stat_frame_error, stat_gave_up,
                             stat_converged, stat_unsat, stat_iterations, out_data};
  wire [32:0] reg_outputs = {reg_ack, reg_rdata};

  // Name the clk outputs that changed
  function automatic string clk_output_names(input logic [90:0] changed);
    string names;
    names = "";
    if (changed[90]) names = {names, " in_ready"};
    if (changed[89]) names = {names, " out_valid"};
    if (changed[88]) names = {names, " out_last"};
    if (changed[87]) names = {names, " stat_busy"};
    if (|changed[86:64]) names = {names, " stat_*"};
    if (|changed[63:0]) names = {names, " out_data"};
    return names.substr(1, names.len() - 1);
  endfunction

  // Report a fault that repeats at every reset
  // The first four of a kind are listed, and the total is reported at the end of the run.
  task automatic repeated_fault(input int kind, input string message);
    fault_count[kind]++;
    if (fault_count[kind] <= 4)
      error(message);
    else if (fault_count[kind] == 5)
      note({"counted from here on: ", message});
  endtask

  // Check that the clk outputs change only at a rising clk edge
  initial begin : clk_output_timing
    logic [90:0] previous;
    wait (setup_done);
    @(posedge clk);
    forever begin
      previous = clk_outputs;
      @(clk_outputs);
      if ($realtime - clk_rise_time > 1.0e-6)
        repeated_fault(FAULT_OFF_EDGE, $sformatf("%s changed %0.3f ns after the last rising clk edge, rst_n %b",
                                                 clk_output_names(previous ^ clk_outputs), $realtime - clk_rise_time, rst_n));
    end
  end

  // Check that reg_ack and reg_rdata change only at a rising reg_clk edge
  initial begin : reg_output_timing
    logic [32:0] previous;
    string names;
    wait (setup_done);
    @(posedge reg_clk);
    forever begin
      previous = reg_outputs;
      @(reg_outputs);
      if ($realtime - reg_rise_time > 1.0e-6) begin
        names = "reg_rdata";
        if (previous[32] !== reg_outputs[32])
          names = previous[31:0] !== reg_outputs[31:0] ? "reg_ack reg_rdata" : "reg_ack";
        repeated_fault(FAULT_OFF_EDGE, $sformatf("%s changed %0.3f ns after the last rising reg_clk edge, reg_rst_n %b",
                                                 names, $realtime - reg_rise_time, reg_rst_n));
      end
    end
  end

  // Output sink
  initial begin
    out_ready = 1'b0;
    wait (setup_done);
    forever begin
      @(posedge clk);
      #(clk_skew);
      case (sink_mode)
        0: out_ready = 1'b1;
        1: begin
          if (chance(2)) begin
            out_ready = 1'b0;
            repeat (1 + random_below(400)) @(posedge clk);
            #(clk_skew);
          end
          out_ready = chance(sink_ready_pct);
        end
        default: ;
      endcase
    end
  end

  // Wait for clk edges
  task automatic clk_edges(input int count);
    repeat (count) @(posedge clk);
    #(clk_skew);
  endtask

  // Wait for reg_clk edges
  task automatic reg_edges(input int count);
    repeat (count) @(posedge reg_clk);
    #(reg_skew);
  endtask

  // Load a case from tests/cases
  task automatic load_case(input string name);
    string base;
    int words;
    base = {"tests/cases/", name};
    case_name = name;
    case_words = 0;

    // Set the bit above the data in every entry. $readmemh clears it in the entries that a file
    // fills, so a missing or short file shows in the count.
    foreach (case_in[i]) case_in[i] = {1'b1, 96'b0};
    foreach (case_out[i]) case_out[i] = {1'b1, 64'b0};
    foreach (case_cfg[i]) case_cfg[i] = {1'b1, 32'b0};
    foreach (case_stat[i]) case_stat[i] = {1'b1, 32'b0};
    foreach (case_frame[i]) case_frame[i] = {1'b1, 32'b0};
    foreach (case_info[i]) case_info[i] = {1'b1, 32'b0};

    $readmemh({base, ".info.hex"}, case_info);
    if (case_info[0][32] !== 1'b0 || case_info[1][32] !== 1'b1) begin
      error($sformatf("%s.info.hex is missing or does not hold one line", base));
      return;
    end
    words = int'(case_info[0][31:0]);
    if (words < 1 || words > MAX_WORDS) begin
      error($sformatf("%s.info.hex gives %0d codewords, the bench holds 1 to %0d", base, words, MAX_WORDS));
      return;
    end

    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".stat.hex"}, case_stat);
    $readmemh({base, ".frame.hex"}, case_frame);

    // Check the line counts
    check_lines({base, ".in.hex"}, count_read_in(), words * IN_BEATS);
    check_lines({base, ".out.hex"}, count_read_out(), words * OUT_BEATS);
    check_lines({base, ".cfg.hex"}, count_read_cfg(), words * 4);
    check_lines({base, ".stat.hex"}, count_read_stat(), words);
    check_lines({base, ".frame.hex"}, count_read_frame(), words);

    // Check the frame entries
    for (int k = 0; k < words; k++) begin
      if (case_frame[k][9:0] > 511 || (case_frame[k][12] && case_frame[k][9:0] != 511))
        error($sformatf("%s.frame.hex line %0d is %h, not a frame entry", base, k, case_frame[k][31:0]));
    end
    case_words = words;
    note($sformatf("case %s loaded, %0d codewords", name, words));
  endtask

  // Count leading entries that were read
  function automatic int count_read_in();
    foreach (case_in[i]) if (case_in[i][96]) return i;
    return MAX_WORDS * IN_BEATS;
  endfunction

  function automatic int count_read_out();
    foreach (case_out[i]) if (case_out[i][64]) return i;
    return MAX_WORDS * OUT_BEATS;
  endfunction

  function automatic int count_read_cfg();
    foreach (case_cfg[i]) if (case_cfg[i][32]) return i;
    return MAX_WORDS * 4;
  endfunction

  function automatic int count_read_stat();
    foreach (case_stat[i]) if (case_stat[i][32]) return i;
    return MAX_WORDS;
  endfunction

  function automatic int count_read_frame();
    foreach (case_frame[i]) if (case_frame[i][32]) return i;
    return MAX_WORDS;
  endfunction

  // Compare a line count
  task automatic check_lines(input string path, input int found, input int wanted);
    if (found != wanted)
      error($sformatf("%s holds %0d entries, expected %0d", path, found, wanted));
  endtask

  // Load the schedule's iteration times
  task automatic load_timing();
    foreach (timing[i]) timing[i] = {1'b1, 32'b0};
    $readmemh("tests/cases/timing.hex", timing);
    if (timing[0][32] || timing[1][32] || timing[2][32]) begin
      error("tests/cases/timing.hex is missing or holds fewer than 3 lines");
      iteration_time = 0;
      return;
    end
    iteration_time = int'(lanes == 8 ? timing[1][31:0] : timing[0][31:0]);
    note($sformatf("schedule gives %0d cycles an iteration at %0d lanes", iteration_time, lanes));
  endtask

  // Configuration of a codeword
  function automatic logic [31:0] word_cfg(input int word, input int field);
    return case_cfg[word * 4 + field][31:0];
  endfunction

  // Process one block column in the bench's decoder
  // Each check of a group meets the column once, so the variables may update the summaries one
  // after the other.
  function automatic void model_column(input int b, input bit init, input int offset);
    int check [4];
    int own [4];
    int message [4];
    for (int j = 0; j < CIRCULANT; j++) begin
      int v;
      int total;
      bit new_hard;
      bit old_hard;
      v = CIRCULANT * b + j;

      // Form the check messages and the total
      total = model_llr[v];
      for (int g = 0; g < 4; g++) begin
        int m;
        check[g] = CIRCULANT * (4 * g + int'(lastovo_code_pkg::CODE_ROW[b][g]))
                 + (j + int'(lastovo_code_pkg::CODE_SHIFT[b][g])) % CIRCULANT;
        own[g] = int'(lastovo_code_pkg::CODE_ORD[b][g]);
        if (init) begin
          if (own[g] == 0) begin
            model_min[check[g]] = 15;
            model_min2[check[g]] = 15;
            model_idx[check[g]] = 0;
            model_sec[check[g]] = 1'b0;
            model_sgn[check[g]] = 1'b0;
            model_par[check[g]] = 1'b0;
          end
          message[g] = 0;
        end else begin
          if (model_idx[check[g]] == own[g] && !model_sec[check[g]])
            m = model_min2[check[g]];
          else
            m = model_min[check[g]];
          m = m > offset ? m - offset : 0;
          message[g] = (model_sgn[check[g]] ^ model_edge[v][g]) ? -m : m;
        end
        total += message[g];
      end
      if (total > 63)
        total = 63;
      if (total < -64)
        total = -64;
      new_hard = total < 0;
      old_hard = init ? 1'b0 : model_hard[v];

      // Merge the variable messages
      for (int g = 0; g < 4; g++) begin
        int c;
        int q;
        int x;
        bit new_sign;
        bit old_sign;
        c = check[g];
        q = total - message[g];
        new_sign = q < 0;
        x = q < 0 ? -q : q;
        if (x > 15)
          x = 15;
        old_sign = init ? 1'b0 : model_edge[v][g];
        if (model_idx[c] == own[g] && !model_sec[c]) begin
          if (x > model_min2[c]) begin
            model_min[c] = model_min2[c];
            model_min2[c] = x;
            model_sec[c] = 1'b1;
          end else begin
            model_min[c] = x;
            model_min2[c] = 15;
          end
        end else if (model_idx[c] == own[g]) begin
          model_min[c] = x;
          model_min2[c] = 15;
          model_sec[c] = 1'b0;
        end else if (x < model_min[c]) begin
          model_min2[c] = model_min[c];
          model_min[c] = x;
          model_idx[c] = own[g];
          model_sec[c] = 1'b0;
        end else if (x < model_min2[c]) begin
          model_min2[c] = x;
          if (model_sec[c])
            model_idx[c] = own[g];
        end
        model_sgn[c] ^= old_sign ^ new_sign;
        model_par[c] ^= old_hard ^ new_hard;
        model_edge[v][g] = new_sign;
      end
      model_hard[v] = new_hard;
    end
  endfunction

  // Count the unsatisfied checks of the bench's decoder
  function automatic int model_unsatisfied();
    int count;
    count = 0;
    foreach (model_par[c]) count += int'(model_par[c]);
    return count;
  endfunction

  // Decode a codeword of the case in the bench's decoder and return its status
  function automatic logic [22:0] model_decode(input int word, input logic [31:0] llr_table, input int offset,
                                              input int max_iter, input int give_up);
    int last;
    int count;
    int best;
    int stale;
    int iteration;
    bit converged;
    bit gave_up;
    bit frame_error;
    last = int'(case_frame[word][9:0]);
    frame_error = case_frame[word][12] || last != IN_BEATS - 1;

    // Look up the LLRs, with code 0 after a cut-short codeword's last beat
    for (int v = 0; v < VARIABLES; v++) begin
      int code;
      code = v / 32 <= last ? int'(case_in[word * IN_BEATS + v / 32][3 * (v % 32) +: 3]) : 0;
      model_llr[v] = int'($signed(llr_table[4 * code +: 4]));
    end

    // Load in column order
    for (int b = 0; b < BLOCK_COLUMNS; b++)
      model_column(b, 1'b1, offset);

    // Judge and iterate in schedule order
    iteration = 0;
    count = model_unsatisfied();
    best = count;
    stale = 0;
    converged = 1'b0;
    gave_up = 1'b0;
    forever begin
      if (count == 0) begin
        converged = 1'b1;
        break;
      end
      if (iteration == 0) begin
        best = count;
      end else if (count < best) begin
        best = count;
        stale = 0;
      end else begin
        stale++;
      end
      if (give_up != 0 && stale >= give_up) begin
        gave_up = 1'b1;
        break;
      end
      if (iteration >= max_iter)
        break;
      for (int p = 0; p < BLOCK_COLUMNS; p++)
        model_column(int'(lastovo_sched_pkg::SCHED_COL[p]), 1'b0, offset);
      iteration++;
      count = model_unsatisfied();
    end
    return {frame_error, gave_up, converged, 12'(count), 8'(iteration)};
  endfunction

  // Pack one payload beat from the bench's decoder
  function automatic logic [63:0] model_beat(input int beat);
    logic [63:0] bits;
    for (int i = 0; i < 64; i++)
      bits[i] = model_hard[64 * beat + i];
    return bits;
  endfunction

  // Set the read code of one variable of a codeword in the case store
  task automatic set_code(input int word, input int variable, input logic [2:0] code);
    case_in[word * IN_BEATS + variable / 32][3 * (variable % 32) +: 3] = code;
  endtask

  // Build a codeword of confident zeros with errors in the column that the schedule runs last
  // The residue issued last is read as weak 1s and one earlier variable as a confident 1. With
  // OFFSET 6 only the weak reads are corrected, all by the last residue of the first iteration.
  task automatic build_late_word(input int word);
    int column;
    int residues;
    int first;
    int last;
    column = int'(lastovo_sched_pkg::SCHED_COL[BLOCK_COLUMNS - 1]);
    residues = CIRCULANT / lanes;
    first = int'(lanes == 8 ? lastovo_sched_pkg::SCHED8_FIRST[BLOCK_COLUMNS - 1]
                            : lastovo_sched_pkg::SCHED16_FIRST[BLOCK_COLUMNS - 1]);
    last = (first + residues - 1) % residues;
    for (int beat = 0; beat < IN_BEATS; beat++)
      case_in[word * IN_BEATS + beat] = '0;
    for (int l = 0; l < lanes; l++)
      set_code(word, CIRCULANT * column + last + residues * l, 3'd4);
    set_code(word, CIRCULANT * column + first, 3'd7);
    case_frame[word] = {1'b0, 32'd511};
    note($sformatf("codeword %0d built: column %0d, residue %0d read weak, variable %0d read wrong",
                   word, column, last, first));
  endtask

  // Compare the bench's decoder with the stored results of the case
  task automatic check_model();
    logic [22:0] status;
    int differing;
    for (int k = 0; k < case_words; k++) begin
      status = model_decode(k, word_cfg(k, 0), int'(word_cfg(k, 1)), int'(word_cfg(k, 2)), int'(word_cfg(k, 3)));
      differing = 0;
      for (int beat = 0; beat < OUT_BEATS; beat++)
        if (model_beat(beat) !== case_out[k * OUT_BEATS + beat][63:0])
          differing++;
      if (status !== case_stat[k][22:0] || differing != 0)
        error($sformatf("bench decoder on codeword %0d of %s: status %h, %0d payload beats differ from the case",
                        k, case_name, status, differing));
    end
    note($sformatf("bench decoder agrees with the %0d codewords of %s", case_words, case_name));
  endtask

  // Replace a codeword's configuration and expected results with those of the bench's decoder
  task automatic model_expect(input int word, input logic [31:0] llr_table, input logic [31:0] offset,
                              input logic [31:0] max_iter, input logic [31:0] give_up);
    logic [22:0] status;
    status = model_decode(word, llr_table, int'(offset), int'(max_iter), int'(give_up));
    case_cfg[word * 4] = {1'b0, llr_table};
    case_cfg[word * 4 + 1] = {1'b0, offset};
    case_cfg[word * 4 + 2] = {1'b0, max_iter};
    case_cfg[word * 4 + 3] = {1'b0, give_up};
    for (int beat = 0; beat < OUT_BEATS; beat++)
      case_out[word * OUT_BEATS + beat] = {1'b0, model_beat(beat)};
    case_stat[word] = {10'b0, status};
    note($sformatf("codeword %0d with LLR_TABLE %h, OFFSET %0d, MAX_ITER %0d, GIVE_UP %0d: the bench decoder gives %s",
                   word, llr_table, offset, max_iter, give_up, status_text(status)));
  endtask

  // Raise a register request
  task automatic reg_raise(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    ack_expected = 1'b1;
    raise_time = $realtime;
    access_open = 1'b1;
    access_edges = 0;
    access_steady = port_steady();
    access_phase_due = access_steady;
    if (release_armed)
      release_reg_edges = reg_edge_count;
  endtask

  // Tell whether both sides of the register port are out of reset and settled
  function automatic bit port_steady();
    return rst_n === 1'b1 && reg_rst_n === 1'b1 && !core_sequence && !port_sequence
           && $realtime - rst_rise_time > (READY_RELEASE_EDGES + 2) * clk_period + 3 * reg_period
           && $realtime - reg_rst_rise_time > (FRONT_RELEASE_EDGES + 2) * reg_period;
  endfunction

  // Ranges of the register-port crossing at the bench's periods, for any phase
  // A request taken at reg_clk edge R is performed at the third clk edge after R, or the fourth when
  // R meets the window, and its completion rises just after it. The requester sees reg_ack five
  // reg_clk edges after the edge that first samples the completion.
  function automatic void set_ranges();
    real window;
    window = RESET_CLOSE_NS;
    ack_edges_min = 6 + int'($floor(2.0 * clk_period / reg_period));
    ack_edges_max = 6 + int'($floor((3.0 * clk_period + 2.0 * window) / reg_period));

    // Core readiness rises just after clk edge B + 34, and the front end samples it at the first
    // reg_clk edge after that or at the second. It takes a waiting request two edges later.
    ready_edges_min = 8;
    ready_edges_max = 9;

    // Both resets released together with the request
    // The front end takes it from edge B + 7, at the earliest the eighth reg_clk edge after the
    // release. Clk edge B + 34 comes 34 to 35 clk periods after the release, plus the window.
    release_edges_min = 1 + FRONT_RELEASE_EDGES + 5;
    release_edges_min = max_int(release_edges_min,
                                int'($floor(READY_RELEASE_EDGES * clk_period / reg_period)) + 8);
    release_edges_max = max_int(2 + FRONT_RELEASE_EDGES + 5,
                                int'($floor(((READY_RELEASE_EDGES + 1) * clk_period + window) / reg_period)) + 10);
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Check an acknowledge against the ranges of the crossing
  task automatic check_latency();
    if (access_steady && rst_fall_time < raise_time && reg_rst_fall_time < raise_time) begin
      steady_accesses++;
      if (steady_accesses == 1 || access_edges < steady_min)
        steady_min = access_edges;
      if (steady_accesses == 1 || access_edges > steady_max)
        steady_max = access_edges;
      if (access_edges < ack_edges_min || access_edges > ack_edges_max)
        error($sformatf("reg_ack seen at reg_clk edge %0d after the request (address %h), expected %0d to %0d",
                        access_edges, reg_addr, ack_edges_min, ack_edges_max));
    end
    if (ready_armed) begin
      ready_armed = 1'b0;
      ready_wait_edges = reg_edge_count - ready_reg_edges;
      note($sformatf("request waiting on a core reset acknowledged at reg_clk edge %0d after clk edge B + %0d, expected %0d to %0d",
                     ready_wait_edges, READY_RELEASE_EDGES, ready_edges_min, ready_edges_max));
      if (ready_wait_edges < ready_edges_min || ready_wait_edges > ready_edges_max)
        error($sformatf("request waiting on a core reset acknowledged at reg_clk edge %0d after clk edge B + %0d, expected %0d to %0d",
                        ready_wait_edges, READY_RELEASE_EDGES, ready_edges_min, ready_edges_max));
    end
    if (release_armed) begin
      release_armed = 1'b0;
      release_wait_edges = reg_edge_count - release_reg_edges;
      note($sformatf("request raised at the release of both resets acknowledged at reg_clk edge %0d after it, expected %0d to %0d",
                     release_wait_edges, release_edges_min, release_edges_max));
      if (release_wait_edges < release_edges_min || release_wait_edges > release_edges_max)
        error($sformatf("request raised at the release of both resets acknowledged at reg_clk edge %0d after it, expected %0d to %0d",
                        release_wait_edges, release_edges_min, release_edges_max));
    end
  endtask

  // Report the crossing's phases and latencies
  task automatic report_crossing();
    int filled;
    filled = 0;
    foreach (phase_bins[i])
      filled += phase_bins[i] > 0;
    $display("register port: %0d steady requests taken at %0d phases of clk (%0d of %0d bins), acknowledged at reg_clk edge %0d to %0d after the request, expected %0d to %0d",
             requests_taken, phase_seen.num(), filled, PHASE_BINS, steady_min, steady_max, ack_edges_min, ack_edges_max);
  endtask

  // Lower the request and move the other request inputs, which may change once reg_ack is high
  task automatic reg_lower();
    logic [31:0] noise;
    noise = random32();
    reg_req = 1'b0;
    reg_we = noise[31];
    reg_addr = noise[7:0];
    reg_wdata = random32();
  endtask

  // Wait for reg_ack at reg_clk edges
  task automatic reg_wait_ack(input logic level, input int limit, output int edges, output logic [31:0] rdata);
    edges = 0;
    rdata = '0;
    forever begin
      @(posedge reg_clk);
      edges++;
      if (reg_ack === level) begin
        rdata = reg_rdata;
        break;
      end
      if (edges >= limit) begin
        error($sformatf("reg_ack did not become %b within %0d reg_clk cycles (address %h)", level, limit, reg_addr));
        break;
      end
    end
    #(reg_skew);
  endtask

  // Perform one register access
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int edges;
    logic [31:0] ignored;
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(we, addr, wdata);
    reg_wait_ack(1'b1, 100, edges, rdata);
    reg_lower();
    reg_wait_ack(1'b0, 100, edges, ignored);
  endtask

  // Write a register and keep the bench's copy
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, addr, value, ignored);
    shadow_write(addr, value);
  endtask

  // Follow a write in the bench's copy
  task automatic shadow_write(input logic [7:0] addr, input logic [31:0] value);
    case (addr)
      ADDR_LLR_TABLE: shadow_llr_table = value;
      ADDR_OFFSET: shadow_offset = value & 32'hF;
      ADDR_MAX_ITER: shadow_max_iter = value & 32'hFF;
      ADDR_GIVE_UP: shadow_give_up = value & 32'hFF;
      default: ;
    endcase
  endtask

  // Reset the bench's copy
  task automatic shadow_reset();
    shadow_llr_table = LLR_TABLE_RESET;
    shadow_offset = OFFSET_RESET;
    shadow_max_iter = MAX_ITER_RESET;
    shadow_give_up = GIVE_UP_RESET;
  endtask

  // Read a register
  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  // Read a register and compare it
  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      error($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Expected value of a register from the bench's copy
  function automatic logic [31:0] register_value(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_LLR_TABLE: return shadow_llr_table;
      ADDR_OFFSET: return shadow_offset;
      ADDR_MAX_ITER: return shadow_max_iter;
      ADDR_GIVE_UP: return shadow_give_up;
      default: return '0;
    endcase
  endfunction

  // Check the writable registers against the bench's copy
  task automatic check_config_registers(input string what);
    reg_check(ADDR_LLR_TABLE, shadow_llr_table, what);
    reg_check(ADDR_OFFSET, shadow_offset, what);
    reg_check(ADDR_MAX_ITER, shadow_max_iter, what);
    reg_check(ADDR_GIVE_UP, shadow_give_up, what);
  endtask

  // Write the configuration of a codeword
  task automatic apply_cfg(input int word);
    if (shadow_llr_table != word_cfg(word, 0))
      reg_write(ADDR_LLR_TABLE, word_cfg(word, 0));
    if (shadow_offset != word_cfg(word, 1))
      reg_write(ADDR_OFFSET, word_cfg(word, 1));
    if (shadow_max_iter != word_cfg(word, 2))
      reg_write(ADDR_MAX_ITER, word_cfg(word, 2));
    if (shadow_give_up != word_cfg(word, 3))
      reg_write(ADDR_GIVE_UP, word_cfg(word, 3));
  endtask

  // Whether the registers already hold the configuration of a codeword
  function automatic bit cfg_in_force(input int word);
    return shadow_llr_table == word_cfg(word, 0) && shadow_offset == word_cfg(word, 1)
        && shadow_max_iter == word_cfg(word, 2) && shadow_give_up == word_cfg(word, 3);
  endfunction

  // Check the counters and the last status
  task automatic check_counters(input string what);
    reg_check(ADDR_CODEWORDS, expect_codewords[31:0], {what, ", CODEWORDS"});
    reg_check(ADDR_FAILURES, expect_failures[31:0], {what, ", FAILURES"});
    reg_check(ADDR_ITERATIONS, expect_iterations[31:0], {what, ", ITERATIONS"});
  endtask

  // Check LAST_STATUS against a codeword
  task automatic check_last_status(input int word);
    reg_check(ADDR_LAST_STATUS, {9'b0, case_stat[word][22:0]}, $sformatf("codeword %0d, LAST_STATUS", word));
  endtask

  // Restart the bench's view after a core reset
  task automatic forget_core_state();
    expect_codewords = 0;
    expect_failures = 0;
    expect_iterations = 0;
    shadow_reset();
  endtask

  // Send one codeword
  task automatic send_word(input int word, input int gap_pct);
    send_beats(word, 0, int'(case_frame[word][9:0]), !case_frame[word][12], gap_pct);
  endtask

  // Send beats first to last of a codeword
  // The sender gives the codeword up once a core reset has passed edge A + 1. A beat taken at
  // that edge or earlier counts as taken.
  task automatic send_beats(input int word, input int first, input int last, input bit with_last, input int gap_pct);
    int epoch;

    // A sender that starts after the release keeps its codeword when edge A + 1 of that reset is
    // still to come, as it is after a late fall.
    epoch = abandon_count + int'(abandon_due && rst_n === 1'b1);
    sender_word = word;
    sender_taken = 0;
    for (int beat = first; beat <= last; beat++) begin
      // Insert gaps
      while (gap_pct > 0 && chance(gap_pct)) begin
        in_valid = 1'b0;
        in_last = chance(50);
        in_data = {random32(), random32(), random32()};
        if (chance(3))
          repeat (random_below(60)) @(posedge clk);
        clk_edges(1);
        if (abandon_count > epoch) begin
          in_valid = 1'b0;
          in_last = 1'b0;
          return;
        end
      end

      // Offer the beat until it is taken
      sender_beat = beat;
      in_data = case_in[word * IN_BEATS + beat][95:0];
      in_last = with_last && beat == last;
      in_valid = 1'b1;
      forever begin
        @(posedge clk);
        if (in_ready === 1'b1)
          break;
        if (abandon_count > epoch) begin
          #(clk_skew);
          in_valid = 1'b0;
          in_last = 1'b0;
          return;
        end
      end
      sender_taken++;
      #(clk_skew);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = {random32(), random32(), random32()};
  endtask

  // Offer beat 0 of a codeword without waiting for it
  task automatic present_first_beat(input int word);
    sender_word = word;
    sender_beat = 0;
    in_data = case_in[word * IN_BEATS][95:0];
    in_last = case_frame[word][9:0] == 0;
    in_valid = 1'b1;
  endtask

  // Wait until a number of payloads have left
  task automatic wait_words(input int count, input int limit);
    int edges;
    edges = 0;
    while (words_done < count) begin
      @(posedge clk);
      edges++;
      if (edges >= limit) begin
        error($sformatf("%0d payloads after %0d cycles, expected %0d", words_done, edges, count));
        break;
      end
    end
    #(clk_skew);
  endtask

  // Cycle limit of one codeword
  function automatic int word_limit(input int word);
    return (int'(word_cfg(word, 2)) + 2) * (lanes == 8 ? 2400 : 1200) + 4000;
  endfunction

  // Run codewords of the loaded case, writing each one's configuration before its first beat
  task automatic run_words(input int first, input int count, input int gap_pct, input bit read_status);
    int base;
    base = words_done;
    for (int k = first; k < first + count; k++) begin
      if (!cfg_in_force(k) || read_status) begin
        wait_words(base + k - first, k == first ? 1 : word_limit(k - 1));
        if (read_status && k > first)
          check_last_status(k - 1);
        apply_cfg(k);
      end
      send_word(k, gap_pct);
    end
    wait_words(base + count, word_limit(first + count - 1));
    if (read_status)
      check_last_status(first + count - 1);
  endtask

  // Assert the core reset
  task automatic core_reset_assert();
    rst_n = 1'b0;
    forget_core_state();
  endtask

  // Release the core reset between clk edges
  task automatic core_reset_release();
    core_reset_release_at(0.45);
  endtask

  // Release the core reset at a fraction of the clk period after the next edge
  task automatic core_reset_release_at(input real phase);
    @(posedge clk);
    #(even_ps(clk_period * phase));
    rst_n = 1'b1;
  endtask

  // Start of every run
  task automatic power_on(input bit leave_reset);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_power_on = 1'b1;
    port_power_on = 1'b1;
    monitor_on = 1'b1;
    shadow_reset();
    clk_edges(10);
    reg_edges(4);
    if (leave_reset) begin
      reg_rst_n = 1'b1;
      core_reset_release();
      clk_edges(4);
    end
  endtask

  // Run: smoke
  task automatic test_smoke();
    load_case("smoke");
    power_on(1'b1);
    reg_check(ADDR_ID, ID_VALUE, "ID");
    run_words(0, case_words, 0, 1'b1);
    check_counters("after smoke");
  endtask

  // Run: workload
  task automatic test_workload();
    logic [31:0] iterations;
    logic [31:0] cycles;
    int figure;
    int figure_limit;
    load_case("workload");
    load_timing();
    power_on(1'b1);
    quiet_words = 1'b0;
    run_words(0, case_words, 0, 1'b0);
    check_last_status(case_words - 1);
    check_counters("after workload");
    reg_read(ADDR_ITERATIONS, iterations);
    reg_read(ADDR_DEC_CYCLES, cycles);
    note($sformatf("ITERATIONS %0d, DEC_CYCLES %0d", iterations, cycles));
    if (iterations == 0) begin
      error("ITERATIONS is 0, no iteration time to report");
      return;
    end
    figure = int'((cycles + iterations - 1) / iterations);
    $display("FIGURE iteration_cycles %0d", figure);
    figure_limit = lanes == 8 ? 2304 : 1152;
    if (figure > figure_limit)
      error($sformatf("iteration time %0d cycles is over %0d at %0d lanes", figure, figure_limit, lanes));
    if (iteration_time > 0 && cycles != iterations * iteration_time)
      note($sformatf("DEC_CYCLES %0d differs from ITERATIONS times the schedule's %0d cycles", cycles, iteration_time));
  endtask

  // Run: backpressure
  task automatic test_backpressure();
    int count;
    load_case("workload");
    power_on(1'b1);
    sink_mode = 1;
    sink_ready_pct = 30 + random_below(50);
    count = case_words < 4 ? case_words : 4;
    note($sformatf("out_ready high in %0d%% of cycles, input gaps in 35%%", sink_ready_pct));
    run_words(0, count, 35, 1'b0);
    check_last_status(count - 1);
    check_counters("after backpressure");
  endtask

  // Run: registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    logic [7:0] writable [4];
    logic [7:0] read_only [6];
    logic [31:0] hard_reads [3];
    logic [31:0] hard_offsets [3];
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    hard_reads = '{32'hEEEE2222, 32'hCCCC4444, 32'hFFFF1111};
    hard_offsets = '{32'd1, 32'd2, 32'd0};
    writable = '{ADDR_LLR_TABLE, ADDR_OFFSET, ADDR_MAX_ITER, ADDR_GIVE_UP};
    read_only = '{ADDR_ID, ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS};
    load_case("config");
    power_on(1'b1);

    // Check every address after reset
    note("reading all 256 addresses");
    for (int a = 0; a < 256; a++)
      reg_check(a[7:0], register_value(a[7:0]), "reset value");

    // Write and read back the writable registers
    note("writing the writable registers");
    foreach (writable[i]) begin
      foreach (patterns[p]) begin
        reg_write(writable[i], patterns[p]);
        foreach (writable[j])
          reg_check(writable[j], register_value(writable[j]), $sformatf("after writing %h to %h", patterns[p], writable[i]));
      end
    end

    // Write the read-only registers
    note("writing the read-only registers");
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFFFFFF);
      reg_write(read_only[i], 32'h5A5A5A5A);
      reg_check(read_only[i], register_value(read_only[i]), "read-only register after a write");
    end

    // Write every unmapped address, then read all of them
    note("writing the unmapped addresses");
    for (int a = 0; a < 256; a++) begin
      if (a > 4 && !(a >= 8 && a <= 12))
        reg_write(a[7:0], 32'hFFFFFFFF ^ (a << 3));
    end
    for (int a = 0; a < 256; a++)
      reg_check(a[7:0], register_value(a[7:0]), "after writes to unmapped addresses");

    // Decode with each configuration of the case
    note("decoding the configuration case");
    for (int k = 0; k < case_words; k++) begin
      apply_cfg(k);
      check_config_registers($sformatf("configuration of codeword %0d", k));
      send_word(k, 0);
      wait_words(k + 1, word_limit(k));
      check_last_status(k);
    end
    check_counters("after the configuration case");

    // Decode with two-level tables against the bench's decoder
    check_model();
    foreach (hard_reads[i]) begin
      model_expect(i, hard_reads[i], hard_offsets[i], 32'd8, 32'd3);
      apply_cfg(i);
      send_word(i, 0);
      wait_words(words_done + 1, word_limit(i));
      check_last_status(i);
    end
    check_counters("after the two-level tables");
  endtask

  // Run: midwrite
  task automatic test_midwrite();
    load_case("config");
    power_on(1'b1);
    for (int k = 1; k < case_words; k++) begin
      if (word_cfg(k, 0) == word_cfg(k - 1, 0) && word_cfg(k, 1) == word_cfg(k - 1, 1)
          && word_cfg(k, 2) == word_cfg(k - 1, 2) && word_cfg(k, 3) == word_cfg(k - 1, 3))
        error($sformatf("codeword %0d of the config case has the configuration of the one before it", k));
    end
    apply_cfg(0);
    for (int k = 0; k < case_words; k++) begin
      fork
        send_word(k, 0);
        begin
          if (k + 1 < case_words) begin
            if (k % 2 == 0) begin
              wait (load_state == 1 && in_beat >= 150);
              note($sformatf("writing the next configuration during the load of codeword %0d", k));
            end else begin
              wait (load_state == 2);
              clk_edges(300);
              if (payload_seen)
                error($sformatf("codeword %0d left before the write during its decode", k));
              note($sformatf("writing the next configuration during the decode of codeword %0d", k));
            end
            apply_cfg(k + 1);
            check_config_registers("register read during a codeword");
          end
        end
      join
      wait_words(k + 1, word_limit(k));
      check_last_status(k);
    end
    check_counters("after midwrite");
  endtask

  // Run: limits
  task automatic test_limits();
    logic [31:0] cycles_before;
    logic [31:0] after;
    logic [31:0] expected;
    load_case("limits");
    load_timing();

    // Add a codeword whose last correction comes with the last residue of an iteration
    check_model();
    build_late_word(case_words);
    model_expect(case_words, LLR_TABLE_RESET, 32'd6, 32'd8, 32'd2);

    power_on(1'b1);
    cycles_before = 0;
    for (int k = 0; k <= case_words; k++) begin
      note($sformatf("codeword %0d with MAX_ITER %0d, GIVE_UP %0d", k, word_cfg(k, 2), word_cfg(k, 3)));
      apply_cfg(k);
      send_word(k, 0);
      wait_words(k + 1, word_limit(k));
      check_last_status(k);
      reg_read(ADDR_DEC_CYCLES, after);
      expected = case_stat[k][7:0] * iteration_time;
      if (after - cycles_before !== expected)
        error($sformatf("codeword %0d: %0d decode cycles for %0d iterations, the schedule gives %0d",
                        k, after - cycles_before, case_stat[k][7:0], expected));
      cycles_before = after;
    end
    check_counters("after limits");
  endtask

  // Run: mixed_pair
  task automatic test_mixed_pair();
    int word;
    logic [31:0] cycles;
    logic [31:0] iterations;
    load_case("limits");
    load_timing();
    // Take a codeword of one iteration whose GIVE_UP is not 1. Such a window cannot stop a decode
    // that ends at its first judgement, so the expected result also holds with GIVE_UP 0.
    word = -1;
    for (int k = case_words - 1; k >= 0; k--)
      if (word_cfg(k, 2) == 1 && word_cfg(k, 3) != 1 && case_stat[k][7:0] == 1)
        word = k;
    if (word < 0) begin
      error("the limits case holds no codeword with MAX_ITER 1, a GIVE_UP other than 1 and one iteration");
      return;
    end
    power_on(1'b1);
    note($sformatf("codeword %0d of the limits case, one iteration, run with GIVE_UP 0", word));
    apply_cfg(word);
    reg_write(ADDR_GIVE_UP, 32'h0);
    send_word(word, 0);
    wait_words(1, word_limit(word));
    check_last_status(word);
    reg_read(ADDR_ITERATIONS, iterations);
    reg_read(ADDR_DEC_CYCLES, cycles);
    note($sformatf("ITERATIONS %0d, DEC_CYCLES %0d, schedule %0d", iterations, cycles, iteration_time));
    if (iterations !== 1)
      error($sformatf("ITERATIONS is %0d, expected 1", iterations));
    if (cycles !== iteration_time)
      error($sformatf("DEC_CYCLES is %0d, the gap rule gives %0d", cycles, iteration_time));
  endtask

  // Run: frame
  task automatic test_frame();
    load_case("frame");
    power_on(1'b1);
    for (int k = 0; k < case_words; k++)
      note($sformatf("codeword %0d: in_last on beat %0d, missing %b", k, case_frame[k][9:0], case_frame[k][12]));
    run_words(0, case_words, 0, 1'b1);
    check_counters("after frame");

    // Send the case again back to back
    note("codewords again, back to back");
    run_words(0, case_words, 0, 1'b0);
    check_last_status(case_words - 1);
    check_counters("after frame, back to back");
  endtask

  // Assert the core reset 0.3 of a period before an edge at which a transfer is offered
  // That edge is edge A, and the transfer must still be made at it.
  task automatic reset_on_transfer(input bit output_side);
    string side;
    side = output_side ? "a payload beat" : "an input beat";
    forever begin
      @(posedge clk);
      #(even_ps(clk_period * 0.7));
      if (output_side ? (out_valid === 1'b1 && out_ready === 1'b1) : (in_valid === 1'b1 && in_ready === 1'b1))
        break;
    end
    core_reset_assert();

    // Check the transfer at edge A
    @(posedge clk);
    if (output_side ? (out_valid !== 1'b1 || out_ready !== 1'b1) : (in_valid !== 1'b1 || in_ready !== 1'b1))
      error($sformatf("rst_n fell 0.3 of a period before edge A while %s was offered, and it is not taken at edge A", side));
    #(clk_skew);
  endtask

  // Reset value of a register
  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_LLR_TABLE: return LLR_TABLE_RESET;
      ADDR_OFFSET: return OFFSET_RESET;
      ADDR_MAX_ITER: return MAX_ITER_RESET;
      ADDR_GIVE_UP: return GIVE_UP_RESET;
      default: return '0;
    endcase
  endfunction

  // Check that every listed register reads its reset value
  task automatic check_reset_registers(input string what);
    logic [7:0] listed [10];
    listed = '{ADDR_ID, ADDR_LLR_TABLE, ADDR_OFFSET, ADDR_MAX_ITER, ADDR_GIVE_UP,
               ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS};
    foreach (listed[i])
      reg_check(listed[i], reset_value(listed[i]), what);
  endtask

  // Whether a configuration moves a codeword's decode away from its stored payload and status
  function automatic bit model_changes(input int word, input logic [31:0] llr_table, input logic [31:0] offset,
                                       input logic [31:0] max_iter, input logic [31:0] give_up);
    logic [22:0] status;
    status = model_decode(word, llr_table, int'(offset), int'(max_iter), int'(give_up));
    if (status !== case_stat[word][22:0])
      return 1'b1;
    for (int beat = 0; beat < OUT_BEATS; beat++)
      if (model_beat(beat) !== case_out[word * OUT_BEATS + beat][63:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // Assert the core reset across exactly one rising clk edge while a beat is offered
  // It falls 0.3 of a period after the edge before edge A and rises 0.3 of a period after edge A,
  // so that the synchronizer samples it low at edge A alone. An input beat is taken at edge A. A
  // payload beat is stalled by out_ready from edge A to edge A + 2, so that it is still offered
  // inside the block when the handshakes must stay low.
  task automatic reset_one_edge(input bit output_side);
    int mode;
    forever begin
      @(posedge clk);
      #(even_ps(clk_period * 0.3));
      if (output_side ? out_valid === 1'b1 : (in_valid === 1'b1 && in_ready === 1'b1))
        break;
    end
    mode = sink_mode;
    if (output_side) begin
      sink_mode = 2;
      out_ready = 1'b0;
    end
    core_reset_assert();

    // Check the beat at edge A
    @(posedge clk);
    if (output_side && out_valid !== 1'b1)
      error("out_valid fell at edge A of a core reset, while its payload beat was stalled");
    if (!output_side && (in_valid !== 1'b1 || in_ready !== 1'b1))
      error("rst_n fell 0.3 of a period after the edge before edge A while an input beat was offered, and it is not taken at edge A");
    #(even_ps(clk_period * 0.3));
    rst_n = 1'b1;

    // End the stall after edge A + 2
    if (output_side) begin
      repeat (2) @(posedge clk);
      #(even_ps(clk_period * 0.3));
      out_ready = 1'b1;
      sink_mode = mode;
    end
  endtask

  // Assert the register-port reset across exactly one rising reg_clk edge, with reg_req held
  // The held request is performed again after the reset. The monitor drops the access at edge
  // A + 2, so the repeated acknowledge is expected only after that edge.
  task automatic port_reset_one_edge(input string what, output logic [31:0] rdata);
    reg_rst_n = 1'b0;
    reg_edges(1);
    reg_rst_n = 1'b1;
    reg_edges(2);
    ack_expected = 1'b1;
    expect_one_ack(what, rdata);
  endtask

  // Reset the core in each of count consecutive clk cycles after beat mark of codeword 1
  // Edge A is offset cycles after the edge that takes beat mark. With cut, beat mark carries in_last
  // and the resets land while the loader fills the rest of the codeword. Codeword 0 follows each
  // reset from its beat 0, offered from the release on.
  task automatic reset_sweep(input int mark, input bit cut, input int count);
    string where;
    where = cut ? ", which carries in_last" : "";
    for (int offset = 1; offset <= count; offset++) begin
      int held;
      real rise_phase;
      held = 2 + offset % 2;
      rise_phase = 0.1 + 0.2 * (offset % 5);
      note($sformatf("core reset with edge A %0d cycles after beat %0d%s, held %0d edges",
                     offset, mark, where, held));
      fork
        begin
          if (cut)
            send_beats(1, 0, mark, 1'b1, 0);
          else
            send_word(1, 0);
        end
        begin
          wait (load_state != 0 && in_beat > mark);
          repeat (offset - 1) @(posedge clk);
          #(even_ps(clk_period * 0.3));
          core_reset_assert();
          repeat (held - 1) @(posedge clk);
          core_reset_release_at(rise_phase);
        end
      join
      send_word(0, 0);
      wait_words(words_done + 1, word_limit(0));
      check_last_status(0);
    end
  endtask

  // Run: core_reset
  task automatic test_core_reset();
    logic [31:0] changed [4];
    logic [7:0] writable [4];
    logic [31:0] value;
    int edges;
    load_case("smoke");
    load_timing();
    check_model();
    power_on(1'b1);

    // Decode once, so that the counters and LAST_STATUS leave their reset values
    note("codeword 0 with the reset values");
    send_word(0, 0);
    wait_words(1, word_limit(0));
    check_last_status(0);

    // Move every writable register away from its reset value
    // A value that leaves codeword 1's decode as it is can only be seen in its read.
    writable = '{ADDR_LLR_TABLE, ADDR_OFFSET, ADDR_MAX_ITER, ADDR_GIVE_UP};
    changed = '{32'h12345678, 32'h7, 32'h1, 32'h1};
    foreach (writable[i]) begin
      logic [31:0] config_word [4];
      config_word = '{LLR_TABLE_RESET, OFFSET_RESET, MAX_ITER_RESET, GIVE_UP_RESET};
      config_word[i] = changed[i];
      if (model_changes(1, config_word[0], config_word[1], config_word[2], config_word[3]))
        note($sformatf("register %h at %h alone changes the decode of codeword 1", writable[i], changed[i]));
      else if (writable[i] != ADDR_GIVE_UP)
        error($sformatf("register %h at %h leaves the decode of codeword 1 unchanged, pick another value",
                        writable[i], changed[i]));
      else
        note($sformatf("register %h at %h leaves the decode of codeword 1 unchanged, its read alone shows its reset",
                       writable[i], changed[i]));
      reg_write(writable[i], changed[i]);
    end

    // Reset during load, 0.3 of a period before an edge that takes a beat
    note("core reset during load");
    fork
      send_word(0, 0);
      begin
        wait (load_state == 1 && in_beat >= 200);
        reset_on_transfer(1'b0);
      end
    join
    note($sformatf("the sender counts %0d beats taken, the monitor %0d", sender_taken, in_beat));
    if (sender_taken != in_beat)
      error($sformatf("the sender counts %0d beats taken and the monitor %0d", sender_taken, in_beat));

    // Offer codeword 1 from the first cycle out of reset, with no register written since
    present_first_beat(1);
    clk_edges(6);
    core_reset_release();
    fork
      send_word(1, 0);
      check_reset_registers("after core reset during load");
    join
    wait_words(words_done + 1, word_limit(1));
    check_last_status(1);
    check_counters("decode after core reset during load");

    // Reset during decode
    note("core reset during decode");
    reg_write(ADDR_OFFSET, 32'h7);
    reg_write(ADDR_GIVE_UP, 32'h9);
    send_word(0, 0);
    clk_edges(iteration_time > 0 ? iteration_time / 2 : 600);
    if (payload_seen)
      error("payload started before the reset during decode");
    core_reset_assert();
    clk_edges(5);
    core_reset_release();
    clk_edges(3 * (iteration_time > 0 ? iteration_time : 1200));
    check_config_registers("after core reset during decode");
    check_counters("after core reset during decode");
    send_word(0, 0);
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);

    // Reset during unload, 0.3 of a period before an edge that takes a payload beat
    note("core reset during unload");
    send_word(1, 0);
    wait (load_state == 2 && out_beat >= 100);
    reset_on_transfer(1'b1);
    note($sformatf("%0d payload beats taken by edge A", out_beat));
    clk_edges(4);
    core_reset_release();
    clk_edges(2000);
    check_counters("after core reset during unload");
    send_word(0, 0);
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);
    check_counters("decode after core reset during unload");

    // Reset at ten phases of the clk period, held across 2 to 4 edges
    for (int step = 0; step < 10; step++) begin
      real fall_phase;
      real rise_phase;
      int held;
      string phase_name;
      fall_phase = 0.05 + 0.1 * step;
      rise_phase = 0.05 + 0.1 * ((3 * step + 7) % 10);
      held = 2 + step % 3;
      phase_name = "load";
      if (step % 2)
        phase_name = "unload";
      note($sformatf("core reset at %0.2f of the clk period during %s, released at %0.2f after %0d edges",
                     fall_phase, phase_name, rise_phase, held));
      fork
        send_word(step % 2, 0);
        begin
          if (step % 2)
            wait (load_state == 2 && out_beat >= 20 * step);
          else
            wait (load_state == 1 && in_beat >= 30 + 45 * step);
          @(posedge clk);
          #(even_ps(clk_period * fall_phase));
          core_reset_assert();
          repeat (held - 1) @(posedge clk);
          core_reset_release_at(rise_phase);
        end
      join
      wait (rst_n === 1'b1);
    end
    send_word(1, 0);
    wait_words(words_done + 1, word_limit(1));
    check_last_status(1);
    check_counters("decode after the phase steps");

    // Reset at random points of a codeword, at any phase
    for (int round = 0; round < 4; round++) begin
      int delay;
      int hold;
      delay = random_below(3600);
      hold = 1 + random_below(8);
      note($sformatf("core reset %0d cycles after the first beat, held %0d cycles", delay, hold));
      fork
        send_word(round % 2, 0);
        begin
          wait (load_state == 1);
          clk_edges(delay);
          #(even_ps(clk_period * random_below(100) / 100.0));
          core_reset_assert();
        end
      join
      clk_edges(hold);
      core_reset_release_at(random_below(100) / 100.0);
      clk_edges(1 + random_below(20));
      send_word(1, 0);
      wait_words(words_done + 1, word_limit(1));
      check_last_status(1);
      check_counters("decode after a core reset at a random point");
    end

    // Reset across one rising edge during load, with codeword 0 offered at once
    note("core reset across one rising edge during load");
    fork
      send_word(1, 0);
      begin
        wait (load_state == 1 && in_beat >= 100);
        reset_one_edge(1'b0);
      end
    join
    if (sender_taken != in_beat)
      error($sformatf("one-edge core reset: the sender counts %0d beats taken and the monitor %0d", sender_taken, in_beat));
    send_word(0, 0);
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);
    check_counters("decode after a one-edge core reset during load");

    // Reset across one rising edge during unload
    note("core reset across one rising edge during unload");
    send_word(1, 0);
    wait (load_state == 2 && out_beat >= 60);
    reset_one_edge(1'b1);
    note($sformatf("%0d payload beats taken before edge A", out_beat));
    send_word(0, 0);
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);
    check_counters("decode after a one-edge core reset during unload");

    // Register-port reset across one reg_clk edge while reg_ack is high
    note("register-port reset across one reg_clk edge while reg_ack is high");
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b1, ADDR_MAX_ITER, 32'h2A);
    reg_wait_ack(1'b1, 100, edges, value);
    port_reset_one_edge("write held through a one-edge register-port reset", value);
    shadow_write(ADDR_MAX_ITER, 32'h2A);
    reg_check(ADDR_MAX_ITER, shadow_max_iter, "write held through a one-edge register-port reset");

    // Register-port reset across one reg_clk edge before reg_ack
    note("register-port reset across one reg_clk edge before reg_ack");
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b0, ADDR_MAX_ITER, '0);
    reg_edges(2);
    port_reset_one_edge("read held through a one-edge register-port reset", value);
    if (value !== shadow_max_iter)
      error($sformatf("read held through a one-edge register-port reset returned %h, expected %h", value, shadow_max_iter));
    apply_cfg(0);

    // Sweep the reset over the boundary of columns 4 and 5, then over the fill of a codeword cut short there
    // Beat 20, the first of column 5, is taken before column 4 has been issued and waits in the block
    // for a few cycles, and so does a filler beat. Each reset must drop the beat that waits.
    reset_sweep(17, 1'b0, 20);
    check_counters("decode after the sweep over a column boundary");
    reset_sweep(17, 1'b1, 20);
    check_counters("decode after the sweep over the fill");
  endtask

  // Measure the reg_clk edges from a request to the first edge that sees reg_ack
  task automatic measure_ack(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output int edges);
    logic [31:0] ignored;
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(we, addr, wdata);
    reg_wait_ack(1'b1, 100, edges, ignored);
    reg_lower();
    reg_wait_ack(1'b0, 100, ignored, ignored);
    if (we)
      shadow_write(addr, wdata);
  endtask

  // Release the register-port reset just after a reg_clk edge
  task automatic port_reset_release();
    @(posedge reg_clk);
    #(reg_skew);
    reg_rst_n = 1'b1;
  endtask

  // Check that no acknowledge arrives for a while
  task automatic expect_no_ack(input string what);
    int acks_before;
    acks_before = acks_seen;
    ack_expected = 1'b0;
    reg_edges(16);
    if (acks_seen != acks_before)
      error($sformatf("%s: reg_ack rose for an abandoned access", what));
  endtask

  // Check that exactly one acknowledge arrives and finish the handshake
  task automatic expect_one_ack(input string what, output logic [31:0] rdata);
    int edges;
    logic [31:0] ignored;
    reg_wait_ack(1'b1, 200, edges, rdata);
    reg_lower();
    reg_wait_ack(1'b0, 100, edges, ignored);
    expect_no_ack(what);
  endtask

  // Run: port_reset
  task automatic test_port_reset();
    int latency;
    int second;
    int acks_before;
    logic [31:0] value;
    load_case("smoke");
    load_timing();
    power_on(1'b1);

    // Measure the acknowledge latency after a first access
    measure_ack(1'b0, ADDR_ID, '0, latency);
    note($sformatf("first access after reset acknowledged at reg_clk edge %0d", latency));
    measure_ack(1'b1, ADDR_MAX_ITER, 32'h21, latency);
    measure_ack(1'b1, ADDR_MAX_ITER, 32'h22, second);
    note($sformatf("reg_ack is seen %0d reg_clk edges after reg_req", latency));
    if (latency != second)
      error($sformatf("acknowledge latency %0d then %0d, phases cannot be placed", latency, second));
    if (latency < 3)
      error("acknowledge latency under 3 reg_clk cycles, phases cannot be placed");

    // Decode a codeword while the register port is reset
    apply_cfg(0);
    fork
      send_word(0, 0);
      begin
        wait (load_state == 1);

        // Port reset before the core sees the request
        note("register-port reset before the core sees the request");
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b1, ADDR_MAX_ITER, 32'h31);
        #(even_ps(reg_period * 0.025));
        reg_rst_n = 1'b0;
        #(even_ps(reg_period * 0.025));
        reg_lower();
        expect_no_ack("port reset before the core");
        port_reset_release();
        expect_no_ack("port reset before the core");
        reg_check(ADDR_MAX_ITER, shadow_max_iter, "write abandoned before the core saw it");

        // Port reset after the access, before reg_ack
        note("register-port reset after the access, before reg_ack");
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b1, ADDR_MAX_ITER, 32'h32);
        reg_edges(latency - 2);
        reg_rst_n = 1'b0;
        reg_edges(2);
        reg_lower();
        reg_edges(2);
        port_reset_release();
        expect_no_ack("port reset before reg_ack");
        shadow_write(ADDR_MAX_ITER, 32'h32);
        reg_check(ADDR_MAX_ITER, shadow_max_iter, "write performed before the port reset");

        // Port reset while reg_ack is high
        note("register-port reset while reg_ack is high");
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b1, ADDR_GIVE_UP, 32'h33);
        reg_wait_ack(1'b1, 100, second, value);
        reg_rst_n = 1'b0;
        reg_edges(2);
        reg_lower();
        port_reset_release();
        expect_no_ack("port reset with reg_ack high");
        shadow_write(ADDR_GIVE_UP, 32'h33);
        reg_check(ADDR_GIVE_UP, shadow_give_up, "write acknowledged before the port reset");

        // Port reset while reg_ack falls
        note("register-port reset while reg_ack falls");
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b1, ADDR_OFFSET, 32'h3);
        reg_wait_ack(1'b1, 100, second, value);
        reg_lower();
        #(even_ps(reg_period * 0.25));
        if (reg_ack !== 1'b1)
          error("reg_ack fell within a quarter reg_clk period of reg_req, the falling phase was not reached");
        reg_rst_n = 1'b0;
        reg_edges(2);
        port_reset_release();
        expect_no_ack("port reset with reg_ack falling");
        shadow_write(ADDR_OFFSET, 32'h3);
        reg_check(ADDR_OFFSET, shadow_offset, "write acknowledged before the port reset");

        // Request held through the port reset
        note("register-port reset with reg_req held high");
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b0, ADDR_LLR_TABLE, '0);
        reg_edges(latency - 2);
        reg_rst_n = 1'b0;
        reg_edges(3);
        port_reset_release();
        ack_expected = 1'b1;
        expect_one_ack("read repeated after the port reset", value);
        if (value !== shadow_llr_table)
          error($sformatf("read repeated after the port reset returned %h, expected %h", value, shadow_llr_table));

        // Write held through the port reset
        @(posedge reg_clk);
        #(reg_skew);
        reg_raise(1'b1, ADDR_LLR_TABLE, 32'h0123ABCD);
        reg_edges(1);
        reg_rst_n = 1'b0;
        reg_edges(3);
        port_reset_release();
        ack_expected = 1'b1;
        expect_one_ack("write repeated after the port reset", value);
        shadow_write(ADDR_LLR_TABLE, 32'h0123ABCD);
        reg_check(ADDR_LLR_TABLE, shadow_llr_table, "write repeated after the port reset");
      end
    join
    wait_words(1, word_limit(0));
    check_last_status(0);

    // Register-port reset at eight phases while reg_ack is high, then 0.075 of a period before the edge that sees it
    // Every fall comes before the first edge that sees reg_ack, so that edge is edge A and the
    // requester must see the acknowledge there.
    for (int step = 0; step < 9; step++) begin
      real fall_delay;
      real rise_phase;
      logic [31:0] written;
      fall_delay = reg_period * (step < 8 ? 0.0125 + 0.125 * step : 0.925);
      rise_phase = reg_period * (0.0125 + 0.125 * ((3 * step + 5) % 8));
      written = 32'h40 + step;
      note($sformatf("register-port reset %0.2f ns after reg_ack rose, released %0.2f ns after an edge", fall_delay, rise_phase));
      acks_before = acks_seen;
      @(posedge reg_clk);
      #(reg_skew);
      reg_raise(1'b1, ADDR_MAX_ITER, written);
      @(posedge reg_ack);
      #(even_ps(fall_delay));
      reg_rst_n = 1'b0;

      // Check the acknowledge at edge A
      @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        error($sformatf("reg_ack rose and reg_rst_n fell %0.2f ns later, and reg_ack is %b at edge A", fall_delay, reg_ack));
      #(reg_skew);
      reg_lower();
      reg_edges(2);
      @(posedge reg_clk);
      #(even_ps(rise_phase));
      reg_rst_n = 1'b1;
      expect_no_ack("register-port reset with reg_ack high");
      if (acks_seen != acks_before + 1)
        error($sformatf("write acknowledged %0d times around a register-port reset, expected once", acks_seen - acks_before));

      // Check the write and the next access
      shadow_write(ADDR_MAX_ITER, written);
      reg_check(ADDR_MAX_ITER, written, "write acknowledged at edge A of a register-port reset");
    end

    // Request raised while the core is in reset
    note("request raised while the core is in reset");
    core_reset_assert();
    reg_edges(2);
    acks_before = acks_seen;
    reg_raise(1'b1, ADDR_MAX_ITER, 32'h44);
    reg_edges(6);
    core_reset_release();
    if (acks_seen != acks_before)
      error("reg_ack rose while the core was in reset");
    expect_one_ack("request raised in core reset", value);
    shadow_write(ADDR_MAX_ITER, 32'h44);
    reg_check(ADDR_MAX_ITER, shadow_max_iter, "write raised during core reset");

    // Core reset while a write is in flight
    note("core reset while a write is in flight");
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b1, ADDR_MAX_ITER, 32'h55);
    reg_edges(1);
    core_reset_assert();
    clk_edges(5);
    core_reset_release();
    expect_one_ack("write in flight at core reset", value);
    reg_read(ADDR_MAX_ITER, value);
    if (value !== 32'h55 && value !== MAX_ITER_RESET)
      error($sformatf("write in flight at core reset: MAX_ITER reads %h, expected 55 or the reset value", value));
    shadow_write(ADDR_MAX_ITER, value);

    // Core reset while a read is in flight
    note("core reset while a read is in flight");
    reg_write(ADDR_GIVE_UP, 32'h66);
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b0, ADDR_GIVE_UP, '0);
    #(even_ps(reg_period * 0.25));
    core_reset_assert();
    clk_edges(5);
    core_reset_release();
    expect_one_ack("read in flight at core reset", value);
    if (value !== 32'h66 && value !== GIVE_UP_RESET)
      error($sformatf("read in flight at core reset returned %h, expected 66 or the reset value", value));

    // Core reset after reg_ack rose
    note("core reset after reg_ack rose");
    reg_write(ADDR_MAX_ITER, 32'h77);
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b1, ADDR_OFFSET, 32'h9);
    reg_wait_ack(1'b1, 100, second, value);
    core_reset_assert();
    reg_lower();
    reg_wait_ack(1'b0, 100, second, value);
    clk_edges(3);
    core_reset_release();
    expect_no_ack("core reset after reg_ack");
    check_config_registers("write undone by the core reset");

    // Both resets with the request dropped
    note("both resets, request dropped");
    reg_write(ADDR_MAX_ITER, 32'h5);
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b1, ADDR_GIVE_UP, 32'h88);
    reg_edges(1);
    reg_rst_n = 1'b0;
    core_reset_assert();
    reg_edges(1);
    reg_lower();
    reg_edges(2);
    reg_rst_n = 1'b1;
    core_reset_release();
    expect_no_ack("both resets, request dropped");
    check_config_registers("both resets, request dropped");

    // Both resets with the request held
    note("both resets, request held");
    @(posedge reg_clk);
    #(reg_skew);
    reg_raise(1'b1, ADDR_GIVE_UP, 32'h99);
    reg_edges(1);
    reg_rst_n = 1'b0;
    core_reset_assert();
    reg_edges(3);
    port_reset_release();
    core_reset_release();
    ack_expected = 1'b1;
    expect_one_ack("both resets, request held", value);
    shadow_write(ADDR_GIVE_UP, 32'h99);
    check_config_registers("both resets, request held");

    // Decode after the resets
    apply_cfg(1);
    send_word(1, 0);
    wait_words(words_done + 1, word_limit(1));
    check_last_status(1);
  endtask

  // Run: first_cycle
  task automatic test_first_cycle();
    logic [31:0] value;
    load_case("smoke");
    power_on(1'b0);

    // Offer every port at the release of both power-on resets
    note("accesses in the first cycle after the power-on resets");
    present_first_beat(0);
    fork
      begin
        core_reset_release();
        send_word(0, 0);
      end
      begin
        @(posedge reg_clk);
        #(reg_skew);
        reg_rst_n = 1'b1;
        reg_raise(1'b0, ADDR_ID, '0);
        expect_one_ack("read in the first reg_clk cycle", value);
        if (value !== ID_VALUE)
          error($sformatf("ID read in the first reg_clk cycle returned %h", value));
      end
    join
    wait_words(1, word_limit(0));
    check_last_status(0);

    // Core reset alone, with a beat and a request at its release
    // The reset is held until the front end has seen the core side leave readiness, so that the
    // request waits in the front end for the core side to become ready again.
    note("accesses in the first cycle after a core reset");
    core_reset_assert();
    clk_edges(4);
    reg_edges(3);
    present_first_beat(1);
    fork
      begin
        @(posedge clk);
        #(even_ps(clk_period * 0.45));
        rst_n = 1'b1;
        ready_armed = 1'b1;
        reg_raise(1'b0, ADDR_MAX_ITER, '0);
        send_word(1, 0);
      end
      begin
        wait (rst_n === 1'b1);
        expect_one_ack("read raised with the core reset release", value);
        if (value !== MAX_ITER_RESET)
          error($sformatf("MAX_ITER read at the core reset release returned %h", value));
      end
    join
    wait_words(words_done + 1, word_limit(1));
    check_last_status(1);

    // Write in the first cycle after a core reset
    core_reset_assert();
    clk_edges(4);
    @(posedge clk);
    #(even_ps(clk_period * 0.45));
    rst_n = 1'b1;
    reg_raise(1'b1, ADDR_MAX_ITER, 32'h5A);
    expect_one_ack("write raised with the core reset release", value);
    shadow_write(ADDR_MAX_ITER, 32'h5A);
    check_config_registers("write in the first cycle after a core reset");
    reg_write(ADDR_MAX_ITER, MAX_ITER_RESET);

    // Register-port reset alone while a codeword streams
    note("accesses in the first cycle after a register-port reset");
    fork
      send_word(0, 0);
      begin
        wait (load_state == 1 && in_beat >= 50);
        reg_rst_n = 1'b0;
        reg_edges(3);
        @(posedge reg_clk);
        #(reg_skew);
        reg_rst_n = 1'b1;
        reg_raise(1'b0, ADDR_LLR_TABLE, '0);
        expect_one_ack("read in the first cycle after a port reset", value);
        if (value !== shadow_llr_table)
          error($sformatf("LLR_TABLE read after a port reset returned %h", value));
        reg_rst_n = 1'b0;
        reg_edges(2);
        @(posedge reg_clk);
        #(reg_skew);
        reg_rst_n = 1'b1;
        reg_raise(1'b1, ADDR_GIVE_UP, 32'h4);
        expect_one_ack("write in the first cycle after a port reset", value);
      end
    join
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);
    check_config_registers("after the port resets");

    // Both resets released together
    note("accesses in the first cycle after both resets");
    core_reset_assert();
    reg_rst_n = 1'b0;
    clk_edges(6);
    present_first_beat(1);
    @(posedge reg_clk);
    #(reg_skew);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_armed = 1'b1;
    reg_raise(1'b0, ADDR_OFFSET, '0);
    fork
      send_word(1, 0);
      begin
        expect_one_ack("read at the release of both resets", value);
        if (value !== OFFSET_RESET)
          error($sformatf("OFFSET read at the release of both resets returned %h", value));
      end
    join
    wait_words(words_done + 1, word_limit(1));
    check_last_status(1);
    check_counters("after first_cycle");
  endtask

  // Copy beats of one codeword of the case store into another
  task automatic copy_beats(input int target, input int target_beat, input int source, input int first, input int count);
    for (int beat = 0; beat < count; beat++)
      case_in[target * IN_BEATS + target_beat + beat] = case_in[source * IN_BEATS + first + beat];
  endtask

  // Clear the beats of a codeword from one beat on
  task automatic clear_beats(input int word, input int first);
    for (int beat = first; beat < IN_BEATS; beat++)
      case_in[word * IN_BEATS + beat] = '0;
  endtask

  // Give a frame built by the bench the expected payload and status for the reset values
  task automatic expect_frame(input int word, input string what);
    model_expect(word, LLR_TABLE_RESET, OFFSET_RESET, MAX_ITER_RESET, GIVE_UP_RESET);
    if (!case_stat[word][22])
      error($sformatf("%s: the bench decoder gives no frame error", what));
  endtask

  // Check the number of payloads after a quiet time
  task automatic check_payloads(input int expected, input string what);
    clk_edges(3000);
    if (words_done != expected)
      error($sformatf("%s: %0d payloads, expected %0d", what, words_done, expected));
    if (load_state != 0 || out_valid !== 1'b0)
      error($sformatf("%s: the block still holds a codeword", what));
  endtask

  // Reset the core after 200 beats of a codeword and send the beats not taken as the next frame
  // With go_on the sender keeps offering beat 200 through the reset, so edges A and A + 1 may
  // take more beats. Otherwise it waits until edge A + 1 has passed.
  task automatic reset_after_200(input int word, input int next_word, input int slot, input bit go_on);
    int taken;
    int payloads;
    string sender_way;
    sender_way = "waits for edge A + 1";
    if (go_on)
      sender_way = "goes on at once";
    note($sformatf("core reset after 200 beats of codeword %0d, the sender %s", word, sender_way));
    if (go_on) begin
      fork
        send_word(word, 0);
        begin
          wait (load_state == 1 && in_beat >= 200);
          #(even_ps(clk_period * 0.5));
          core_reset_assert();
        end
      join
    end else begin
      send_beats(word, 0, 199, 1'b0, 0);
      #(even_ps(clk_period * 0.5));
      core_reset_assert();
      clk_edges(2);
    end
    taken = go_on ? sender_taken : 200;
    if (in_beat != taken)
      error($sformatf("the sender counts %0d beats of codeword %0d taken, the monitor %0d", taken, word, in_beat));
    note($sformatf("%0d beats of codeword %0d taken before the reset, the other %0d form the next frame",
                   taken, word, IN_BEATS - taken));

    // Expect the beats after the reset as one frame cut short
    copy_beats(slot, 0, word, taken, IN_BEATS - taken);
    clear_beats(slot, IN_BEATS - taken);
    case_frame[slot] = 33'(IN_BEATS - 1 - taken);
    expect_frame(slot, "frame after the core reset");

    // Send the frame from the first beat not taken, then the next codeword
    present_first_beat(slot);
    clk_edges(4);
    core_reset_release();
    payloads = words_done;
    send_word(slot, 0);
    send_word(next_word, 0);
    wait_words(payloads + 2, word_limit(slot) + word_limit(next_word));
    check_payloads(payloads + 2, $sformatf("frame after the core reset and codeword %0d", next_word));
    check_last_status(next_word);
    check_counters("after the frame cut by the core reset");
  endtask

  // Run: frame_reset
  task automatic test_frame_reset();
    int joined;
    int tail;
    int payloads;
    load_case("workload");
    check_model();
    power_on(1'b1);

    // Core reset after 200 beats, the rest of the codeword sent as the next frame
    reset_after_200(0, 1, case_words, 1'b0);
    reset_after_200(2, 3, case_words + 1, 1'b1);

    // Codeword 4 given up by the sender after 200 beats, then codeword 5, with no reset
    // The block ends the first frame at its beat 511, which is beat 311 of codeword 5 without
    // in_last, and takes the other 200 beats of codeword 5 as a frame of their own.
    note("sender gives up codeword 4 after 200 beats and sends codeword 5");
    joined = case_words + 2;
    tail = case_words + 3;
    copy_beats(joined, 0, 4, 0, 200);
    copy_beats(joined, 200, 5, 0, 312);
    case_frame[joined] = {20'b0, 1'b1, 2'b0, 10'd511};
    expect_frame(joined, "codeword 4 beats 0 to 199 and codeword 5 beats 0 to 311");
    copy_beats(tail, 0, 5, 312, 200);
    clear_beats(tail, 200);
    case_frame[tail] = 33'd199;
    expect_frame(tail, "codeword 5 beats 312 to 511");
    payloads = words_done;
    send_word(joined, 0);
    send_word(tail, 0);
    send_word(6, 0);
    wait_words(payloads + 3, word_limit(joined) + word_limit(tail) + word_limit(6));
    check_payloads(payloads + 3, "joined frame, short frame and codeword 6");
    check_last_status(6);
    check_counters("after the frames of the sender's restart");
  endtask

  // Run: ack_reset
  task automatic test_ack_reset();
    int window [4];
    int edges;
    logic [31:0] value;
    power_on(1'b1);
    reg_check(ADDR_ID, ID_VALUE, "first access");

    // Measure the clk cycles from the request to the fall of reg_ack for each hold
    for (int hold = 1; hold <= 4; hold++) begin
      int raise_cycle;
      @(posedge reg_clk);
      #(reg_skew);
      raise_cycle = clk_cycle;
      reg_raise(1'b1, ADDR_MAX_ITER, 32'h80 + hold);
      reg_wait_ack(1'b1, 300, edges, value);
      reg_edges(hold);
      reg_lower();
      reg_wait_ack(1'b0, 300, edges, value);
      shadow_write(ADDR_MAX_ITER, 32'h80 + hold);
      window[hold - 1] = clk_cycle - raise_cycle + 10;
      note($sformatf("reg_req held %0d reg_clk cycles after reg_ack: reg_ack falls in clk cycle %0d",
                     hold, clk_cycle - raise_cycle));
    end
    check_config_registers("after the handshakes without a reset");

    // Sweep a short core reset over the write and the access after it
    for (int hold = 1; hold <= 4; hold++) begin
      int undone;
      int taken;
      int lost;
      undone = 0;
      taken = 0;
      lost = 0;
      for (int width = 2; width <= 4; width++) begin
        for (int start = 0; start <= window[hold - 1]; start++) begin
          logic [31:0] written;
          logic [31:0] id_value;
          int rises_before;
          int write_rises;
          real write_ack_time;
          real fall_time;
          real fall_phase;
          real rise_phase;
          written = 32'h80 | ((start + 8 * width) & 32'h7F);
          fall_phase = 0.45 + 0.1 * ((start + width + hold) % 5);
          rise_phase = 0.1 + 0.2 * ((start + 2 * width) % 5);
          rises_before = ack_rises;
          @(posedge reg_clk);
          #(reg_skew);
          reg_raise(1'b1, ADDR_MAX_ITER, written);
          fork
            begin
              // Requester, then the next access
              reg_wait_ack(1'b1, 300, edges, value);
              reg_edges(hold);
              reg_lower();
              reg_wait_ack(1'b0, 300, edges, value);
              write_rises = ack_rises - rises_before;
              write_ack_time = ack_rise_time;
              reg_read(ADDR_ID, id_value);
            end
            begin
              // Core reset pulse
              // Fall at that phase of the last clk period, or of the next one once it has passed
              repeat (start) @(posedge clk);
              if (clk_rise_time + even_ps(clk_period * fall_phase) <= $realtime)
                @(posedge clk);
              #(clk_rise_time + even_ps(clk_period * fall_phase) - $realtime);
              core_reset_assert();
              fall_time = $realtime;
              repeat (width - 1) @(posedge clk);
              core_reset_release_at(rise_phase);
            end
          join

          // Check the acknowledges and the access after the write
          if (write_rises != 1)
            error($sformatf("hold %0d, reset in clk cycle %0d for %0d cycles: the write got %0d rising edges of reg_ack",
                            hold, start, width, write_rises));
          if (id_value !== ID_VALUE)
            error($sformatf("hold %0d, reset in clk cycle %0d for %0d cycles: ID read after the write returned %h",
                            hold, start, width, id_value));

          // Check the write against the outcomes allowed
          reg_read(ADDR_MAX_ITER, value);
          if (ack_rises - rises_before != 3)
            error($sformatf("hold %0d, reset in clk cycle %0d for %0d cycles: %0d rising edges of reg_ack for 3 accesses",
                            hold, start, width, ack_rises - rises_before));
          if (write_ack_time < fall_time) begin
            if (value !== MAX_ITER_RESET)
              error($sformatf("hold %0d, reset in clk cycle %0d for %0d cycles: the write was acknowledged %0.2f ns before rst_n fell and MAX_ITER reads %h, not the reset value",
                              hold, start, width, fall_time - write_ack_time, value));
            undone++;
          end else if (value === written) begin
            taken++;
          end else if (value === MAX_ITER_RESET) begin
            lost++;
          end else begin
            error($sformatf("hold %0d, reset in clk cycle %0d for %0d cycles: MAX_ITER reads %h, expected %h or the reset value",
                            hold, start, width, value, written));
          end
        end
      end
      note($sformatf("reg_req held %0d cycles: %0d resets, write undone %0d, taken after the reset %0d, lost %0d",
                     hold, undone + taken + lost, undone, taken, lost));
    end
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    wait (setup_done);
    case (test_name)
      "workload": limit_ns = 400000.0;
      "limits": limit_ns = 1500000.0;
      "backpressure": limit_ns = 300000.0;
      "ack_reset": limit_ns = 1000000.0;
      "core_reset": limit_ns = 400000.0;
      default: limit_ns = 200000.0;
    endcase
    if (lanes == 8)
      limit_ns = limit_ns * 2.0;
    #(limit_ns * clk_period);
    $display("ERROR [%0.3f ns] watchdog: run %s did not finish, beat %0d of codeword %0d offered, in_ready %b, %0d payloads out",
             $realtime, test_name, sender_beat, sender_word, in_ready, words_done);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Run selection
  initial begin
    errors = 0;
    error_lines = 0;
    words_done = 0;
    load_state = 0;
    quiet_words = 1'b0;
    sink_mode = 0;
    sink_ready_pct = 100;
    sender_word = 0;
    sender_beat = 0;
    ack_expected = 1'b0;
    acks_seen = 0;
    ack_rises = 0;
    access_open = 1'b0;
    access_phase_due = 1'b0;
    ready_armed = 1'b0;
    release_armed = 1'b0;
    reg_edge_count = 0;
    requests_taken = 0;
    steady_accesses = 0;
    steady_min = 0;
    steady_max = 0;
    foreach (phase_bins[i]) phase_bins[i] = 0;
    monitor_on = 1'b0;
    core_sequence = 1'b0;
    port_sequence = 1'b0;
    gate_state = GATE_UNKNOWN;
    gate_expect = GATE_EITHER;
    gate_event = "F";
    gate_event_edges = 0;
    gate_overlap = 1'b0;
    gate_count_checked = 1'b0;
    abandon_count = 0;
    abandon_due = 1'b0;
    clk_cycle = 0;
    foreach (fault_count[i]) fault_count[i] = 0;
    expect_codewords = 0;
    expect_failures = 0;
    expect_iterations = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 16;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    pick_clocks();
    clk_skew = even_ps(clk_period * 0.2);
    reg_skew = even_ps(reg_period * 0.075);
    set_ranges();
    setup_done = 1'b1;
    $display("run %s, seed %0d, %0d lanes, clk %0.3f ns, reg_clk %0.3f ns starting %0.3f ns after a clk edge",
             test_name, seed, lanes, clk_period, reg_period, reg_phase);

    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "midwrite": test_midwrite();
      "limits": test_limits();
      "core_reset": test_core_reset();
      "port_reset": begin
        test_port_reset();
        test_ack_reset();
      end
      "first_cycle": test_first_cycle();
      "mixed_pair": test_mixed_pair();
      "frame": begin
        test_frame();
        test_frame_reset();
      end
      default: error($sformatf("unknown run %s", test_name));
    endcase

    // Let late events show
    clk_edges(50);
    report_crossing();
    if (fault_count[FAULT_OFF_EDGE] > 4)
      error($sformatf("%0d output changes off a rising clock edge in all", fault_count[FAULT_OFF_EDGE]));
    if (fault_count[FAULT_HANDSHAKE] > 4)
      error($sformatf("%0d handshake outputs not low in a reset in all", fault_count[FAULT_HANDSHAKE]));
    if (fault_count[FAULT_STATUS] > 4)
      error($sformatf("%0d status outputs not 0 after a core reset in all", fault_count[FAULT_STATUS]));
    if (fault_count[FAULT_GATE] > 4)
      error($sformatf("%0d clk edges at which a gated clock broke the clock gate rule in all", fault_count[FAULT_GATE]));
    if (gate_names.size() == 0)
      $display("clock gate rule not checked: this build has no gate watcher");
    else
      $display("clock gate rule checked on %0d gates", gate_names.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  end

endmodule

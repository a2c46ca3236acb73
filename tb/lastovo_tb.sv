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
  bit setup_done = 1'b0;

  // Error count
  int errors;
  int error_lines;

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
  int edges_in_reset;
  int edges_after_reset;
  bit core_reset_done = 1'b0;
  bit monitor_on = 1'b0;
  bit quiet_words;

  // Sender and sink state
  int sender_word;
  int sender_beat;
  bit sender_abort;
  int sink_mode;
  int sink_ready_pct;

  // Register port state
  bit ack_expected;
  int acks_seen;
  bit ack_prev;
  logic [31:0] rdata_prev;
  int reg_edges_in_reset;
  bit port_reset_done = 1'b0;
  logic [31:0] shadow_llr_table;
  logic [31:0] shadow_offset;
  logic [31:0] shadow_max_iter;
  logic [31:0] shadow_give_up;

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
    if (error_lines < 40) begin
      $display("ERROR [%0.3f ns] %s", $realtime, message);
      error_lines++;
    end
    if (errors >= 200) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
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
  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Start reg_clk at a phase that no clk edge shares, since the clocks are asynchronous.
  initial begin
    reg_clk = 1'b0;
    wait (setup_done);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Stream and status monitor
  always @(posedge clk) begin : monitor
    logic [22:0] status_now;
    int index;
    status_now = {stat_frame_error, stat_gave_up, stat_converged, stat_unsat, stat_iterations};
    if (!monitor_on) begin
      edges_in_reset = 0;
    end else if (rst_n !== 1'b1) begin
      edges_in_reset++;
      edges_after_reset = 0;
      load_state = 0;
      out_pending = 1'b0;
      if (edges_in_reset > 1 || core_reset_done) begin
        if (in_ready !== 1'b0)
          error("in_ready is not 0 while rst_n is low");
        if (out_valid !== 1'b0)
          error("out_valid is not 0 while rst_n is low");
      end

      // Check that the first edge in reset cleared the status
      // The power-on reset is left out, since no falling edge of rst_n starts it.
      if (core_reset_done && edges_in_reset > 1 && (status_now !== '0 || stat_busy !== 1'b0))
        error($sformatf("status %h, busy %b at rising clk edge %0d while rst_n is low, expected 0",
                        status_now, stat_busy, edges_in_reset));
    end else if (core_reset_done) begin
      edges_in_reset = 0;
      if (edges_after_reset < 1000)
        edges_after_reset++;

      // Check the release of the core reset
      if (edges_after_reset <= 3 && in_ready !== 1'b0)
        error($sformatf("in_ready is high at rising clk edge %0d after rst_n rose", edges_after_reset));
      if (edges_after_reset == 3) begin
        if (status_now !== '0 || stat_busy !== 1'b0)
          error($sformatf("status after core reset is %h, busy %b, expected 0", status_now, stat_busy));
        status_prev = '0;
      end

      if (edges_after_reset >= 3) begin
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
            if (status_now !== case_stat[active_word][22:0] && !status_reported) begin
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
      end
    end
  end

  // Close a codeword whose payload has left
  task automatic finish_word();
    logic [32:0] status;
    status = case_stat[active_word];
    load_state = 0;
    words_done++;
    if (data_mismatches > 3)
      error($sformatf("codeword %0d: %0d of %0d payload beats differ", active_word, data_mismatches, OUT_BEATS));
    expect_codewords++;
    expect_iterations += longint'(status[7:0]);
    if (!status[20])
      expect_failures++;
    if (!quiet_words)
      note($sformatf("codeword %0d of %s out, %s", active_word, case_name, status_text(status[22:0])));
  endtask

  // Check the asynchronous forcing by rst_n
  always @(negedge rst_n) begin
    #(0.01);
    if (core_reset_done && (in_ready !== 1'b0 || out_valid !== 1'b0))
      error($sformatf("rst_n fell and in_ready %b, out_valid %b are not forced to 0", in_ready, out_valid));
  end

  // Register port monitor
  always @(posedge reg_clk) begin : reg_monitor
    if (!monitor_on) begin
      reg_edges_in_reset = 0;
    end else if (reg_rst_n !== 1'b1) begin
      reg_edges_in_reset++;
      if (reg_edges_in_reset > 1 && (reg_ack !== 1'b0 || reg_rdata !== '0))
        error($sformatf("reg_ack %b, reg_rdata %h while reg_rst_n is low", reg_ack, reg_rdata));
      ack_prev = 1'b0;
    end else if (port_reset_done) begin
      reg_edges_in_reset = 0;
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
  end

  // Check the asynchronous forcing by reg_rst_n
  always @(negedge reg_rst_n) begin
    #(0.01);
    if (port_reset_done && (reg_ack !== 1'b0 || reg_rdata !== '0))
      error($sformatf("reg_rst_n fell and reg_ack %b, reg_rdata %h are not forced to 0", reg_ack, reg_rdata));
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
    sender_abort = 1'b1;
    expect_codewords = 0;
    expect_failures = 0;
    expect_iterations = 0;
    shadow_reset();
  endtask

  // Send one codeword
  task automatic send_word(input int word, input int gap_pct);
    int last;
    bit no_last;
    last = int'(case_frame[word][9:0]);
    no_last = case_frame[word][12];
    sender_word = word;
    for (int beat = 0; beat <= last; beat++) begin
      // Insert gaps
      while (gap_pct > 0 && chance(gap_pct)) begin
        in_valid = 1'b0;
        in_last = chance(50);
        in_data = {random32(), random32(), random32()};
        if (chance(3))
          repeat (random_below(60)) @(posedge clk);
        clk_edges(1);
        if (sender_abort) begin
          in_valid = 1'b0;
          return;
        end
      end

      // Offer the beat until it is taken
      sender_beat = beat;
      in_data = case_in[word * IN_BEATS + beat][95:0];
      in_last = beat == last && !no_last;
      in_valid = 1'b1;
      forever begin
        @(posedge clk);
        if (sender_abort) begin
          #(clk_skew);
          in_valid = 1'b0;
          return;
        end
        if (in_ready === 1'b1)
          break;
      end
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
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    sender_abort = 1'b0;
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
    monitor_on = 1'b1;
    shadow_reset();
    clk_edges(10);
    core_reset_done = 1'b1;
    port_reset_done = 1'b1;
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

  // Wait for a clk cycle in which a transfer is about to happen, then assert the core reset in it
  task automatic reset_on_transfer(input bit output_side);
    forever begin
      @(posedge clk);
      #(clk_period * 0.3);
      if (output_side ? (out_valid === 1'b1 && out_ready === 1'b1) : (in_valid === 1'b1 && in_ready === 1'b1))
        break;
    end
    core_reset_assert();
  endtask

  // Run: core_reset
  task automatic test_core_reset();
    logic [31:0] ignored;
    load_case("smoke");
    load_timing();
    power_on(1'b1);

    // Reset during load
    note("core reset during load");
    reg_write(ADDR_LLR_TABLE, 32'h12345678);
    reg_write(ADDR_MAX_ITER, 32'h3);
    fork
      send_word(0, 0);
      begin
        wait (load_state == 1 && in_beat >= 200);
        reset_on_transfer(1'b0);
        note($sformatf("rst_n low after %0d beats", in_beat));
      end
    join
    present_first_beat(1);
    clk_edges(6);
    core_reset_release();
    fork
      send_word(1, 0);
      begin
        check_config_registers("after core reset during load");
        check_counters("after core reset during load");
        reg_check(ADDR_DEC_CYCLES, 0, "after core reset during load");
        reg_check(ADDR_LAST_STATUS, 0, "after core reset during load");
      end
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

    // Reset during unload
    note("core reset during unload");
    send_word(1, 0);
    wait (load_state == 2 && out_beat >= 100);
    reset_on_transfer(1'b1);
    note($sformatf("rst_n low after %0d payload beats", out_beat));
    clk_edges(4);
    core_reset_release();
    clk_edges(2000);
    check_counters("after core reset during unload");
    send_word(0, 0);
    wait_words(words_done + 1, word_limit(0));
    check_last_status(0);
    check_counters("decode after core reset during unload");

    // Reset at random points of a codeword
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
          #(clk_period * random_below(70) / 100.0);
          core_reset_assert();
        end
      join
      clk_edges(hold);
      core_reset_release();
      clk_edges(1 + random_below(20));
      send_word(1, 0);
      wait_words(words_done + 1, word_limit(1));
      check_last_status(1);
      check_counters("decode after a core reset at a random point");
    end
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
        #(0.1);
        reg_rst_n = 1'b0;
        #(0.1);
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
        ack_expected = 1'b0;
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
        #(1.0);
        if (reg_ack !== 1'b1)
          error("reg_ack fell within 1 ns of reg_req, the falling phase was not reached");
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
    #(1.0);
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
    note("accesses in the first cycle after a core reset");
    core_reset_assert();
    clk_edges(4);
    sender_abort = 1'b0;
    present_first_beat(1);
    fork
      begin
        @(posedge clk);
        #(clk_period * 0.45);
        rst_n = 1'b1;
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
    #(clk_period * 0.45);
    rst_n = 1'b1;
    sender_abort = 1'b0;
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
    sender_abort = 1'b0;
    present_first_beat(1);
    @(posedge reg_clk);
    #(reg_skew);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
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

  // Watchdog
  initial begin
    real limit_ns;
    wait (setup_done);
    case (test_name)
      "workload": limit_ns = 400000.0;
      "limits": limit_ns = 1500000.0;
      "backpressure": limit_ns = 300000.0;
      default: limit_ns = 200000.0;
    endcase
    if (lanes == 8)
      limit_ns = limit_ns * 2.0;
    #(limit_ns * clk_period);
    $display("ERROR [%0.3f ns] watchdog: run %s did not finish", $realtime, test_name);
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
    sender_abort = 1'b0;
    sender_word = 0;
    sender_beat = 0;
    ack_expected = 1'b0;
    acks_seen = 0;
    monitor_on = 1'b0;
    core_reset_done = 1'b0;
    port_reset_done = 1'b0;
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
    clk_skew = clk_period * 0.2;
    reg_period = 4.0;
    reg_phase = 1.63 * clk_period;
    reg_skew = 0.3;
    setup_done = 1'b1;
    $display("run %s, seed %0d, %0d lanes, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, lanes, clk_period, reg_period);

    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "midwrite": test_midwrite();
      "limits": test_limits();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "first_cycle": test_first_cycle();
      "mixed_pair": test_mixed_pair();
      "frame": test_frame();
      default: error($sformatf("unknown run %s", test_name));
    endcase

    // Let late events show
    clk_edges(50);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

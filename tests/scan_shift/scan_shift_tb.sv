// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 512;
  localparam int WARMUP = 4;
  localparam realtime PERIOD = 5.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [95:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        stat_busy;
  logic        stat_converged;
  logic        stat_gave_up;
  logic        stat_frame_error;
  logic [7:0]  stat_iterations;
  logic [11:0] stat_unsat;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lastovo dut (.*);

  logic [31:0] chain_words [CHAINS];
  bit          traced [CHAINS];
  bit          inverted [CHAINS];
  int          length [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  bit [31:0]   pattern [CHAINS];
  int          cycles;
  int          failures;

  // Run both clocks in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  function automatic bit next_bit(int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  // Find the delay and polarity at which an output follows its input
  function automatic string follows(int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = cycles - MARGIN / 2; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay + 1] ^ flip[0]);
        end
        if (match) begin
          return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles%s", chain, chain, delay,
                           flip ? ", inverted" : "");
        end
      end
    end
    return $sformatf("scan_out[%0d] matches no delayed copy of scan_in[%0d]", chain, chain);
  endfunction

  initial begin
    string chain_file;
    int seed;
    int longest;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    foreach (chain_words[chain]) chain_words[chain] = '0;
    $readmemh(chain_file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = chain_words[chain][31];
      inverted[chain] = chain_words[chain][30];
      length[chain] = int'(chain_words[chain][23:0]);
      if (traced[chain] && length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (chain + 1);
    end
    cycles = longest + WARMUP + MARGIN;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "chain file %s gives a longest chain of %0d cycles", chain_file, longest);
    end
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, PERIOD, longest);

    // Shift, and sample each output late in the low phase
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      #(PERIOD * 3 / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle % 512 == 511) $display("%0d cycles shifted", cycle + 1);
    end

    // Compare each output with its input, delayed by the chain's length
    // The first bits are left out: in the cell models, a first clock edge that rises from an
    // unknown level leaves its flops unknown.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      int unknown;
      int first;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      first = -1;
      if (!traced[chain]) begin
        $display("chain %0d was not traced and is not shifted", chain);
        continue;
      end
      for (int cycle = length[chain] - 1 + WARMUP; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
        compared++;
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== expected) mismatches++;
        if (seen[chain][cycle] !== expected && first < 0) first = cycle;
      end
      if (mismatches == 0 && unknown == 0) begin
        $display("CHAIN %0d PASS length %0d%s, %0d bits compared", chain, length[chain],
                 inverted[chain] ? " inverted" : "", compared);
      end else begin
        failures++;
        $display("CHAIN %0d FAIL length %0d%s, %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d; %s",
                 chain, length[chain], inverted[chain] ? " inverted" : "", compared, mismatches, unknown, first,
                 follows(chain));
      end
    end
    if (failures) $error("%0d chains failed", failures);
    else $display("SCAN PASS");
    $finish;
  end

endmodule

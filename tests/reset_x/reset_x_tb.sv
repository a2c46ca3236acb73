// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_CLK_PERIOD = 4.0;
  localparam realtime REG_CLK_OFFSET = 0.3;
  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 256;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam logic [31:0] ID_VALUE = 32'h4c445043;
  localparam int CONTROLS = 11;

  logic        clk;
  logic        reg_clk;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [95:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_valid;
  logic        out_ready = 1'b1;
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
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lastovo dut (.*);

  string names [CONTROLS] = '{"in_ready", "out_valid", "out_last", "reg_ack", "reg_rdata", "stat_busy",
                              "stat_converged", "stat_gave_up", "stat_frame_error", "stat_iterations",
                              "stat_unsat"};
  int    unknown [CONTROLS];
  bit    watching;
  int    samples;
  int    total_unknown;
  int    reported_unknown;
  int    unknown_data;
  int    unknown_scan;
  int    failures;

  // Start both clocks low, reg_clk off the edges of clk
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Check the control outputs a quarter period after each rising clk edge
  always @(posedge clk) begin
    logic [31:0] values [CONTROLS];
    #(CLK_PERIOD / 4);
    if (watching) begin
      values[0] = in_ready;
      values[1] = out_valid;
      values[2] = out_last;
      values[3] = reg_ack;
      values[4] = reg_rdata;
      values[5] = stat_busy;
      values[6] = stat_converged;
      values[7] = stat_gave_up;
      values[8] = stat_frame_error;
      values[9] = stat_iterations;
      values[10] = stat_unsat;
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown[index] == 0) begin
            $display("unknown %s = %h at %0.2f ns", names[index], values[index], $realtime);
          end
          unknown[index]++;
          total_unknown++;
        end
      end
      if ($isunknown(out_data)) unknown_data++;
      if ($isunknown(scan_out)) unknown_scan++;
    end
  end

  // Count the unknown samples since the last phase, handshakes included
  task automatic watch(string phase, int cycles);
    int found;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD / 2);
    found = total_unknown - reported_unknown;
    reported_unknown = total_unknown;
    if (found) begin
      failures++;
      $display("PHASE %s FAIL: %0d unknown control samples", phase, found);
    end else begin
      $display("PHASE %s PASS: %0d cycles watched, no unknown control output", phase, cycles);
    end
  endtask

  // Read one register through the four-phase handshake
  task automatic read_register(logic [7:0] address, output logic [31:0] data, output bit acknowledged);
    int waited;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    for (waited = 0; waited < HANDSHAKE_LIMIT && !acknowledged; waited++) begin
      @(posedge reg_clk);
      #(CLK_PERIOD / 8);
      acknowledged = reg_ack === 1'b1;
    end
    data = reg_rdata;
    if (!acknowledged) return;
    @(negedge reg_clk);
    reg_req = 1'b0;
    for (waited = 0; waited < HANDSHAKE_LIMIT && reg_ack !== 1'b0; waited++) begin
      @(posedge reg_clk);
      #(CLK_PERIOD / 8);
    end
    acknowledged = reg_ack === 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    bit acknowledged;
    bit taken;

    // See the outputs unknown before the first clock edge, or the start was not unknown
    #(CLK_PERIOD / 4);
    if (!$isunknown({out_valid, out_last, stat_busy, stat_converged, stat_gave_up, stat_frame_error,
                     stat_iterations, stat_unsat})) begin
      failures++;
      $display("PHASE start FAIL: every control output is known before the first clock edge");
    end else begin
      $display("PHASE start PASS: control outputs unknown before the first clock edge");
    end

    // Hold both resets with every input known
    $display("both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    $display("resets released at %0.2f ns", $realtime);
    watch("release", WATCH_CYCLES);

    // Read the ID register
    read_register(8'h00, data, acknowledged);
    if (!acknowledged) begin
      failures++;
      $display("PHASE read FAIL: no complete handshake within %0d reg_clk cycles", HANDSHAKE_LIMIT);
    end else if (data !== ID_VALUE) begin
      failures++;
      $display("PHASE read FAIL: ID reads %h, not %h", data, ID_VALUE);
    end else begin
      $display("ID reads %h", data);
    end
    watch("read", WATCH_CYCLES);

    // Offer one input beat and hold it until it is taken
    @(posedge clk);
    #(CLK_PERIOD / 4);
    in_data = {32{3'b101}};
    in_valid = 1'b1;
    taken = 1'b0;
    for (int waited = 0; waited < HANDSHAKE_LIMIT && !taken; waited++) begin
      taken = in_ready === 1'b1;
      @(posedge clk);
      #(CLK_PERIOD / 4);
    end
    in_valid = 1'b0;
    if (!taken) begin
      failures++;
      $display("PHASE beat FAIL: in_ready stayed low for %0d cycles", HANDSHAKE_LIMIT);
    end else begin
      $display("beat taken at %0.2f ns, stat_busy %b", $realtime, stat_busy);
    end
    watch("beat", WATCH_CYCLES);

    // Sum up
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) $display("%s unknown in %0d of %0d samples", names[index], unknown[index], samples);
    end
    $display("out_data unknown in %0d of %0d samples, scan_out in %0d", unknown_data, samples, unknown_scan);
    if (failures) $error("%0d phases failed", failures);
    else $display("RESET X PASS");
    $finish;
  end

endmodule

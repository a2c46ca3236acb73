// Variable-node lane

module lane #(
  parameter int LANES = 16,
  localparam int RES = 128 / LANES,
  localparam int RB = $clog2(RES),
  localparam int HALF = RES / 2
) (
  input  logic                      clk,

  input  logic                      mem_valid,
  input  logic                      mem_half,
  input  logic [HALF-1:0][3:0]      mem_chan,
  input  logic [HALF-1:0][3:0]      mem_sign,
  input  logic                      load_valid,
  input  logic [RES-1:0][2:0]       load_codes,

  input  logic                      copy,
  input  logic [RB-1:0]             res,
  input  logic [31:0]               llr_table,
  input  logic [3:0][4:0]           message,

  output logic [3:0][3:0]           magnitude,
  output logic [3:0]                sign_toggle,
  output logic                      hd_toggle,

  input  logic                      valid_c5,
  input  logic [RB-1:0]             res_c5,
  input  logic                      buffer_c5,

  input  logic                      wb_sel,
  input  logic                      wb_half,
  output logic [HALF-1:0][3:0]      wb_chan,
  output logic [HALF-1:0][3:0]      wb_sign
);

  // Buffer entries hold {edge signs of groups 3 to 0, hard decision, code}.
  logic [RES-1:0][7:0]      next_buffer;
  logic [RES-1:0][7:0]      current_buffer;
  logic [1:0][RES-1:0][7:0] writeback_buffer;

  logic [RB-1:0]    res_c1;
  logic [7:0]       entry;
  logic [2:0]       code_c2;
  logic [3:0]       llr_c2;
  logic             hd_c2;
  logic [3:0]       signs_c2;
  logic [2:0]       code_c3;
  logic [3:0]       llr_c3;
  logic             hd_c3;
  logic [3:0]       signs_c3;

  logic [3:0]       negative;
  logic [3:0][7:0]  term;
  logic [7:0]       total;
  logic [2:0]       code_c4;
  logic             hd_c4;
  logic [3:0]       signs_c4;
  logic [7:0]       total_c4;
  logic [3:0]       negative_c4;
  logic [3:0][3:0]  check_c4;

  logic [6:0]       saturated;
  logic [3:0][7:0]  variable;
  logic [3:0][7:0]  absolute;
  logic [2:0]       code_c5;
  logic             hd_c5;
  logic [3:0]       signs_c5;

  // Fill the next column
  always_ff @(posedge clk) begin
    for (int r = 0; r < RES; r++) begin
      if (load_valid) begin
        next_buffer[r] <= {5'd0, load_codes[r]};
      end else if (mem_valid && mem_half == 1'(r / HALF)) begin
        next_buffer[r] <= {mem_sign[r % HALF], mem_chan[r % HALF]};
      end
    end
  end

  // Start the running column
  always_ff @(posedge clk) begin
    if (copy) begin
      current_buffer <= next_buffer;
    end
  end

  // Read the residue and look up its LLR
  // The read waits for c1, when current_buffer already holds the column's first residue.
  // Each lane registers the residue itself, so that the read select does not fan out
  // from one register to every lane.
  always_ff @(posedge clk) begin
    res_c1 <= res;
  end

  assign entry = current_buffer[res_c1];

  always_ff @(posedge clk) begin
    code_c2 <= entry[2:0];
    llr_c2 <= llr_table[4 * entry[2:0] +: 4];
    hd_c2 <= entry[3];
    signs_c2 <= entry[7:4];
  end

  // Wait out the rotator stage
  always_ff @(posedge clk) begin
    code_c3 <= code_c2;
    llr_c3 <= llr_c2;
    hd_c3 <= hd_c2;
    signs_c3 <= signs_c2;
  end

  // Sum the LLR and the four check messages
  // A negative message enters as its ones' complement plus a carry bit, which keeps
  // the negation out of the adder's path.
  for (genvar g = 0; g < 4; g++) begin : g_term
    assign negative[g] = message[g][4] ^ signs_c3[g];
    assign term[g] = {{4{negative[g]}}, message[g][3:0] ^ {4{negative[g]}}};
  end

  assign total = {{4{llr_c3[3]}}, llr_c3} + term[0] + term[1] + term[2] + term[3]
               + 8'(negative[0]) + 8'(negative[1]) + 8'(negative[2]) + 8'(negative[3]);

  always_ff @(posedge clk) begin
    total_c4 <= total;
    negative_c4 <= negative;
    for (int g = 0; g < 4; g++) begin
      check_c4[g] <= message[g][3:0];
    end
    code_c4 <= code_c3;
    hd_c4 <= hd_c3;
    signs_c4 <= signs_c3;
  end

  // Saturate the total
  always_comb begin
    if (total_c4[7] == total_c4[6]) begin
      saturated = total_c4[6:0];
    end else if (total_c4[7]) begin
      saturated = 7'h40;
    end else begin
      saturated = 7'h3F;
    end
  end

  // Form the variable messages
  for (genvar g = 0; g < 4; g++) begin : g_variable
    assign variable[g] = negative_c4[g] ? {saturated[6], saturated} + {4'd0, check_c4[g]}
                                        : {saturated[6], saturated} - {4'd0, check_c4[g]};
    assign absolute[g] = variable[g][7] ? -variable[g] : variable[g];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      magnitude[g] <= (absolute[g][7:4] != 4'd0) ? 4'hF : absolute[g][3:0];
      sign_toggle[g] <= variable[g][7] ^ signs_c4[g];
      signs_c5[g] <= variable[g][7];
    end
    hd_toggle <= total_c4[7] ^ hd_c4;
    hd_c5 <= total_c4[7];
    code_c5 <= code_c4;
  end

  // Collect the results in the write-back buffer
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < RES; r++) begin
        if (valid_c5 && buffer_c5 == 1'(w) && res_c5 == RB'(r)) begin
          writeback_buffer[w][r] <= {signs_c5, hd_c5, code_c5};
        end
      end
    end
  end

  // Read out one half of a write-back buffer
  for (genvar u = 0; u < HALF; u++) begin : g_read_out
    assign wb_chan[u] = writeback_buffer[wb_sel][HALF * wb_half + u][3:0];
    assign wb_sign[u] = writeback_buffer[wb_sel][HALF * wb_half + u][7:4];
  end

endmodule

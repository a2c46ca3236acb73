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
  logic [7:0]       llr_row;
  logic [7:0]       generate_bits;
  logic [7:0]       total;
  logic [2:0]       code_c4;
  logic             hd_c4;
  logic [3:0]       signs_c4;
  logic [7:0]       total_c4;
  logic [3:0]       negative_c4;
  logic [3:0][3:0]  check_c4;

  (* keep *) logic [7:0] first_half;
  (* keep *) logic [7:0] first_sum;
  (* keep *) logic [7:0] first_carry;
  (* keep *) logic [7:0] second_half;
  (* keep *) logic [7:0] second_sum;
  (* keep *) logic [7:0] second_carry;
  (* keep *) logic [7:0] third_half;
  (* keep *) logic [7:0] third_sum;
  (* keep *) logic [7:0] third_carry;
  (* keep *) logic [7:0] propagate_bits;
  (* keep *) logic [6:0] span2_generate;
  (* keep *) logic [6:2] span2_propagate;
  (* keep *) logic [6:0] span4_generate;
  (* keep *) logic [6:4] span4_propagate;
  (* keep *) logic [6:0] span8_generate;

  logic             nibble_one;
  logic             nibble_zero;
  logic             nibble_minus_one;
  logic             nibble_minus_two;
  logic [3:0][5:0]  difference;
  logic [3:0]       upper_negative;
  logic [3:0]       upper_zero;
  logic [3:0]       upper_minus_one;
  logic [3:0][3:0]  absolute;
  logic [2:0]       code_c5;
  logic             hd_c5;
  logic [3:0]       signs_c5;

  // Take the carry of a full adder from its half sum
  function automatic logic [6:0] carry_out(logic [6:0] a, logic [6:0] b, logic [6:0] half, logic [6:0] c);
    return (a & b) | (half & c);
  endfunction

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

  // Form the five rows of the sum
  // A negative message enters as its ones' complement plus a carry bit, which keeps
  // the negation out of the adder's path.
  for (genvar g = 0; g < 4; g++) begin : g_term
    assign negative[g] = message[g][4] ^ signs_c3[g];
    assign term[g] = {{4{negative[g]}}, message[g][3:0] ^ {4{negative[g]}}};
  end

  assign llr_row = {{4{llr_c3[3]}}, llr_c3};

  // Reduce the rows to two in carry-save form
  // Bit 0 of each carry row is free and takes one carry bit; the fourth enters the adder.
  // The half sums, rows and prefix nodes are kept, because synthesis otherwise builds the tree
  // of slow full-adder cells and folds the adder into a ripple chain, which meets the clock by
  // its own wire estimate but leaves no margin after placement.
  assign first_half = term[0] ^ term[1];
  assign first_sum = first_half ^ term[2];
  assign first_carry = {carry_out(term[0][6:0], term[1][6:0], first_half[6:0], term[2][6:0]), negative[0]};

  assign second_half = first_sum ^ first_carry;
  assign second_sum = second_half ^ term[3];
  assign second_carry = {carry_out(first_sum[6:0], first_carry[6:0], second_half[6:0], term[3][6:0]), negative[1]};

  assign third_half = second_sum ^ second_carry;
  assign third_sum = third_half ^ llr_row;
  assign third_carry = {carry_out(second_sum[6:0], second_carry[6:0], third_half[6:0], llr_row[6:0]), negative[2]};

  // Add the two rows in a prefix adder
  assign propagate_bits = third_sum ^ third_carry;
  assign generate_bits = (third_sum & third_carry) | {7'd0, propagate_bits[0] & negative[3]};

  assign span2_generate = generate_bits[6:0] | (propagate_bits[6:0] & {generate_bits[5:0], 1'b0});
  assign span2_propagate = propagate_bits[6:2] & propagate_bits[5:1];

  assign span4_generate = {span2_generate[6:2] | (span2_propagate & span2_generate[4:0]), span2_generate[1:0]};
  assign span4_propagate = span2_propagate[6:4] & span2_propagate[4:2];

  assign span8_generate = {span4_generate[6:4] | (span4_propagate & span4_generate[2:0]), span4_generate[3:0]};

  assign total = propagate_bits ^ {span8_generate, negative[3]};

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

  // Test the upper nibble of the total
  assign nibble_one = total_c4[7:4] == 4'h1;
  assign nibble_zero = total_c4[7:4] == 4'h0;
  assign nibble_minus_one = total_c4[7:4] == 4'hF;
  assign nibble_minus_two = total_c4[7:4] == 4'hE;

  // Form the variable messages
  // Q = T - R_g is split at bit 4, because |R_g| is below 16: D = T[3:0] - R_g lies in -15 to 30,
  // and Q = 16 * (T[7:4] + D[5:4]) + D[3:0] with D[5:4] in -1 to 1. Only the sign of the upper
  // sum and whether it is 0 or -1 matter. Saturating T first would change no result, since a
  // total beyond -64 to 63 gives the sign of T and a magnitude of 15 either way.
  for (genvar g = 0; g < 4; g++) begin : g_variable
    assign difference[g] = {2'b00, total_c4[3:0]} + ({2'b00, check_c4[g]} ^ {6{~negative_c4[g]}})
                         + {5'd0, ~negative_c4[g]};

    // Test the upper sum
    always_comb begin
      case (difference[g][5:4])
        2'b01: begin
          upper_negative[g] = total_c4[7] && !nibble_minus_one;
          upper_zero[g] = nibble_minus_one;
          upper_minus_one[g] = nibble_minus_two;
        end
        2'b11: begin
          upper_negative[g] = total_c4[7] || nibble_zero;
          upper_zero[g] = nibble_one;
          upper_minus_one[g] = nibble_zero;
        end
        default: begin
          upper_negative[g] = total_c4[7];
          upper_zero[g] = nibble_zero;
          upper_minus_one[g] = nibble_minus_one;
        end
      endcase
    end

    // Take the magnitude from the low nibble, clipped to 15
    always_comb begin
      if (upper_zero[g]) begin
        absolute[g] = difference[g][3:0];
      end else if (upper_minus_one[g] && difference[g][3:0] != 4'd0) begin
        absolute[g] = 4'd0 - difference[g][3:0];
      end else begin
        absolute[g] = 4'hF;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      magnitude[g] <= absolute[g];
      sign_toggle[g] <= upper_negative[g] ^ signs_c4[g];
      signs_c5[g] <= upper_negative[g];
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

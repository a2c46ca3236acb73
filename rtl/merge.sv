// Summary slot merge

module merge (
  input  logic        clk,

  input  logic        odd_c1,
  input  logic        fresh_c1,
  input  logic [14:0] even_word,
  input  logic [14:0] odd_word,

  input  logic        init_c2,
  input  logic [4:0]  ordinal_c2,
  input  logic [3:0]  offset,
  output logic [4:0]  message,

  input  logic [4:0]  ordinal_c6,
  input  logic [5:0]  update,
  output logic [14:0] merged,
  output logic        par_rise,
  output logic        par_fall
);

  localparam logic [14:0] EMPTY = 15'h00FF;

  logic [14:0]      slot_word;
  logic [3:0][14:0] delay_word;

  logic [3:0] row_min;
  logic [3:0] row_min2;
  logic [4:0] row_idx;
  logic [4:0] min_less;
  logic [4:0] min2_less;
  logic       own_row;
  logic [3:0] message_magnitude;

  logic [3:0] old_min;
  logic [3:0] old_min2;
  logic [4:0] old_idx;
  logic       old_sgn;
  logic       old_par;
  logic [3:0] new_magnitude;
  logic       sign_toggle;
  logic       hd_toggle;
  logic       own_edge;
  logic       below_min;
  logic       below_min2;
  logic [3:0] merged_min;
  logic [3:0] merged_min2;
  logic [4:0] merged_idx;

  // Select the read word, or the empty summary for a fresh row
  always_ff @(posedge clk) begin
    if (fresh_c1) begin
      slot_word <= EMPTY;
    end else if (odd_c1) begin
      slot_word <= odd_word;
    end else begin
      slot_word <= even_word;
    end
  end

  // Delay the old word to c6
  always_ff @(posedge clk) begin
    delay_word <= {delay_word[2:0], slot_word};
  end

  // Build the row-level check message
  assign row_min = slot_word[3:0];
  assign row_min2 = slot_word[7:4];
  assign row_idx = slot_word[12:8];
  assign min_less = {1'b0, row_min} - {1'b0, offset};
  assign min2_less = {1'b0, row_min2} - {1'b0, offset};
  assign own_row = row_idx == ordinal_c2;

  // Force the magnitude to 0 in initialization mode
  // A zero magnitude gives a zero message whatever the lane's sign, so the lanes need no mode input.
  always_comb begin
    if (init_c2) begin
      message_magnitude = 4'd0;
    end else if (own_row) begin
      message_magnitude = min2_less[4] ? 4'd0 : min2_less[3:0];
    end else begin
      message_magnitude = min_less[4] ? 4'd0 : min_less[3:0];
    end
  end

  assign message = {slot_word[13], message_magnitude};

  // Fold the new message into the pair
  assign old_min = delay_word[3][3:0];
  assign old_min2 = delay_word[3][7:4];
  assign old_idx = delay_word[3][12:8];
  assign old_sgn = delay_word[3][13];
  assign old_par = delay_word[3][14];
  assign new_magnitude = update[5:2];
  assign sign_toggle = update[1];
  assign hd_toggle = update[0];
  assign own_edge = old_idx == ordinal_c6;
  assign below_min = new_magnitude < old_min;
  assign below_min2 = new_magnitude < old_min2;

  always_comb begin
    if (own_edge) begin
      merged_min = below_min2 ? new_magnitude : old_min2;
      merged_min2 = old_min2;
      merged_idx = ordinal_c6;
    end else if (below_min) begin
      merged_min = new_magnitude;
      merged_min2 = old_min;
      merged_idx = ordinal_c6;
    end else if (below_min2) begin
      merged_min = old_min;
      merged_min2 = new_magnitude;
      merged_idx = old_idx;
    end else begin
      merged_min = old_min;
      merged_min2 = old_min2;
      merged_idx = old_idx;
    end
  end

  // Register the merged word and the parity toggles
  always_ff @(posedge clk) begin
    merged <= {old_par ^ hd_toggle, old_sgn ^ sign_toggle, merged_idx, merged_min2, merged_min};
    par_rise <= hd_toggle & ~old_par;
    par_fall <= hd_toggle & old_par;
  end

endmodule

// Summary slot merge

module merge (
  input  logic        clk,

  input  logic        odd_c1,
  input  logic        fresh_c1,
  input  logic [15:0] even_word,
  input  logic [15:0] odd_word,

  input  logic        init_c2,
  input  logic [4:0]  ordinal_c2,
  input  logic [3:0]  offset,
  output logic [4:0]  message,

  input  logic [4:0]  ordinal_c6,
  input  logic [5:0]  update,
  output logic [15:0] merged,
  output logic        par_rise,
  output logic        par_fall
);

  localparam logic [15:0] EMPTY = 16'h00FF;

  logic [15:0]      slot_word;
  logic [3:0][15:0] delay_word;

  logic [3:0] row_min;
  logic [3:0] row_min2;
  logic [4:0] row_idx;
  logic       row_sec;
  logic [4:0] min_less;
  logic [4:0] min2_less;
  logic       own_row;
  logic [3:0] message_magnitude;

  logic [3:0] old_min;
  logic [3:0] old_min2;
  logic [4:0] old_idx;
  logic       old_sgn;
  logic       old_par;
  logic       old_sec;
  logic [3:0] new_magnitude;
  logic       sign_toggle;
  logic       hd_toggle;
  logic       named_edge;
  logic       holds_min;
  logic       holds_min2;
  logic       below_min;
  logic       below_min2;
  logic       above_min2;
  logic [3:0] merged_min;
  logic [3:0] merged_min2;
  logic [4:0] merged_idx;
  logic       merged_sec;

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
  assign row_sec = slot_word[15];
  assign min_less = {1'b0, row_min} - {1'b0, offset};
  assign min2_less = {1'b0, row_min2} - {1'b0, offset};
  assign own_row = (row_idx == ordinal_c2) & ~row_sec;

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
  assign old_sec = delay_word[3][15];
  assign new_magnitude = update[5:2];
  assign sign_toggle = update[1];
  assign hd_toggle = update[0];
  assign named_edge = old_idx == ordinal_c6;
  assign holds_min = named_edge & ~old_sec;
  assign holds_min2 = named_edge & old_sec;
  assign below_min = new_magnitude < old_min;
  assign below_min2 = new_magnitude < old_min2;
  assign above_min2 = new_magnitude > old_min2;

  // The pair restarts whenever the named edge returns, since an entry whose holder is unknown
  // may belong to an edge that has since returned with a larger message.
  always_comb begin
    merged_min = old_min;
    merged_min2 = old_min2;
    merged_idx = old_idx;
    merged_sec = old_sec;
    if (holds_min) begin
      merged_min = above_min2 ? old_min2 : new_magnitude;
      merged_min2 = above_min2 ? new_magnitude : 4'd15;
      merged_idx = ordinal_c6;
      merged_sec = above_min2;
    end else if (holds_min2) begin
      merged_min = new_magnitude;
      merged_min2 = 4'd15;
      merged_idx = ordinal_c6;
      merged_sec = 1'b0;
    end else if (below_min) begin
      merged_min = new_magnitude;
      merged_min2 = old_min;
      merged_idx = ordinal_c6;
      merged_sec = 1'b0;
    end else if (below_min2) begin
      merged_min2 = new_magnitude;
      merged_idx = old_sec ? ordinal_c6 : old_idx;
    end
  end

  // Register the merged word and the parity toggles
  always_ff @(posedge clk) begin
    merged <= {merged_sec, old_par ^ hd_toggle, old_sgn ^ sign_toggle, merged_idx, merged_min2, merged_min};
    par_rise <= hd_toggle & ~old_par;
    par_fall <= hd_toggle & old_par;
  end

endmodule

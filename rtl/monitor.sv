// Unsatisfied-check monitor

module monitor #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   valid,
  input  logic [3:0][LANES-1:0]  par_rise,
  input  logic [3:0][LANES-1:0]  par_fall,
  output logic [11:0]            count
);

  localparam int SLOT_BITS = $clog2(LANES + 1);

  logic [3:0][LANES-1:0] rise_held;
  logic [3:0][LANES-1:0] fall_held;
  logic [3:0][SLOT_BITS-1:0] rise_sum;
  logic [3:0][SLOT_BITS-1:0] fall_sum;
  logic [3:0][SLOT_BITS:0] group_delta;
  logic [7:0] total;
  logic [7:0] total_held;
  logic [2:0] valid_stage;

  // Qualify the toggles with the scheduler's valid bit
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      rise_held[g] <= par_rise[g] & {LANES{valid}};
      fall_held[g] <= par_fall[g] & {LANES{valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid};
    end
  end

  // Count rises less falls in each group
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      rise_sum[g] = '0;
      fall_sum[g] = '0;
      for (int k = 0; k < LANES; k++) begin
        rise_sum[g] = rise_sum[g] + SLOT_BITS'(rise_held[g][k]);
        fall_sum[g] = fall_sum[g] + SLOT_BITS'(fall_held[g][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_delta[g] <= {1'b0, rise_sum[g]} - {1'b0, fall_sum[g]};
    end
  end

  // Add the four groups
  always_comb begin
    total = '0;
    for (int g = 0; g < 4; g++) begin
      total = total + 8'(signed'(group_delta[g]));
    end
  end

  always_ff @(posedge clk) begin
    total_held <= total;
  end

  // Accumulate the count of the codeword
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= '0;
    end else if (valid_stage[2]) begin
      count <= count + {{4{total_held[7]}}, total_held};
    end
  end

endmodule

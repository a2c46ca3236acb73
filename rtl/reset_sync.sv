// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic mask,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic mask_hold;

  // Sample the reset level twice
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Reset the logic one cycle after the mask
  always_ff @(posedge clk) begin
    third_stage <= ~second_stage;
  end

  // Hold the mask until the edge at which the logic resets
  // A pulse sampled at one edge only leaves the second stage a cycle before the logic resets.
  // The hold is a copy of third_stage, so that the handshake outputs do not wait behind the reset tree.
  always_ff @(posedge clk) begin
    mask_hold <= ~second_stage;
  end

  assign mask = ~second_stage | mask_hold;
  assign rst = third_stage;

endmodule

// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst = ~second_stage;

endmodule

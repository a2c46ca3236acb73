// Slot rotator

module rotator #(
  parameter int SLOTS = 16,
  parameter int BITS = 5,
  parameter bit REVERSE = 1'b0,
  localparam int STEPS = $clog2(SLOTS)
) (
  input  logic                       clk,
  input  logic [STEPS-1:0]           amount,
  input  logic [SLOTS-1:0][BITS-1:0] word_in,
  output logic [SLOTS-1:0][BITS-1:0] word_out
);

  logic [STEPS:0][SLOTS-1:0][BITS-1:0] level;

  assign level[0] = word_in;

  // Rotate by powers of two
  // Output i takes input (i + amount) mod SLOTS, or (i - amount) mod SLOTS when REVERSE is set.
  for (genvar s = 0; s < STEPS; s++) begin : g_level
    for (genvar i = 0; i < SLOTS; i++) begin : g_bit
      localparam int FROM = REVERSE ? (i + SLOTS - (1 << s)) % SLOTS : (i + (1 << s)) % SLOTS;

      assign level[s + 1][i] = amount[s] ? level[s][FROM] : level[s][i];
    end
  end

  // Register each output slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [BITS-1:0] slot_q;

    always_ff @(posedge clk) begin
      slot_q <= level[STEPS][i];
    end

    assign word_out[i] = slot_q;
  end

endmodule

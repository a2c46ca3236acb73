// Output stream unloader and status

module unloader #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          mask,

  // Decode stop and its status
  input  logic          stop,
  input  logic          converged,
  input  logic          gave_up,
  input  logic [7:0]    iterations,
  input  logic [11:0]   unsat,
  input  logic          frame_error,

  // Channel memory reads
  output logic          unload_req,
  output logic [7:0]    unload_addr,
  input  logic          unload_grant,
  input  logic          unload_rvalid,
  input  logic [255:0]  chan_rdata,

  // Output stream
  output logic [63:0]   out_data,
  output logic          out_last,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          payload_done,

  // Status
  output logic          stat_converged,
  output logic          stat_gave_up,
  output logic          stat_frame_error,
  output logic [7:0]    stat_iterations,
  output logic [11:0]   stat_unsat
);

  localparam int RES = 128 / LANES;
  localparam int HALF = RES / 2;
  localparam int LAST_COLUMN = 111;

  logic fetch;
  logic fetch_half;
  logic [6:0] column;
  logic [1:0] half_stage;
  logic [127:0] decisions;
  logic column_full;
  logic beat_high;
  logic valid;
  logic emit;
  logic column_done;

  // Read both halves of one block column
  assign unload_req = fetch;
  assign unload_addr = {column, fetch_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
      fetch_half <= 1'b0;
    end else if (stop) begin
      fetch <= 1'b1;
      fetch_half <= 1'b0;
    end else if (column_done && column != 7'(LAST_COLUMN)) begin
      fetch <= 1'b1;
    end else if (unload_grant) begin
      fetch <= ~fetch_half;
      fetch_half <= ~fetch_half;
    end
  end

  always_ff @(posedge clk) begin
    half_stage <= {half_stage[0], fetch_half};
  end

  // Gather the hard decisions in variable order
  always_ff @(posedge clk) begin
    if (unload_rvalid) begin
      for (int u = 0; u < HALF; u++) begin
        for (int l = 0; l < LANES; l++) begin
          decisions[HALF * half_stage[1] + u + RES * l] <= chan_rdata[4 * (u * LANES + l) + 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stop | column_done) begin
      column_full <= 1'b0;
    end else if (unload_rvalid & half_stage[1]) begin
      column_full <= 1'b1;
    end
  end

  // Send the low and then the high beat of the column
  assign emit = column_full & (~valid | out_ready);
  assign column_done = emit & beat_high;
  assign payload_done = out_valid & out_ready & out_last;

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      column <= '0;
      beat_high <= 1'b0;
    end else if (emit) begin
      beat_high <= ~beat_high;
      if (beat_high) begin
        column <= column + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      out_last <= 1'b0;
    end else if (emit) begin
      valid <= 1'b1;
      out_last <= beat_high & (column == 7'(LAST_COLUMN));
    end else if (out_ready) begin
      valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= beat_high ? decisions[127:64] : decisions[63:0];
    end
  end

  // Mask the handshake in reset
  assign out_valid = valid & ~mask;

  // Hold the status of the last decode
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_converged <= 1'b0;
      stat_gave_up <= 1'b0;
      stat_frame_error <= 1'b0;
      stat_iterations <= '0;
      stat_unsat <= '0;
    end else if (stop) begin
      stat_converged <= converged;
      stat_gave_up <= gave_up;
      stat_frame_error <= frame_error;
      stat_iterations <= iterations;
      stat_unsat <= unsat;
    end
  end

endmodule

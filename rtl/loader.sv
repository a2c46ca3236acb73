// Input stream loader

module loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         mask,

  // Input stream
  input  logic [95:0]  in_data,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  // Next buffer of the lanes
  output logic         nx_load_valid,
  output logic [1:0]   nx_load_beat,
  output logic [95:0]  nx_load_codes,

  // Scheduler and unloader
  output logic         load_full,
  input  logic         load_take,
  input  logic         payload_done,
  output logic         start,
  output logic         vacant,
  output logic         frame_error,
  output logic         stat_busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_FILL,
    STATE_HOLD
  } state_t;

  state_t state;
  state_t state_next;
  logic [8:0] beat;
  logic slot;
  logic slot_next;
  logic ready;
  logic pending;
  logic pending_next;
  logic write;
  logic full_next;
  logic room_next;
  logic accept_stream;
  logic accept_fill;
  logic accept;
  logic accepted;
  logic beat_final;

  // Mask the handshake in reset
  assign in_ready = ready & ~mask;

  // Take a stream beat or make a filler beat
  assign accept_stream = in_ready & in_valid;
  assign accept_fill = slot & (state == STATE_FILL);
  assign accept = accept_stream | accept_fill;
  assign beat_final = beat == 9'd511;
  assign start = accept_stream & (state == STATE_IDLE);
  assign vacant = state == STATE_IDLE;

  // Follow the codeword's framing
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_LOAD: begin
        if (accept_stream && beat_final) begin
          state_next = STATE_HOLD;
        end else if (accept_stream && in_last) begin
          state_next = STATE_FILL;
        end else if (accept_stream) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_FILL: begin
        if (accept_fill && beat_final) begin
          state_next = STATE_HOLD;
        end
      end
      default: begin
        if (payload_done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // Write the held beat once the next buffer has room
  // The first beat of a column may wait here while the buffer still holds the column before it.
  // This lets the stream keep pace with the issue.
  assign pending_next = (pending & ~write) | accept;
  assign full_next = (load_full & ~load_take) | (write & (nx_load_beat == 2'd3));

  // Offer a beat at most every other cycle while the beat register has room
  assign room_next = ~pending_next | ~full_next;
  assign slot_next = (state_next != STATE_HOLD) & ~accept & room_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      pending <= 1'b0;
      write <= 1'b0;
      load_full <= 1'b0;
      slot <= 1'b0;
      ready <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      write <= pending_next & ~full_next;
      load_full <= full_next;
      slot <= slot_next;
      ready <= slot_next & ((state_next == STATE_IDLE) | (state_next == STATE_LOAD));
      stat_busy <= state_next != STATE_IDLE;
    end
  end

  // Count the beats of the codeword
  // The count steps one cycle after each beat, which keeps in_valid off the adder. Beats are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      beat <= '0;
    end else begin
      accepted <= accept;
      if (accepted) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // Note a missing or early last beat
  always_ff @(posedge clk) begin
    if (rst | start) begin
      frame_error <= start & in_last;
    end else if (accept_stream) begin
      frame_error <= frame_error | (beat_final ? ~in_last : in_last);
    end
  end

  // Hold the beat for the next buffer
  // The register loads in every cycle that offers a beat, so that its enable does not wait for in_valid.
  // A beat still held there is written to the lanes in that same cycle.
  always_ff @(posedge clk) begin
    if (ready | accept_fill) begin
      nx_load_beat <= beat[1:0];
      nx_load_codes <= accept_fill ? '0 : in_data;
    end
  end

  assign nx_load_valid = write;

endmodule

// Register-port front end and crossing

module reg_port (
  // Register port on reg_clk
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_mask,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Register file on clk
  input  logic         clk,
  input  logic         rst,
  output logic         acc_valid,
  output logic         acc_we,
  output logic [7:0]   acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic [31:0]  acc_rdata
);

  typedef enum logic [2:0] {
    PORT_SETTLE,
    PORT_IDLE,
    PORT_WAIT,
    PORT_RAISE,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic [1:0] port_settle;
  logic request;
  logic begin_access;
  logic held_we;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic done_seen;
  logic ready_seen;
  logic [31:0] read_data;
  logic ack;

  logic request_seen;
  logic [4:0] core_settle;
  logic core_ready;
  logic perform;
  logic done;
  logic [31:0] core_read_data;

  // Bring the completion and the core's readiness into reg_clk
  sync_2ff u_done_sync (
    .clk(reg_clk),
    .d(done),
    .q(done_seen)
  );

  sync_2ff u_ready_sync (
    .clk(reg_clk),
    .d(core_ready),
    .q(ready_seen)
  );

  // Run the four-phase handshake
  assign begin_access = (state == PORT_IDLE) & reg_req & ready_seen & ~done_seen;

  // After its own reset the front end waits four cycles and then for the completion to fall,
  // so that an abandoned access has left the core side before the next one starts.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= PORT_SETTLE;
      port_settle <= '0;
      request <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        PORT_SETTLE: begin
          port_settle <= port_settle + 2'd1;
          if (port_settle == 2'd3) begin
            state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (begin_access) begin
            request <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_seen) begin
            request <= 1'b0;
            state <= PORT_RAISE;
          end
        end
        PORT_RAISE: begin
          ack <= 1'b1;
          state <= PORT_ACK;
        end
        default: begin
          if (!reg_req) begin
            ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request's fields for the core side
  always_ff @(posedge reg_clk) begin
    if (begin_access) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Load the read data on the synchronized completion
  always_ff @(posedge reg_clk) begin
    if ((state == PORT_WAIT) & done_seen) begin
      read_data <= core_read_data;
    end
  end

  // Mask the acknowledge and read data in reset
  assign reg_ack = ack & ~reg_mask;
  assign reg_rdata = read_data & {32{reg_ack}};

  // Bring the request level into clk
  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // Hold off accesses for 32 cycles (8 reg_clk cycles) after a core reset
  // A completion cut short by the reset may still be taken by the front end, and the read data that it loads
  // must not change under it. A request that this completion answered is also withdrawn by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_settle <= '0;
      core_ready <= 1'b0;
    end else begin
      if (core_settle != 5'd31) begin
        core_settle <= core_settle + 5'd1;
      end
      core_ready <= core_settle == 5'd31;
    end
  end

  // Perform each request once
  assign perform = request_seen & ~done & core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (!request_seen) begin
      done <= 1'b0;
    end else if (perform) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_read_data <= acc_rdata;
    end
  end

  assign acc_valid = perform;
  assign acc_we = held_we;
  assign acc_addr = held_addr;
  assign acc_wdata = held_wdata;

endmodule

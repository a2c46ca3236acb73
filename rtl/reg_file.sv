// Register file

module reg_file (
  input  logic         clk,
  input  logic         rst,

  // Access from the register port
  input  logic         acc_valid,
  input  logic         acc_we,
  input  logic [7:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,

  // Per-codeword copies
  input  logic         vacant,
  output logic [31:0]  cfg_llr,
  output logic [3:0]   cfg_offset,
  output logic [7:0]   cfg_max_iter,
  output logic [7:0]   cfg_give_up,

  // Decode statistics
  input  logic         stop,
  input  logic         converged,
  input  logic [7:0]   iterations,
  input  logic [19:0]  decode_cycles,
  input  logic [22:0]  last_status
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LLR_TABLE = 8'h01;
  localparam logic [7:0] ADDR_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_MAX_ITER = 8'h03;
  localparam logic [7:0] ADDR_GIVE_UP = 8'h04;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h08;
  localparam logic [7:0] ADDR_FAILURES = 8'h09;
  localparam logic [7:0] ADDR_ITERATIONS = 8'h0A;
  localparam logic [7:0] ADDR_DEC_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  logic [31:0] llr_table;
  logic [3:0] offset;
  logic [7:0] max_iter;
  logic [7:0] give_up;
  logic [31:0] codewords;
  logic [31:0] failures;
  logic [31:0] iteration_total;
  logic [31:0] cycle_total;
  logic write;
  logic failed;

  // Write the configuration registers
  assign write = acc_valid & acc_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_table <= 32'h9BDF_1357;
      offset <= 4'h1;
      max_iter <= 8'h10;
      give_up <= 8'h04;
    end else if (write) begin
      case (acc_addr)
        ADDR_LLR_TABLE: llr_table <= acc_wdata;
        ADDR_OFFSET: offset <= acc_wdata[3:0];
        ADDR_MAX_ITER: max_iter <= acc_wdata[7:0];
        ADDR_GIVE_UP: give_up <= acc_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Copy the configuration until a codeword's first beat
  // The copies follow the registers while the block is empty, so the last copy is taken at the edge that accepts the first beat.
  always_ff @(posedge clk) begin
    if (vacant) begin
      cfg_llr <= llr_table;
      cfg_offset <= offset;
      cfg_max_iter <= max_iter;
      cfg_give_up <= give_up;
    end
  end

  // Add each finished decode to the counters
  assign failed = ~converged;

  always_ff @(posedge clk) begin
    if (rst) begin
      codewords <= '0;
      failures <= '0;
      iteration_total <= '0;
      cycle_total <= '0;
    end else if (stop) begin
      codewords <= codewords + 32'd1;
      failures <= failures + 32'(failed);
      iteration_total <= iteration_total + 32'(iterations);
      cycle_total <= cycle_total + 32'(decode_cycles);
    end
  end

  // Read a register
  always_comb begin
    case (acc_addr)
      ADDR_ID: acc_rdata = ID_VALUE;
      ADDR_LLR_TABLE: acc_rdata = llr_table;
      ADDR_OFFSET: acc_rdata = 32'(offset);
      ADDR_MAX_ITER: acc_rdata = 32'(max_iter);
      ADDR_GIVE_UP: acc_rdata = 32'(give_up);
      ADDR_CODEWORDS: acc_rdata = codewords;
      ADDR_FAILURES: acc_rdata = failures;
      ADDR_ITERATIONS: acc_rdata = iteration_total;
      ADDR_DEC_CYCLES: acc_rdata = cycle_total;
      ADDR_LAST_STATUS: acc_rdata = 32'(last_status);
      default: acc_rdata = '0;
    endcase
  end

endmodule

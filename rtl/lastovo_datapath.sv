// Lastovo datapath

module lastovo_datapath #(
  parameter int LANES = 16,
  localparam int RES = 128 / LANES,
  localparam int RB = $clog2(RES),
  localparam int LB = $clog2(LANES)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         clk_en,

  input  logic                         iss_valid,
  input  logic                         iss_init,
  input  logic                         iss_first,
  input  logic                         iss_last,
  input  logic                         iss_wb,
  input  logic [RB-1:0]                iss_res,
  input  logic [3:0][5:0]              iss_addr,
  input  logic [3:0]                   iss_odd,
  input  logic [3:0][LB-1:0]           iss_rot,
  input  logic [3:0][4:0]              iss_ord,
  input  logic [3:0]                   iss_fresh,
  input  logic [3:0]                   cfg_offset,
  input  logic [31:0]                  cfg_llr,

  input  logic                         nx_mem_valid,
  input  logic                         nx_mem_half,
  input  logic [255:0]                 chan_rdata,
  input  logic [255:0]                 sign_rdata,
  input  logic                         nx_load_valid,
  input  logic [1:0]                   nx_load_beat,
  input  logic [95:0]                  nx_load_codes,

  input  logic                         wb_sel,
  input  logic                         wb_half,
  output logic [255:0]                 chan_wdata,
  output logic [255:0]                 sign_wdata,

  output logic [3:0][LANES-1:0]        par_rise,
  output logic [3:0][LANES-1:0]        par_fall
);

  localparam int HALF = RES / 2;
  localparam int WORD_BITS = 16 * LANES;

  logic [7:1]         valid_c;
  logic [5:1][RB-1:0] res_c;
  logic [5:1]         buffer_c;
  logic [2:1]         init_c;

  logic [3:0][LANES-1:0][4:0] lane_message;
  logic [LANES-1:0][3:0][3:0] lane_magnitude;
  logic [LANES-1:0][3:0]      lane_sign_toggle;
  logic [LANES-1:0]           lane_hd_toggle;

  // Track issued residues for the lanes and the writes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c <= '0;
    end else begin
      valid_c <= {valid_c[6:1], iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    res_c <= {res_c[4:1], iss_res};
    buffer_c <= {buffer_c[4:1], iss_wb};
    init_c <= {init_c[1], iss_init};
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                  lane_clk;
    logic                  load_valid;
    logic [HALF-1:0][3:0]  mem_chan;
    logic [HALF-1:0][3:0]  mem_sign;
    logic [RES-1:0][2:0]   load_codes;
    logic [HALF-1:0][3:0]  wb_chan;
    logic [HALF-1:0][3:0]  wb_sign;
    logic [3:0][4:0]       message;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (clk_en),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // Route the lane's share of the memory words and load beats
    for (genvar u = 0; u < HALF; u++) begin : g_entry
      assign mem_chan[u] = chan_rdata[4 * (u * LANES + l) +: 4];
      assign mem_sign[u] = sign_rdata[4 * (u * LANES + l) +: 4];
      assign chan_wdata[4 * (u * LANES + l) +: 4] = wb_chan[u];
      assign sign_wdata[4 * (u * LANES + l) +: 4] = wb_sign[u];
    end

    for (genvar r = 0; r < RES; r++) begin : g_code
      assign load_codes[r] = nx_load_codes[3 * ((l * RES) % 32 + r) +: 3];
    end

    assign load_valid = nx_load_valid && nx_load_beat == 2'((l * RES) / 32);

    for (genvar g = 0; g < 4; g++) begin : g_message
      assign message[g] = lane_message[g][l];
    end

    lane #(.LANES(LANES)) u_lane (
      .clk         (lane_clk),
      .mem_valid   (nx_mem_valid),
      .mem_half    (nx_mem_half),
      .mem_chan    (mem_chan),
      .mem_sign    (mem_sign),
      .load_valid  (load_valid),
      .load_codes  (load_codes),
      .copy        (iss_valid & iss_first),
      .res         (iss_res),
      .llr_table   (cfg_llr),
      .message     (message),
      .magnitude   (lane_magnitude[l]),
      .sign_toggle (lane_sign_toggle[l]),
      .hd_toggle   (lane_hd_toggle[l]),
      .valid_c5    (valid_c[5]),
      .res_c5      (res_c[5]),
      .buffer_c5   (buffer_c[5]),
      .wb_sel      (wb_sel),
      .wb_half     (wb_half),
      .wb_chan     (wb_chan),
      .wb_sign     (wb_sign)
    );
  end

  // Row groups
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic                  group_clk;
    logic [7:1]            odd_c;
    logic [7:1][5:0]       addr_c;
    logic                  fresh_c1;
    logic [6:1][4:0]       ordinal_c;
    logic [5:1][LB-1:0]    rotate_c;
    logic [WORD_BITS-1:0]  even_read;
    logic [WORD_BITS-1:0]  odd_read;
    logic [WORD_BITS-1:0]  write_word;
    logic [LANES-1:0][4:0] row_message;
    logic [LANES-1:0][5:0] lane_update;
    logic [LANES-1:0][5:0] row_update;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (clk_en),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // Carry the word address to the write in c7
    always_ff @(posedge clk) begin
      odd_c <= {odd_c[6:1], iss_odd[g]};
      addr_c <= {addr_c[6:1], iss_addr[g]};
    end

    // Carry the row controls to the rotators and merges
    always_ff @(posedge group_clk) begin
      fresh_c1 <= iss_fresh[g];
      ordinal_c <= {ordinal_c[5:1], iss_ord[g]};
      rotate_c <= {rotate_c[4:1], iss_rot[g]};
    end

    // Read in c0, write in c7
    summary_ram #(.WORD_BITS(WORD_BITS)) u_sum_even (
      .clk           (clk),
      .rst           (rst),
      .read_enable   (iss_valid & ~iss_odd[g]),
      .read_address  (iss_addr[g]),
      .read_data     (even_read),
      .write_enable  (valid_c[7] & ~odd_c[7]),
      .write_address (addr_c[7]),
      .write_data    (write_word)
    );

    summary_ram #(.WORD_BITS(WORD_BITS)) u_sum_odd (
      .clk           (clk),
      .rst           (rst),
      .read_enable   (iss_valid & iss_odd[g]),
      .read_address  (iss_addr[g]),
      .read_data     (odd_read),
      .write_enable  (valid_c[7] & odd_c[7]),
      .write_address (addr_c[7]),
      .write_data    (write_word)
    );

    // Merge each slot
    for (genvar k = 0; k < LANES; k++) begin : g_slot
      logic [15:0] merged;

      merge u_merge (
        .clk        (group_clk),
        .odd_c1     (odd_c[1]),
        .fresh_c1   (fresh_c1),
        .even_word  (even_read[16 * k +: 16]),
        .odd_word   (odd_read[16 * k +: 16]),
        .init_c2    (init_c[2]),
        .ordinal_c2 (ordinal_c[2]),
        .offset     (cfg_offset),
        .message    (row_message[k]),
        .ordinal_c6 (ordinal_c[6]),
        .update     (row_update[k]),
        .merged     (merged),
        .par_rise   (par_rise[g][k]),
        .par_fall   (par_fall[g][k])
      );

      assign write_word[16 * k +: 16] = merged;
    end

    // Rotate row order to lane order and back
    rotator #(.SLOTS(LANES), .BITS(5), .REVERSE(1'b0)) u_rot_rd (
      .clk      (group_clk),
      .amount   (rotate_c[2]),
      .word_in  (row_message),
      .word_out (lane_message[g])
    );

    for (genvar l = 0; l < LANES; l++) begin : g_update
      assign lane_update[l] = {lane_magnitude[l][g], lane_sign_toggle[l][g], lane_hd_toggle[l]};
    end

    rotator #(.SLOTS(LANES), .BITS(6), .REVERSE(1'b1)) u_rot_wr (
      .clk      (group_clk),
      .amount   (rotate_c[5]),
      .word_in  (lane_update),
      .word_out (row_update)
    );

    // Check that no word is read again before its write
    for (genvar d = 1; d < 8; d++) begin : g_reread
      reread: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        iss_valid && $past(iss_valid, d) |-> {iss_odd[g], iss_addr[g]} != $past({iss_odd[g], iss_addr[g]}, d));
    end
  end

endmodule

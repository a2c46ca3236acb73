// Lastovo-LDPC decoder

module lastovo #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [95:0]  in_data,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         stat_busy,
  output logic         stat_converged,
  output logic         stat_gave_up,
  output logic         stat_frame_error,
  output logic [7:0]   stat_iterations,
  output logic [11:0]  stat_unsat,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RES = 128 / LANES;
  localparam int RB = $clog2(RES);
  localparam int LB = $clog2(LANES);

  logic mask;
  logic rst;
  logic reg_mask;
  logic reg_rst;

  // Loader
  logic start;
  logic vacant;
  logic load_full;
  logic load_take;
  logic frame_error;
  logic payload_done;
  logic nx_load_valid;
  logic [1:0] nx_load_beat;
  logic [95:0] nx_load_codes;

  // Scheduler
  logic clk_en;
  logic stop;
  logic converged;
  logic gave_up;
  logic [7:0] iterations;
  logic [19:0] decode_cycles;
  logic iss_valid;
  logic iss_init;
  logic iss_first;
  logic iss_last;
  logic iss_wb;
  logic [RB-1:0] iss_res;
  logic [3:0][5:0] iss_addr;
  logic [3:0] iss_odd;
  logic [3:0][LB-1:0] iss_rot;
  logic [3:0][4:0] iss_ord;
  logic [3:0] iss_fresh;
  logic toggle_valid;
  logic nx_mem_valid;
  logic nx_mem_half;
  logic wb_sel;
  logic wb_half;
  logic mem_ce;
  logic mem_we;
  logic [7:0] mem_addr;
  logic unload_req;
  logic [7:0] unload_addr;
  logic unload_grant;
  logic unload_rvalid;

  // Monitor and datapath
  logic [11:0] unsat;
  logic [3:0][LANES-1:0] par_rise;
  logic [3:0][LANES-1:0] par_fall;
  logic [255:0] chan_rdata;
  logic [255:0] sign_rdata;
  logic [255:0] chan_wdata;
  logic [255:0] sign_wdata;

  // Registers
  logic acc_valid;
  logic acc_we;
  logic [7:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [31:0] cfg_llr;
  logic [3:0] cfg_offset;
  logic [7:0] cfg_max_iter;
  logic [7:0] cfg_give_up;

  // Synchronize the resets
  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .mask(mask),
    .rst(rst)
  );

  reset_sync u_reg_rst_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .mask(reg_mask),
    .rst(reg_rst)
  );

  // Take the input stream
  loader u_load (
    .clk(clk),
    .rst(rst),
    .mask(mask),
    .in_data(in_data),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .nx_load_valid(nx_load_valid),
    .nx_load_beat(nx_load_beat),
    .nx_load_codes(nx_load_codes),
    .load_full(load_full),
    .load_take(load_take),
    .payload_done(payload_done),
    .start(start),
    .vacant(vacant),
    .frame_error(frame_error),
    .stat_busy(stat_busy)
  );

  // Schedule the columns
  scheduler #(
    .LANES(LANES)
  ) u_sched (
    .clk(clk),
    .rst(rst),
    .start(start),
    .load_full(load_full),
    .load_take(load_take),
    .max_iter(cfg_max_iter),
    .give_up(cfg_give_up),
    .unsat(unsat),
    .clk_en(clk_en),
    .stop(stop),
    .converged(converged),
    .gave_up(gave_up),
    .iterations(iterations),
    .decode_cycles(decode_cycles),
    .iss_valid(iss_valid),
    .iss_init(iss_init),
    .iss_first(iss_first),
    .iss_last(iss_last),
    .iss_wb(iss_wb),
    .iss_res(iss_res),
    .iss_addr(iss_addr),
    .iss_odd(iss_odd),
    .iss_rot(iss_rot),
    .iss_ord(iss_ord),
    .iss_fresh(iss_fresh),
    .toggle_valid(toggle_valid),
    .nx_mem_valid(nx_mem_valid),
    .nx_mem_half(nx_mem_half),
    .wb_sel(wb_sel),
    .wb_half(wb_half),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .unload_req(unload_req),
    .unload_addr(unload_addr),
    .unload_grant(unload_grant),
    .unload_rvalid(unload_rvalid)
  );

  // Count unsatisfied checks
  monitor #(
    .LANES(LANES)
  ) u_mon (
    .clk(clk),
    .rst(rst),
    .clear(vacant),
    .valid(toggle_valid),
    .par_rise(par_rise),
    .par_fall(par_fall),
    .count(unsat)
  );

  // Decode the columns
  lastovo_datapath #(
    .LANES(LANES)
  ) u_dp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clk_en(clk_en),
    .iss_valid(iss_valid),
    .iss_init(iss_init),
    .iss_first(iss_first),
    .iss_last(iss_last),
    .iss_wb(iss_wb),
    .iss_res(iss_res),
    .iss_addr(iss_addr),
    .iss_odd(iss_odd),
    .iss_rot(iss_rot),
    .iss_ord(iss_ord),
    .iss_fresh(iss_fresh),
    .cfg_offset(cfg_offset),
    .cfg_llr(cfg_llr),
    .nx_mem_valid(nx_mem_valid),
    .nx_mem_half(nx_mem_half),
    .chan_rdata(chan_rdata),
    .sign_rdata(sign_rdata),
    .nx_load_valid(nx_load_valid),
    .nx_load_beat(nx_load_beat),
    .nx_load_codes(nx_load_codes),
    .wb_sel(wb_sel),
    .wb_half(wb_half),
    .chan_wdata(chan_wdata),
    .sign_wdata(sign_wdata),
    .par_rise(par_rise),
    .par_fall(par_fall)
  );

  // Hold codes, hard decisions and edge signs
  column_ram u_chan_ram (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(chan_wdata),
    .rdata(chan_rdata)
  );

  column_ram u_sign_ram (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(sign_wdata),
    .rdata(sign_rdata)
  );

  // Send the payload and the status
  unloader #(
    .LANES(LANES)
  ) u_unload (
    .clk(clk),
    .rst(rst),
    .mask(mask),
    .stop(stop),
    .converged(converged),
    .gave_up(gave_up),
    .iterations(iterations),
    .unsat(unsat),
    .frame_error(frame_error),
    .unload_req(unload_req),
    .unload_addr(unload_addr),
    .unload_grant(unload_grant),
    .unload_rvalid(unload_rvalid),
    .chan_rdata(chan_rdata),
    .out_data(out_data),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .payload_done(payload_done),
    .stat_converged(stat_converged),
    .stat_gave_up(stat_gave_up),
    .stat_frame_error(stat_frame_error),
    .stat_iterations(stat_iterations),
    .stat_unsat(stat_unsat)
  );

  // Keep the registers
  reg_file u_regs (
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .vacant(vacant),
    .cfg_llr(cfg_llr),
    .cfg_offset(cfg_offset),
    .cfg_max_iter(cfg_max_iter),
    .cfg_give_up(cfg_give_up),
    .stop(stop),
    .converged(converged),
    .iterations(iterations),
    .decode_cycles(decode_cycles),
    .last_status({stat_frame_error, stat_gave_up, stat_converged, stat_unsat, stat_iterations})
  );

  // Cross the register port into the core
  reg_port u_regport (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_mask(reg_mask),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  // Leave the scan chains open until they are stitched
  assign scan_out = '0;

endmodule

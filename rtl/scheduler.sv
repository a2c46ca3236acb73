// Column scheduler

module scheduler
  import lastovo_code_pkg::*;
  import lastovo_sched_pkg::*;
#(
  parameter int LANES = 16,
  localparam int RES = 128 / LANES,
  localparam int RB = $clog2(RES),
  localparam int LB = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,

  // Codeword control
  input  logic                  start,
  input  logic                  load_full,
  output logic                  load_take,
  input  logic [7:0]            max_iter,
  input  logic [7:0]            give_up,
  input  logic [11:0]           unsat,
  output logic                  clk_en,

  // Stop and its status
  output logic                  stop,
  output logic                  converged,
  output logic                  gave_up,
  output logic [7:0]            iterations,
  output logic [19:0]           decode_cycles,

  // Issue, cycle c0
  output logic                  iss_valid,
  output logic                  iss_init,
  output logic                  iss_first,
  output logic                  iss_last,
  output logic                  iss_wb,
  output logic [RB-1:0]         iss_res,
  output logic [3:0][5:0]       iss_addr,
  output logic [3:0]            iss_odd,
  output logic [3:0][LB-1:0]    iss_rot,
  output logic [3:0][4:0]       iss_ord,
  output logic [3:0]            iss_fresh,

  // Toggle qualification, cycle c7
  output logic                  toggle_valid,

  // Next-buffer fill and write-back selection
  output logic                  nx_mem_valid,
  output logic                  nx_mem_half,
  output logic                  wb_sel,
  output logic                  wb_half,

  // Channel and edge-sign memory port
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [7:0]            mem_addr,

  // Unload reads
  input  logic                  unload_req,
  input  logic [7:0]            unload_addr,
  output logic                  unload_grant,
  output logic                  unload_rvalid
);

  localparam int DRAIN = 12;
  localparam int REREAD = 8;
  localparam int WRITE_DELAY = 7;
  localparam int GATE_TAIL = 16;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DECODE
  } phase_t;

  typedef enum logic [1:0] {
    LINK_HALT,
    LINK_FREE,
    LINK_CHAIN,
    LINK_DRAIN
  } link_t;

  logic begin_codeword;
  phase_t phase;
  link_t link;
  logic [3:0] idle;

  // Lookup of the upcoming column
  logic [6:0] position;
  logic position_load;
  logic lookup;
  logic [RB-1:0] table_first;
  logic upcoming_valid;
  logic [6:0] upcoming_column;
  logic [RB-1:0] upcoming_first;
  logic upcoming_init;
  logic upcoming_end;
  logic upcoming_code_valid;
  logic [3:0][6:0] upcoming_shift;
  logic [3:0][1:0] upcoming_row;
  logic [3:0][4:0] upcoming_ord;

  // Running column
  logic [RB-1:0] current_first;
  logic [3:0][6:0] current_shift;
  logic [3:0][1:0] current_row;
  logic [3:0][4:0] current_ord;
  logic current_init;
  logic current_end;
  logic [RB-1:0] index;

  // Gap between the running and the upcoming column
  logic pair_valid;
  logic [7:0] pair_allowed;
  logic [3:0][RB-1:0] step;
  logic [3:0][2:0] floor_of;
  logic [2:0] floor_max;
  logic uniform;
  logic [7:0] allowed;

  // Issue decision
  logic continuing;
  logic upcoming_full;
  logic gap_met;
  logic chain_ready;
  logic free_ready;
  logic launch;
  logic closing;
  logic [RB-1:0] issue_residue;
  logic [3:0][6:0] issue_shift;
  logic [3:0][1:0] issue_row;
  logic [3:0][4:0] issue_ord;
  logic issue_init;
  logic [3:0][RB:0] residue_sum;
  logic [3:0][RB-1:0] word;
  logic [3:0][5:0] address;
  logic [3:0][LB-1:0] rotate;

  // Judgement
  logic prejudge;
  logic judge;
  logic [11:0] best;
  logic [7:0] stale;
  logic first_judgement;
  logic better;
  logic [7:0] stale_step;
  logic verdict_zero;
  logic verdict_give_up;
  logic verdict_limit;
  logic [11:0] verdict_best;
  logic [7:0] verdict_stale;
  logic [19:0] decode_count;
  logic [4:0] gate_tail;
  logic gate_enable;

  // Write-back and prefetch
  logic [7:1] valid_stage;
  logic [4:1] last_stage;
  logic [4:1] buffer_stage;
  logic writeback_begin;
  logic wb_pending;
  logic wb_buffer;
  logic wb_next_half;
  logic [1:0] dirty;
  logic [1:0][6:0] column_of;
  logic memory_full;
  logic [1:0] prefetch_count;
  logic prefetch_hazard;
  logic prefetch_request;
  logic write_grant;
  logic prefetch_grant;
  logic read_prefetch;
  logic read_half;
  logic read_unload;

  // Register the codeword start, since the first beat arrives late in its cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      begin_codeword <= 1'b0;
    end else begin
      begin_codeword <= start;
    end
  end

  // Select the first residue of this lane count
  if (LANES == 16) begin : g_first16
    assign table_first = SCHED16_FIRST[position][RB-1:0];
  end else begin : g_first8
    assign table_first = SCHED8_FIRST[position][RB-1:0];
  end

  // Look up the upcoming column from the schedule
  assign lookup = (phase != PHASE_IDLE) & ~upcoming_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      position_load <= 1'b1;
    end else if (begin_codeword) begin
      position <= '0;
      position_load <= 1'b1;
    end else if (lookup) begin
      position <= position + 7'd1;
      if (position == 7'd127) begin
        position_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | begin_codeword | stop | launch) begin
      upcoming_valid <= 1'b0;
    end else if (lookup) begin
      upcoming_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      upcoming_column <= position_load ? position : SCHED_COL[position];
      upcoming_first <= position_load ? '0 : table_first;
      upcoming_init <= position_load;
      upcoming_end <= position == 7'd127;
    end
  end

  // Look up the upcoming column's circulants
  always_ff @(posedge clk) begin
    if (rst | begin_codeword | stop | launch) begin
      upcoming_code_valid <= 1'b0;
    end else if (upcoming_valid) begin
      upcoming_code_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (upcoming_valid & ~upcoming_code_valid) begin
      upcoming_shift <= CODE_SHIFT[upcoming_column];
      upcoming_row <= CODE_ROW[upcoming_column];
      upcoming_ord <= CODE_ORD[upcoming_column];
    end
  end

  // Compare first residues and offsets for the gap rule
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      step[g] = upcoming_first + upcoming_shift[g][RB-1:0] - current_first - current_shift[g][RB-1:0];
      floor_of[g] = '0;
      if (upcoming_row[g] == current_row[g] && int'(step[g]) + REREAD - RES > 0) begin
        floor_of[g] = 3'(int'(step[g]) + REREAD - RES);
      end
    end
  end

  always_comb begin
    floor_max = '0;
    for (int g = 0; g < 4; g++) begin
      if (floor_of[g] > floor_max) begin
        floor_max = floor_of[g];
      end
    end
  end

  // List the idle counts that meet the macro and row rules
  assign uniform = (step[0][0] == step[1][0]) & (step[0][0] == step[2][0]) & (step[0][0] == step[3][0]);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      allowed[k] = (3'(k) >= floor_max) & ((k >= WRITE_DELAY) | (uniform & (1'(k) == step[0][0])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | begin_codeword | stop | launch) begin
      pair_valid <= 1'b0;
    end else if (upcoming_code_valid) begin
      pair_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (upcoming_code_valid & ~pair_valid) begin
      pair_allowed <= allowed;
    end
  end

  // Decide whether a column starts in the next cycle
  assign continuing = iss_valid & ~iss_last;
  assign upcoming_full = upcoming_init ? load_full : memory_full;
  assign gap_met = idle[3] | pair_allowed[idle[2:0]];
  assign chain_ready = (link == LINK_CHAIN) & pair_valid & gap_met;
  assign free_ready = (link == LINK_FREE) | (judge & ~stop);
  assign launch = ~continuing & upcoming_code_valid & upcoming_full & (chain_ready | free_ready);
  assign closing = continuing & (index == RB'(RES - 2));

  // Form the next residue's read words and rotations
  assign issue_residue = continuing ? iss_res + 1'b1 : upcoming_first;
  assign issue_shift = continuing ? current_shift : upcoming_shift;
  assign issue_row = continuing ? current_row : upcoming_row;
  assign issue_ord = continuing ? current_ord : upcoming_ord;
  assign issue_init = continuing ? current_init : upcoming_init;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      residue_sum[g] = {1'b0, issue_residue} + {1'b0, issue_shift[g][RB-1:0]};
      word[g] = residue_sum[g][RB-1:0];
      rotate[g] = issue_shift[g][6:RB] + LB'(residue_sum[g][RB]);
      address[g] = 6'({issue_row[g], word[g][RB-1:1]});
    end
  end

  // Issue one residue a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      iss_wb <= 1'b0;
    end else begin
      iss_valid <= continuing | launch;
      iss_first <= launch;
      iss_last <= closing;
      iss_wb <= iss_wb ^ launch;
    end
  end

  always_ff @(posedge clk) begin
    index <= continuing ? index + 1'b1 : '0;
    iss_res <= issue_residue;
    iss_init <= issue_init;
    for (int g = 0; g < 4; g++) begin
      iss_addr[g] <= address[g];
      iss_odd[g] <= word[g][0];
      iss_rot[g] <= rotate[g];
      iss_ord[g] <= issue_ord[g];
      iss_fresh[g] <= issue_init & (issue_ord[g] == 5'd0);
    end
  end

  // Take the upcoming column into the running one
  always_ff @(posedge clk) begin
    if (launch) begin
      current_first <= upcoming_first;
      current_shift <= upcoming_shift;
      current_row <= upcoming_row;
      current_ord <= upcoming_ord;
      current_init <= upcoming_init;
      current_end <= upcoming_end;
    end
  end

  // Release the next buffer to the loader when the copy is decided
  // The loader's next write lands at the copy edge at the earliest, and the copy takes the old contents.
  assign load_take = launch & upcoming_init;

  // Count idle cycles after a column and run the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      link <= LINK_HALT;
    end else if (begin_codeword) begin
      link <= LINK_FREE;
    end else if (closing) begin
      link <= current_end ? LINK_DRAIN : LINK_CHAIN;
    end else if (judge) begin
      link <= stop ? LINK_HALT : LINK_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      idle <= '0;
    end else if (idle != 4'hF) begin
      idle <= idle + 4'd1;
    end
  end

  assign prejudge = (link == LINK_DRAIN) & (idle == 4'(DRAIN - 1));
  assign judge = (link == LINK_DRAIN) & (idle == 4'(DRAIN));

  // Prepare the verdict while the count settles
  assign first_judgement = iterations == 8'd0;
  assign better = unsat < best;
  assign stale_step = (first_judgement | better) ? 8'd0 : stale + 8'd1;

  always_ff @(posedge clk) begin
    if (prejudge) begin
      verdict_zero <= unsat == 12'd0;
      verdict_best <= (first_judgement | better) ? unsat : best;
      verdict_stale <= stale_step;
      verdict_give_up <= (give_up != 8'd0) & (stale_step >= give_up);
      verdict_limit <= iterations >= max_iter;
    end
  end

  // Judge in the last drain cycle
  assign stop = judge & (verdict_zero | verdict_give_up | verdict_limit);
  assign converged = verdict_zero;
  assign gave_up = ~verdict_zero & verdict_give_up;
  assign decode_cycles = first_judgement ? '0 : decode_count;

  always_ff @(posedge clk) begin
    if (rst | begin_codeword) begin
      iterations <= '0;
      best <= '0;
      stale <= '0;
    end else if (judge) begin
      best <= verdict_best;
      stale <= verdict_stale;
      if (!stop) begin
        iterations <= iterations + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (begin_codeword) begin
      phase <= PHASE_LOAD;
    end else if (judge) begin
      phase <= stop ? PHASE_IDLE : PHASE_DECODE;
    end
  end

  // Count decode cycles from the judgement after load
  // Twenty bits hold 255 iterations of the longest schedule at 8 lanes (2,949 cycles each).
  always_ff @(posedge clk) begin
    if (judge & first_judgement) begin
      decode_count <= 20'd1;
    end else if (phase == PHASE_DECODE) begin
      decode_count <= decode_count + 20'd1;
    end
  end

  // Keep the datapath clocked while a codeword is in work and shortly after
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_tail <= '0;
    end else if (stop) begin
      gate_tail <= 5'(GATE_TAIL);
    end else if (gate_tail != 5'd0) begin
      gate_tail <= gate_tail - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= start | begin_codeword | (phase != PHASE_IDLE) | (gate_tail > 5'd1);
    end
  end

  // Gated registers reset only while their clock runs, so the reset opens every gate.
  assign clk_en = rst | gate_enable;

  // Follow each residue to the merge on the free-running clock
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:1], iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_stage <= {last_stage[3:1], iss_last};
    buffer_stage <= {buffer_stage[3:1], iss_wb};
  end

  assign toggle_valid = valid_stage[7];

  // Write a finished column back once its last residue has left c5
  assign writeback_begin = valid_stage[4] & last_stage[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_pending <= 1'b0;
    end else if (writeback_begin) begin
      wb_pending <= 1'b1;
    end else if (write_grant & wb_next_half) begin
      wb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_begin) begin
      wb_buffer <= buffer_stage[4];
      wb_next_half <= 1'b0;
    end else if (write_grant) begin
      wb_next_half <= 1'b1;
    end
  end

  // Mark write-back buffers whose column is not yet in memory
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (rst | begin_codeword) begin
        dirty[w] <= 1'b0;
      end else if (launch && iss_wb != 1'(w)) begin
        dirty[w] <= 1'b1;
      end else if (write_grant && wb_next_half && wb_buffer == 1'(w)) begin
        dirty[w] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      column_of[~iss_wb] <= upcoming_column;
    end
  end

  // Prefetch the upcoming column in decode
  assign prefetch_hazard = (dirty[0] & (column_of[0] == upcoming_column)) | (dirty[1] & (column_of[1] == upcoming_column));
  assign prefetch_request = upcoming_valid & ~upcoming_init & (prefetch_count != 2'd2) & ~prefetch_hazard;

  always_ff @(posedge clk) begin
    if (rst | begin_codeword | stop | launch) begin
      prefetch_count <= '0;
    end else if (prefetch_grant) begin
      prefetch_count <= prefetch_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | begin_codeword | launch) begin
      memory_full <= 1'b0;
    end else if (nx_mem_valid & nx_mem_half) begin
      memory_full <= 1'b1;
    end
  end

  // Grant the port to write-backs, then prefetches, then unload reads
  assign write_grant = wb_pending;
  assign prefetch_grant = ~wb_pending & prefetch_request;
  assign unload_grant = ~wb_pending & ~prefetch_request & unload_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      read_prefetch <= 1'b0;
      read_unload <= 1'b0;
      nx_mem_valid <= 1'b0;
      unload_rvalid <= 1'b0;
    end else begin
      mem_ce <= write_grant | prefetch_grant | unload_grant;
      mem_we <= write_grant;
      read_prefetch <= prefetch_grant;
      read_unload <= unload_grant;
      nx_mem_valid <= read_prefetch;
      unload_rvalid <= read_unload;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      mem_addr <= {column_of[wb_buffer], wb_next_half};
    end else if (prefetch_grant) begin
      mem_addr <= {upcoming_column, prefetch_count[0]};
    end else begin
      mem_addr <= unload_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      wb_sel <= wb_buffer;
      wb_half <= wb_next_half;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= prefetch_count[0];
    nx_mem_half <= read_half;
  end

endmodule

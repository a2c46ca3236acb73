// Clock gate watcher

module gate_watch (
  input logic gated_clock
);

  int number;

  // Register this gate with the testbench
  initial begin
    number = lastovo_tb.gate_names.size();
    lastovo_tb.gate_names.push_back($sformatf("%m"));
    lastovo_tb.gate_edges.push_back(0);
    lastovo_tb.gate_last_edge.push_back(-1.0);
  end

  // Count the gated edges and note the clk edge of each
  always @(posedge gated_clock) begin
    lastovo_tb.gate_edges[number]++;
    lastovo_tb.gate_last_edge[number] = lastovo_tb.clk_rise_time;
  end

endmodule

// Watch every clock gate cell, which keeps its name in the netlists
bind ICGx2_ASAP7_75t_L gate_watch u_gate_watch (.gated_clock(GCLK));

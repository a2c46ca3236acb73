diff --git a/tb/README.rst b/tb/README.rst
index 99f9eb2..4dfffb0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,9 +3,10 @@ Testbench
 
 ``tb/lastovo_tb.sv`` is the self-checking top-level testbench of ``lastovo``. It drives the
 design through its ports alone, as instance ``dut`` with its default parameters, and compares
-every payload beat and the status of every codeword with the test cases in ``tests/cases/``,
-which the reference model produced, or with the bench's own decoder where a run changes a
-codeword or its configuration. It was written from the interface description and the
+every payload beat, the status and the corrected-bit count of every codeword with the test cases
+in ``tests/cases/`` (or in the folder that ``+cases=DIR`` names, as the sign-off runs of the
+patched copy do), which the reference model produced, or with the bench's own decoder where a
+run changes a codeword or its configuration. It was written from the interface description and the
 specification, not from the RTL.
 
 Each run is one plusargs entry of the bench in ``design.json``. A run prints its progress,
@@ -43,6 +44,17 @@ follows both streams and checks, at every rising edge:
   ``stat_busy`` and the other ``stat_*`` outputs are 0 from just after edge A + 3;
 * no control output is unknown once the reset has acted.
 
+A reader process reads ``CORRECTED`` twice for every codeword: once its first payload beat has
+been seen, and again once the next codeword has been loaded and is decoding, when the register
+must still hold the count. The monitor keeps each change of ``CORRECTED`` with the ``clk`` edge
+that makes it: the stop, 6 edges before the first payload beat, with the count from the case, and
+edge A + 3 of a core reset, with 0. A read must return the value at one of the edges from its
+request to its acknowledge, so a read across a stop or a reset may return either value. The test
+and the reader share the register port. The reader goes first when both wait, and a test section
+that resets the port or places its handshakes in time holds the port from start to end. The
+reader draws the values that it leaves on the request inputs from its own random sequence, so it
+does not move the patterns of the runs. A run prints how many reads it checked.
+
 A second monitor on ``reg_clk`` checks that every access gets exactly one ``reg_ack``, that
 ``reg_rdata`` is 0 while ``reg_ack`` is low and stable while it is high, and that both are 0 from
 just after edge A + 1 of a register-port reset to just after edge B + 2. An access raised before
@@ -84,16 +96,16 @@ in the bench as a reach inside the design, so its runs have no watcher. They pri
 rule not checked: this build has no gate watcher``, and the rule is checked by the bench runner
 alone.
 
-The bench keeps its own copy of the writable registers and of the counters ``CODEWORDS``,
-``FAILURES`` and ``ITERATIONS``, and compares them with the registers at the end of each run
-and after each reset.
+The bench keeps its own copy of the writable registers, of the counters ``CODEWORDS``,
+``FAILURES`` and ``ITERATIONS`` and of ``CORRECTED``, and compares them with the registers at
+the end of each run and after each reset.
 
 The bench also holds its own decoder, written from the specification: the initialization during
 load, the column update in schedule order and the stop rules. It takes the base matrix from
 ``lastovo_code_pkg`` and the column order from ``lastovo_sched_pkg``. Before it is used, it decodes
 every codeword of the loaded case with the stored configuration and must reproduce the stored
-payload and status. A run that decodes a codeword with a configuration that no case holds takes
-the expected payload and status from it.
+payload, status and corrected-bit count. A run that decodes a codeword with a configuration that
+no case holds takes the expected payload, status and count from it.
 
 Clocks and the register-port crossing
 -------------------------------------
@@ -138,13 +150,15 @@ Run                       What it does
 ``backpressure``          Four workload codewords with input gaps in 35% of cycles, some long,
                           and ``out_ready`` high in 30 to 80% of cycles with stalls of up to
                           400 cycles. ``+seed`` picks the pattern.
-``registers``             Reads all 256 addresses after reset, writes patterns to each
-                          writable register, writes every read-only and unlisted address, and
-                          then decodes case ``config`` with each codeword's LLR table, offset
-                          and limits written before its first beat. Codewords 0 to 2 are then
-                          decoded again with the two-level LLR tables ``0xEEEE2222``,
-                          ``0xCCCC4444`` and ``0xFFFF1111``, OFFSET 1, 2 and 0, MAX_ITER 8 and
-                          GIVE_UP 3, and checked against the bench's decoder.
+``registers``             Reads all 256 addresses after reset, ``REVISION`` among them, writes
+                          patterns to each writable register, writes every read-only and
+                          unlisted address, and then decodes case ``config`` with each
+                          codeword's LLR table, offset and limits written before its first
+                          beat. Codewords 0 to 2 are then decoded again with the two-level LLR
+                          tables ``0xEEEE2222``, ``0xCCCC4444`` and ``0xFFFF1111``, OFFSET 1, 2
+                          and 0, MAX_ITER 8 and GIVE_UP 3, and checked against the bench's
+                          decoder. Last, eight probe decodes find the clk edge at which
+                          ``CORRECTED`` changes and compare it with ``LAST_STATUS``.
 ``midwrite``              Case ``config`` with the next codeword's configuration written
                           during the load or the decode of the one before, alternately. Each
                           codeword must decode with its own configuration, and a read during a
@@ -270,6 +284,17 @@ The interface description leaves a few points to the bench, which were settled a
   by that last residue of the first iteration, so the judgement after it must count their checks
   as satisfied, and the give-up window must start there. The column and the residue follow from
   ``lastovo_sched_pkg`` and the lane count.
+* The probe decodes of ``registers`` alternate codewords 0 and 2 of case ``limits``, which
+  differ in status and in count (0 at MAX_ITER 0, 291 after one iteration). A read is performed a
+  fixed number of ``clk`` edges after the ``clk`` cycle in which the ``reg_clk`` edge that takes
+  it (edge R) falls, at any phase, and each codeword stops a fixed number of edges after its
+  first beat. The bench measures that number on a first decode of each codeword. It knows the
+  ``reg_clk`` edges ahead, so it offers the first beat at the first ``clk`` edge for which an
+  edge R falls the wanted number of edges (the lead) before the stop, which it takes from
+  ``stat_*``, and raises the request just before that edge R. Halving the lead between 0 and
+  the acknowledge latency gives the longest lead at which ``LAST_STATUS`` returns the new status
+  (2 edges). ``CORRECTED`` must return the new count at that lead and the old count at one edge
+  more.
 * ``mixed_pair`` takes the codeword of case ``limits`` with MAX_ITER 1 and one iteration, and
   runs it with GIVE_UP 0. The case stores it with a GIVE_UP other than 1, which cannot stop a
   decode at its first judgement, so the expected result is the same.
diff --git a/tb/lastovo_tb.sv b/tb/lastovo_tb.sv
index 56d68a0..3de3ebe 100644
--- a/tb/lastovo_tb.sv
+++ b/tb/lastovo_tb.sv
@@ -26,6 +26,8 @@ module lastovo_tb;
   localparam logic [7:0] ADDR_ITERATIONS = 8'h0A;
   localparam logic [7:0] ADDR_DEC_CYCLES = 8'h0B;
   localparam logic [7:0] ADDR_LAST_STATUS = 8'h0C;
+  localparam logic [7:0] ADDR_CORRECTED = 8'h0D;
+  localparam logic [7:0] ADDR_REVISION = 8'h0E;
 
   // Register reset values
   localparam logic [31:0] ID_VALUE = 32'h4C445043;
@@ -33,6 +35,7 @@ module lastovo_tb;
   localparam logic [31:0] OFFSET_RESET = 32'h1;
   localparam logic [31:0] MAX_ITER_RESET = 32'h10;
   localparam logic [31:0] GIVE_UP_RESET = 32'h4;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
 
   // Ports
   logic clk;
@@ -119,6 +122,7 @@ module lastovo_tb;
   logic [64:0] case_out [MAX_WORDS * OUT_BEATS];
   logic [32:0] case_cfg [MAX_WORDS * 4];
   logic [32:0] case_stat [MAX_WORDS];
+  logic [32:0] case_corr [MAX_WORDS];
   logic [32:0] case_frame [MAX_WORDS];
   logic [32:0] case_info [2];
   logic [32:0] timing [4];
@@ -221,6 +225,25 @@ module lastovo_tb;
   logic [31:0] shadow_max_iter;
   logic [31:0] shadow_give_up;
 
+  // Register port shared by the test and the CORRECTED reader
+  int port_test_depth;
+  bit port_reader_waiting;
+  bit port_reader_active;
+  logic [31:0] reader_random_state;
+
+  // CORRECTED as the ports show it
+  // Each change is kept with the clk edge that makes it: the stop, 6 edges before the first payload
+  // beat, or edge A + 3 of a core reset. A read may return the value at any edge after its request
+  // and up to its acknowledge.
+  logic [31:0] expect_corrected;
+  int corrected_cycles [$];
+  logic [31:0] corrected_values [$];
+  string corrected_reads [$];
+  int corrected_pending;
+  int corrected_checked;
+  int first_beat_cycle;
+  int status_change_cycle;
+
   // Register-port reset sequence seen at the ports
   bit port_sequence;
   bit port_power_on;
@@ -278,6 +301,14 @@ module lastovo_tb;
   bit model_sec [CHECKS];
   bit model_sgn [CHECKS];
   bit model_par [CHECKS];
+  int model_corrected;
+
+  // Base matrix and schedule of the bench decoder, unpacked
+  int model_check_base [BLOCK_COLUMNS][4];
+  int model_shift [BLOCK_COLUMNS][4];
+  int model_ordinal [BLOCK_COLUMNS][4];
+  int model_order [BLOCK_COLUMNS];
+  bit model_tables_ready = 1'b0;
 
   // Report one error
   task automatic error(input string message);
@@ -435,6 +466,8 @@ module lastovo_tb;
       after_a = core_fall_edges - int'(core_fall_late);
       after_b = core_rise_edges - int'(core_rise_late);
       abandon_due = core_sequence && after_a < 2;
+      if (core_sequence && after_a == 4)
+        corrected_change(clk_cycle, '0);
       gate_expect_edge(after_a, after_b);
       load_before = load_state;
       payload_before = payload_seen;
@@ -626,6 +659,7 @@ module lastovo_tb;
           error($sformatf("status changed from %h to %h outside a decode stop", status_prev, status_now));
         else begin
           status_changes++;
+          status_change_cycle = clk_cycle;
           if (status_changes > 1)
             error($sformatf("status changed %0d times in one decode", status_changes));
         end
@@ -641,6 +675,7 @@ module lastovo_tb;
     if (in_valid === 1'b1 && in_ready === 1'b1) begin
       if (load_state == 0) begin
         load_state = 1;
+        first_beat_cycle = clk_cycle;
         active_word = sender_word;
         in_beat = 0;
         out_beat = 0;
@@ -653,8 +688,11 @@ module lastovo_tb;
         error($sformatf("beat %0d of codeword %0d taken, the monitor expected beat %0d of codeword %0d",
                         sender_beat, sender_word, in_beat, active_word));
       in_beat++;
-      if (in_last === 1'b1 || in_beat == IN_BEATS)
+      if (in_last === 1'b1 || in_beat == IN_BEATS) begin
         load_state = 2;
+        if (!core_sequence)
+          corrected_read_later($sformatf("while codeword %0d of %s decodes", active_word, case_name));
+      end
     end
 
     // Check the payload
@@ -663,6 +701,10 @@ module lastovo_tb;
         error("out_valid is high with no decoded codeword in the block");
       end else begin
         index = active_word * OUT_BEATS + out_beat;
+        if (!payload_seen && !core_sequence) begin
+          corrected_change(clk_cycle - 6, case_corr[active_word][31:0]);
+          corrected_read_later($sformatf("after codeword %0d of %s", active_word, case_name));
+        end
         payload_seen = 1'b1;
         if (out_data !== case_out[index][63:0]) begin
           if (data_mismatches < 3)
@@ -714,6 +756,51 @@ module lastovo_tb;
       note($sformatf("codeword %0d of %s out, %s", active_word, case_name, status_text(status[22:0])));
   endtask
 
+  // Record a change of CORRECTED at a clk edge
+  task automatic corrected_change(input int cycle, input logic [31:0] value);
+    expect_corrected = value;
+    corrected_cycles.push_back(cycle);
+    corrected_values.push_back(value);
+    if (corrected_cycles.size() > 16) begin
+      void'(corrected_cycles.pop_front());
+      void'(corrected_values.pop_front());
+    end
+  endtask
+
+  // Ask the reader for a read of CORRECTED
+  task automatic corrected_read_later(input string what);
+    corrected_reads.push_back(what);
+    corrected_pending++;
+  endtask
+
+  // Judge a read of CORRECTED by the values it may return
+  task automatic check_corrected_read(input logic [31:0] value, input int raise_cycle, input int ack_cycle,
+                                      input string what);
+    logic [31:0] old_value;
+    int latest;
+    bit allowed;
+    string listed;
+    old_value = '0;
+    latest = -1;
+    foreach (corrected_cycles[i]) begin
+      if (corrected_cycles[i] <= raise_cycle && corrected_cycles[i] >= latest) begin
+        old_value = corrected_values[i];
+        latest = corrected_cycles[i];
+      end
+    end
+    allowed = value === old_value;
+    listed = $sformatf("%0d", old_value);
+    foreach (corrected_cycles[i]) begin
+      if (corrected_cycles[i] > raise_cycle && corrected_cycles[i] <= ack_cycle) begin
+        allowed |= value === corrected_values[i];
+        listed = {listed, $sformatf(" or %0d", corrected_values[i])};
+      end
+    end
+    corrected_checked++;
+    if (!allowed)
+      error($sformatf("CORRECTED reads %0d %s, expected %s", value, what, listed));
+  endtask
+
   // Register port monitor
   always @(posedge reg_clk) begin : reg_monitor
     bit low;
@@ -905,11 +992,19 @@ module lastovo_tb;
     #(reg_skew);
   endtask
 
-  // Load a case from tests/cases
+  // Find the case folder, tests/cases unless +cases names another
+  function automatic string case_folder();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    return folder;
+  endfunction
+
+  // Load a case from the case folder
   task automatic load_case(input string name);
     string base;
     int words;
-    base = {"tests/cases/", name};
+    base = {case_folder(), "/", name};
     case_name = name;
     case_words = 0;
 
@@ -919,6 +1014,7 @@ module lastovo_tb;
     foreach (case_out[i]) case_out[i] = {1'b1, 64'b0};
     foreach (case_cfg[i]) case_cfg[i] = {1'b1, 32'b0};
     foreach (case_stat[i]) case_stat[i] = {1'b1, 32'b0};
+    foreach (case_corr[i]) case_corr[i] = {1'b1, 32'b0};
     foreach (case_frame[i]) case_frame[i] = {1'b1, 32'b0};
     foreach (case_info[i]) case_info[i] = {1'b1, 32'b0};
 
@@ -937,6 +1033,7 @@ module lastovo_tb;
     $readmemh({base, ".out.hex"}, case_out);
     $readmemh({base, ".cfg.hex"}, case_cfg);
     $readmemh({base, ".stat.hex"}, case_stat);
+    $readmemh({base, ".corr.hex"}, case_corr);
     $readmemh({base, ".frame.hex"}, case_frame);
 
     // Check the line counts
@@ -944,6 +1041,7 @@ module lastovo_tb;
     check_lines({base, ".out.hex"}, count_read_out(), words * OUT_BEATS);
     check_lines({base, ".cfg.hex"}, count_read_cfg(), words * 4);
     check_lines({base, ".stat.hex"}, count_read_stat(), words);
+    check_lines({base, ".corr.hex"}, count_read_corr(), words);
     check_lines({base, ".frame.hex"}, count_read_frame(), words);
 
     // Check the frame entries
@@ -976,6 +1074,11 @@ module lastovo_tb;
     return MAX_WORDS;
   endfunction
 
+  function automatic int count_read_corr();
+    foreach (case_corr[i]) if (case_corr[i][32]) return i;
+    return MAX_WORDS;
+  endfunction
+
   function automatic int count_read_frame();
     foreach (case_frame[i]) if (case_frame[i][32]) return i;
     return MAX_WORDS;
@@ -990,9 +1093,9 @@ module lastovo_tb;
   // Load the schedule's iteration times
   task automatic load_timing();
     foreach (timing[i]) timing[i] = {1'b1, 32'b0};
-    $readmemh("tests/cases/timing.hex", timing);
+    $readmemh({case_folder(), "/timing.hex"}, timing);
     if (timing[0][32] || timing[1][32] || timing[2][32]) begin
-      error("tests/cases/timing.hex is missing or holds fewer than 3 lines");
+      error({case_folder(), "/timing.hex is missing or holds fewer than 3 lines"});
       iteration_time = 0;
       return;
     end
@@ -1005,6 +1108,22 @@ module lastovo_tb;
     return case_cfg[word * 4 + field][31:0];
   endfunction
 
+  // Unpack the package tables once
+  // Indexing the wide packed constants in the inner loop took half of the decoder's time.
+  function automatic void model_tables();
+    if (model_tables_ready)
+      return;
+    for (int b = 0; b < BLOCK_COLUMNS; b++) begin
+      for (int g = 0; g < 4; g++) begin
+        model_check_base[b][g] = CIRCULANT * (4 * g + int'(lastovo_code_pkg::CODE_ROW[b][g]));
+        model_shift[b][g] = int'(lastovo_code_pkg::CODE_SHIFT[b][g]);
+        model_ordinal[b][g] = int'(lastovo_code_pkg::CODE_ORD[b][g]);
+      end
+      model_order[b] = int'(lastovo_sched_pkg::SCHED_COL[b]);
+    end
+    model_tables_ready = 1'b1;
+  endfunction
+
   // Process one block column in the bench's decoder
   // Each check of a group meets the column once, so the variables may update the summaries one
   // after the other.
@@ -1023,9 +1142,8 @@ module lastovo_tb;
       total = model_llr[v];
       for (int g = 0; g < 4; g++) begin
         int m;
-        check[g] = CIRCULANT * (4 * g + int'(lastovo_code_pkg::CODE_ROW[b][g]))
-                 + (j + int'(lastovo_code_pkg::CODE_SHIFT[b][g])) % CIRCULANT;
-        own[g] = int'(lastovo_code_pkg::CODE_ORD[b][g]);
+        check[g] = model_check_base[b][g] + (j + model_shift[b][g]) % CIRCULANT;
+        own[g] = model_ordinal[b][g];
         if (init) begin
           if (own[g] == 0) begin
             model_min[check[g]] = 15;
@@ -1117,6 +1235,7 @@ module lastovo_tb;
     bit converged;
     bit gave_up;
     bit frame_error;
+    model_tables();
     last = int'(case_frame[word][9:0]);
     frame_error = case_frame[word][12] || last != IN_BEATS - 1;
 
@@ -1158,10 +1277,15 @@ module lastovo_tb;
       if (iteration >= max_iter)
         break;
       for (int p = 0; p < BLOCK_COLUMNS; p++)
-        model_column(int'(lastovo_sched_pkg::SCHED_COL[p]), 1'b0, offset);
+        model_column(model_order[p], 1'b0, offset);
       iteration++;
       count = model_unsatisfied();
     end
+
+    // Count the hard decisions that differ from the read's
+    model_corrected = 0;
+    for (int v = 0; v < VARIABLES; v++)
+      model_corrected += int'(model_hard[v] != (model_llr[v] < 0));
     return {frame_error, gave_up, converged, 12'(count), 8'(iteration)};
   endfunction
 
@@ -1211,9 +1335,9 @@ module lastovo_tb;
       for (int beat = 0; beat < OUT_BEATS; beat++)
         if (model_beat(beat) !== case_out[k * OUT_BEATS + beat][63:0])
           differing++;
-      if (status !== case_stat[k][22:0] || differing != 0)
-        error($sformatf("bench decoder on codeword %0d of %s: status %h, %0d payload beats differ from the case",
-                        k, case_name, status, differing));
+      if (status !== case_stat[k][22:0] || differing != 0 || model_corrected != int'(case_corr[k][31:0]))
+        error($sformatf("bench decoder on codeword %0d of %s: status %h, %0d corrected, %0d payload beats differ from the case",
+                        k, case_name, status, model_corrected, differing));
     end
     note($sformatf("bench decoder agrees with the %0d codewords of %s", case_words, case_name));
   endtask
@@ -1230,8 +1354,9 @@ module lastovo_tb;
     for (int beat = 0; beat < OUT_BEATS; beat++)
       case_out[word * OUT_BEATS + beat] = {1'b0, model_beat(beat)};
     case_stat[word] = {10'b0, status};
-    note($sformatf("codeword %0d with LLR_TABLE %h, OFFSET %0d, MAX_ITER %0d, GIVE_UP %0d: the bench decoder gives %s",
-                   word, llr_table, offset, max_iter, give_up, status_text(status)));
+    case_corr[word] = {1'b0, 32'(model_corrected)};
+    note($sformatf("codeword %0d with LLR_TABLE %h, OFFSET %0d, MAX_ITER %0d, GIVE_UP %0d: the bench decoder gives %s, %0d corrected",
+                   word, llr_table, offset, max_iter, give_up, status_text(status), model_corrected));
   endtask
 
   // Raise a register request
@@ -1331,13 +1456,81 @@ module lastovo_tb;
   // Lower the request and move the other request inputs, which may change once reg_ack is high
   task automatic reg_lower();
     logic [31:0] noise;
+    logic [31:0] data;
     noise = random32();
+    data = random32();
+    reg_drop(noise, data);
+  endtask
+
+  // Drop the request with the other inputs moved to given values
+  task automatic reg_drop(input logic [31:0] noise, input logic [31:0] data);
     reg_req = 1'b0;
     reg_we = noise[31];
     reg_addr = noise[7:0];
-    reg_wdata = random32();
+    reg_wdata = data;
   endtask
 
+  // Take the register port for the test
+  // The claims nest. The reader goes first when it waits, and a test section that resets the port
+  // or places its handshakes holds the port throughout.
+  task automatic port_claim();
+    if (port_test_depth == 0) begin
+      while (port_reader_waiting || port_reader_active)
+        @(port_reader_waiting or port_reader_active);
+    end
+    port_test_depth++;
+  endtask
+
+  task automatic port_release();
+    port_test_depth--;
+  endtask
+
+  // Draw a number for the reader, apart from the test's draws
+  function automatic logic [31:0] reader_random();
+    reader_random_state ^= reader_random_state << 13;
+    reader_random_state ^= reader_random_state >> 17;
+    reader_random_state ^= reader_random_state << 5;
+    return reader_random_state;
+  endfunction
+
+  // Read CORRECTED for the reader and judge the value
+  task automatic read_corrected(input string what);
+    int edges;
+    int raise_cycle;
+    int ack_cycle;
+    logic [31:0] value;
+    logic [31:0] ignored;
+    port_reader_waiting = 1'b1;
+    while (port_test_depth != 0)
+      @(port_test_depth);
+    port_reader_active = 1'b1;
+    port_reader_waiting = 1'b0;
+    @(posedge reg_clk);
+    #(reg_skew);
+    raise_cycle = clk_cycle;
+    reg_raise(1'b0, ADDR_CORRECTED, '0);
+    reg_wait_ack(1'b1, 100, edges, value);
+    ack_cycle = clk_cycle;
+    reg_drop(reader_random(), reader_random());
+    reg_wait_ack(1'b0, 100, edges, ignored);
+    port_reader_active = 1'b0;
+
+    // Judge once the monitor has seen any stop up to the acknowledge
+    clk_edges(8);
+    check_corrected_read(value, raise_cycle, ack_cycle, what);
+  endtask
+
+  // CORRECTED reader
+  initial begin : corrected_reader
+    wait (setup_done);
+    forever begin
+      wait (corrected_pending != 0);
+      read_corrected(corrected_reads[0]);
+      void'(corrected_reads.pop_front());
+      corrected_pending--;
+    end
+  end
+
   // Wait for reg_ack at reg_clk edges
   task automatic reg_wait_ack(input logic level, input int limit, output int edges, output logic [31:0] rdata);
     edges = 0;
@@ -1361,12 +1554,14 @@ module lastovo_tb;
   task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
     int edges;
     logic [31:0] ignored;
+    port_claim();
     @(posedge reg_clk);
     #(reg_skew);
     reg_raise(we, addr, wdata);
     reg_wait_ack(1'b1, 100, edges, rdata);
     reg_lower();
     reg_wait_ack(1'b0, 100, edges, ignored);
+    port_release();
   endtask
 
   // Write a register and keep the bench's copy
@@ -1416,6 +1611,8 @@ module lastovo_tb;
       ADDR_OFFSET: return shadow_offset;
       ADDR_MAX_ITER: return shadow_max_iter;
       ADDR_GIVE_UP: return shadow_give_up;
+      ADDR_CORRECTED: return expect_corrected;
+      ADDR_REVISION: return REVISION_VALUE;
       default: return '0;
     endcase
   endfunction
@@ -1451,6 +1648,7 @@ module lastovo_tb;
     reg_check(ADDR_CODEWORDS, expect_codewords[31:0], {what, ", CODEWORDS"});
     reg_check(ADDR_FAILURES, expect_failures[31:0], {what, ", FAILURES"});
     reg_check(ADDR_ITERATIONS, expect_iterations[31:0], {what, ", ITERATIONS"});
+    reg_check(ADDR_CORRECTED, expect_corrected, {what, ", CORRECTED"});
   endtask
 
   // Check LAST_STATUS against a codeword
@@ -1463,6 +1661,7 @@ module lastovo_tb;
     expect_codewords = 0;
     expect_failures = 0;
     expect_iterations = 0;
+    expect_corrected = '0;
     shadow_reset();
   endtask
 
@@ -1670,14 +1869,15 @@ module lastovo_tb;
     logic [31:0] value;
     logic [31:0] patterns [4];
     logic [7:0] writable [4];
-    logic [7:0] read_only [6];
+    logic [7:0] read_only [8];
     logic [31:0] hard_reads [3];
     logic [31:0] hard_offsets [3];
     patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
     hard_reads = '{32'hEEEE2222, 32'hCCCC4444, 32'hFFFF1111};
     hard_offsets = '{32'd1, 32'd2, 32'd0};
     writable = '{ADDR_LLR_TABLE, ADDR_OFFSET, ADDR_MAX_ITER, ADDR_GIVE_UP};
-    read_only = '{ADDR_ID, ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS};
+    read_only = '{ADDR_ID, ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS,
+                  ADDR_CORRECTED, ADDR_REVISION};
     load_case("config");
     power_on(1'b1);
 
@@ -1707,7 +1907,7 @@ module lastovo_tb;
     // Write every unmapped address, then read all of them
     note("writing the unmapped addresses");
     for (int a = 0; a < 256; a++) begin
-      if (a > 4 && !(a >= 8 && a <= 12))
+      if (a > 4 && !(a >= 8 && a <= 14))
         reg_write(a[7:0], 32'hFFFFFFFF ^ (a << 3));
     end
     for (int a = 0; a < 256; a++)
@@ -1734,6 +1934,203 @@ module lastovo_tb;
       check_last_status(i);
     end
     check_counters("after the two-level tables");
+
+    test_corrected_edge();
+  endtask
+
+  // Count the clk edges up to a time, which may lie ahead
+  function automatic int cycle_at(input real at);
+    longint last_ps;
+    longint at_ps;
+    last_ps = longint'(clk_rise_time * 1000.0 + 0.5);
+    at_ps = longint'(at * 1000.0 + 0.5);
+    return clk_cycle + int'((at_ps - last_ps) / (2 * clk_half_ps));
+  endfunction
+
+  // Time of the first rising reg_clk edge after a time
+  function automatic real reg_edge_after(input real at);
+    longint first_ps;
+    longint at_ps;
+    longint period_ps;
+    first_ps = longint'(reg_rise_time * 1000.0 + 0.5);
+    at_ps = longint'(at * 1000.0 + 0.5);
+    period_ps = 2 * reg_half_ps;
+    return (first_ps + ((at_ps - first_ps) / period_ps + 1) * period_ps) / 1000.0;
+  endfunction
+
+  // Tell whether a rising reg_clk edge falls in a clk cycle that lies ahead
+  function automatic bit reg_edge_in_cycle(input int cycle);
+    real cycle_start;
+    cycle_start = clk_rise_time + (cycle - clk_cycle) * clk_period;
+    return cycle_at(reg_edge_after(cycle_start)) == cycle;
+  endfunction
+
+  // Raise a read just before the reg_clk edge that falls in a clk cycle
+  // The request is taken at that edge (edge R), so the core side performs the read a fixed number of
+  // clk edges after the cycle, whatever the phase of reg_clk.
+  task automatic probe_read(input logic [7:0] addr, input int cycle, output logic [31:0] value);
+    int edges;
+    logic [31:0] ignored;
+    while (cycle_at(reg_edge_after($realtime)) < cycle) begin
+      @(posedge reg_clk);
+      #(reg_skew);
+    end
+    if (cycle_at(reg_edge_after($realtime)) != cycle)
+      error($sformatf("probe: no reg_clk edge in clk cycle %0d, the next is in %0d",
+                      cycle, cycle_at(reg_edge_after($realtime))));
+    if (reg_edge_after($realtime) - $realtime < reg_skew)
+      error("probe: the request would be raised within reg_skew of edge R");
+    reg_raise(1'b0, addr, '0);
+    reg_wait_ack(1'b1, 100, edges, value);
+    reg_lower();
+    reg_wait_ack(1'b0, 100, edges, ignored);
+  endtask
+
+  // Decode a codeword and read a register a number of clk edges before the edge that stops it
+  // The stop is taken from stat_*, which the monitor sees change one edge after it. The first beat
+  // is placed so that a reg_clk edge falls in the clk cycle that many edges before the stop, as the
+  // decode time measured on an earlier decode of the codeword predicts. With no lead, the decode
+  // time is measured and nothing is read.
+  task automatic probe_decode(input int word, input logic [7:0] addr, input int lead, inout int decode_edges,
+                              output logic [31:0] value);
+    int wanted;
+    int raise_cycle;
+    int stop_cycle;
+    value = '0;
+    raise_cycle = -1;
+    apply_cfg(word);
+    port_claim();
+    clk_edges(4);
+
+    // Place the first beat
+    if (lead >= 0) begin
+      while (!reg_edge_in_cycle(clk_cycle + 1 + decode_edges - lead))
+        clk_edges(1);
+      wanted = clk_cycle + 1;
+    end
+    fork
+      send_word(word, 0);
+      begin
+        if (lead >= 0) begin
+          wait (load_state != 0);
+          if (first_beat_cycle != wanted)
+            error($sformatf("probe: first beat taken at clk edge %0d, expected %0d", first_beat_cycle, wanted));
+          raise_cycle = first_beat_cycle + decode_edges - lead;
+          @(posedge reg_clk);
+          #(reg_skew);
+          probe_read(addr, raise_cycle, value);
+        end
+      end
+    join
+    wait_words(words_done + 1, word_limit(word));
+    port_release();
+
+    // Check the stop against the prediction
+    stop_cycle = status_change_cycle - 1;
+    if (stop_cycle <= first_beat_cycle)
+      error($sformatf("probe: stat_* did not change for codeword %0d of %s", word, case_name));
+    else if (lead < 0)
+      decode_edges = stop_cycle - first_beat_cycle;
+    else if (stop_cycle != first_beat_cycle + decode_edges || stop_cycle - raise_cycle != lead)
+      error($sformatf("probe: the stop came %0d edges after the first beat and %0d after the read, expected %0d and %0d",
+                      stop_cycle - first_beat_cycle, stop_cycle - raise_cycle, decode_edges, lead));
+  endtask
+
+  // Tell whether a probe read returned the value before or after the stop
+  task automatic probe_saw_stop(input logic [7:0] addr, input int word, input int old_word,
+                                input logic [31:0] value, input int lead, output bit seen);
+    logic [31:0] new_value;
+    logic [31:0] old_value;
+    string name;
+    name = addr == ADDR_CORRECTED ? "CORRECTED" : "LAST_STATUS";
+    new_value = addr == ADDR_CORRECTED ? case_corr[word][31:0] : {9'b0, case_stat[word][22:0]};
+    old_value = addr == ADDR_CORRECTED ? case_corr[old_word][31:0] : {9'b0, case_stat[old_word][22:0]};
+    if (value !== new_value && value !== old_value)
+      error($sformatf("probe: %s read %0d edges before the stop returned %h, neither %h before it nor %h after it",
+                      name, lead, value, old_value, new_value));
+    seen = value === new_value;
+  endtask
+
+  // Compare the edge at which CORRECTED changes with that of LAST_STATUS and stat_*
+  // A read is performed a fixed number of clk edges after the clk cycle of the reg_clk edge that
+  // takes it, at any phase of reg_clk. Probe decodes find the longest lead before the stop at which a
+  // LAST_STATUS read still returns the new value, by halving. CORRECTED must return the new value
+  // at that lead and the old one at the next, so it changes at that same edge and holds until it.
+  task automatic test_corrected_edge();
+    int words [2];
+    int decode_edges [2];
+    int latency;
+    int raise_cycle;
+    int edges;
+    int next;
+    int low;
+    int high;
+    int middle;
+    int errors_before;
+    bit seen;
+    logic [31:0] value;
+    logic [31:0] ignored;
+    errors_before = errors;
+    load_case("limits");
+    words = '{0, 2};
+    if (word_cfg(0, 2) != 0 || word_cfg(2, 2) != 1 || case_corr[0][31:0] != 0 || case_corr[2][31:0] == 0
+        || case_stat[0][22:0] == case_stat[2][22:0]) begin
+      error("probe: codewords 0 and 2 of the limits case no longer differ in status and count");
+      return;
+    end
+    // Measure the clk edges from the edge that takes a request to its acknowledge
+    port_claim();
+    @(posedge reg_clk);
+    #(reg_skew);
+    raise_cycle = cycle_at(reg_edge_after($realtime));
+    reg_raise(1'b0, ADDR_LAST_STATUS, '0);
+    reg_wait_ack(1'b1, 100, edges, value);
+    latency = clk_cycle - raise_cycle;
+    reg_lower();
+    reg_wait_ack(1'b0, 100, edges, ignored);
+    port_release();
+    note($sformatf("probe: a read acknowledged up to %0d clk edges after the reg_clk edge that takes it", latency));
+
+    // Measure the decode times
+    foreach (words[i]) begin
+      decode_edges[i] = -1;
+      probe_decode(words[i], ADDR_LAST_STATUS, -1, decode_edges[i], value);
+      note($sformatf("probe: codeword %0d stops %0d clk edges after its first beat", words[i], decode_edges[i]));
+    end
+
+    // Halve the leads for LAST_STATUS
+    // A read requested at the stop returns the new value, and one acknowledged before it the old.
+    low = 0;
+    high = latency + 1;
+    next = 0;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      probe_decode(words[next], ADDR_LAST_STATUS, middle, decode_edges[next], value);
+      probe_saw_stop(ADDR_LAST_STATUS, words[next], words[1 - next], value, middle, seen);
+      if (seen)
+        low = middle;
+      else
+        high = middle;
+      next = 1 - next;
+    end
+    note($sformatf("probe: LAST_STATUS shows the stop to a read requested %0d clk edges before it, not %0d",
+                   low, low + 1));
+
+    // Read CORRECTED at both sides of that lead
+    probe_decode(words[next], ADDR_CORRECTED, low, decode_edges[next], value);
+    probe_saw_stop(ADDR_CORRECTED, words[next], words[1 - next], value, low, seen);
+    if (!seen)
+      error($sformatf("CORRECTED read %0d clk edges before the stop returned %0d from before it, LAST_STATUS the new value",
+                      low, value));
+    next = 1 - next;
+    probe_decode(words[next], ADDR_CORRECTED, low + 1, decode_edges[next], value);
+    probe_saw_stop(ADDR_CORRECTED, words[next], words[1 - next], value, low + 1, seen);
+    if (seen)
+      error($sformatf("CORRECTED read %0d clk edges before the stop returned %0d from after it, LAST_STATUS the old value",
+                      low + 1, value));
+    if (errors == errors_before)
+      note("probe: CORRECTED changes at the edge of LAST_STATUS and stat_*");
+    check_counters("after the probe decodes");
   endtask
 
   // Run: midwrite
@@ -1880,15 +2277,17 @@ module lastovo_tb;
       ADDR_OFFSET: return OFFSET_RESET;
       ADDR_MAX_ITER: return MAX_ITER_RESET;
       ADDR_GIVE_UP: return GIVE_UP_RESET;
+      ADDR_REVISION: return REVISION_VALUE;
       default: return '0;
     endcase
   endfunction
 
   // Check that every listed register reads its reset value
   task automatic check_reset_registers(input string what);
-    logic [7:0] listed [10];
+    logic [7:0] listed [12];
     listed = '{ADDR_ID, ADDR_LLR_TABLE, ADDR_OFFSET, ADDR_MAX_ITER, ADDR_GIVE_UP,
-               ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS};
+               ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES, ADDR_LAST_STATUS,
+               ADDR_CORRECTED, ADDR_REVISION};
     foreach (listed[i])
       reg_check(listed[i], reset_value(listed[i]), what);
   endtask
@@ -2175,6 +2574,7 @@ module lastovo_tb;
 
     // Register-port reset across one reg_clk edge while reg_ack is high
     note("register-port reset across one reg_clk edge while reg_ack is high");
+    port_claim();
     @(posedge reg_clk);
     #(reg_skew);
     reg_raise(1'b1, ADDR_MAX_ITER, 32'h2A);
@@ -2192,6 +2592,7 @@ module lastovo_tb;
     port_reset_one_edge("read held through a one-edge register-port reset", value);
     if (value !== shadow_max_iter)
       error($sformatf("read held through a one-edge register-port reset returned %h, expected %h", value, shadow_max_iter));
+    port_release();
     apply_cfg(0);
 
     // Sweep the reset over the boundary of columns 4 and 5, then over the fill of a codeword cut short there
@@ -2206,12 +2607,14 @@ module lastovo_tb;
   // Measure the reg_clk edges from a request to the first edge that sees reg_ack
   task automatic measure_ack(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output int edges);
     logic [31:0] ignored;
+    port_claim();
     @(posedge reg_clk);
     #(reg_skew);
     reg_raise(we, addr, wdata);
     reg_wait_ack(1'b1, 100, edges, ignored);
     reg_lower();
     reg_wait_ack(1'b0, 100, ignored, ignored);
+    port_release();
     if (we)
       shadow_write(addr, wdata);
   endtask
@@ -2270,6 +2673,7 @@ module lastovo_tb;
       send_word(0, 0);
       begin
         wait (load_state == 1);
+        port_claim();
 
         // Port reset before the core sees the request
         note("register-port reset before the core sees the request");
@@ -2357,6 +2761,7 @@ module lastovo_tb;
         expect_one_ack("write repeated after the port reset", value);
         shadow_write(ADDR_LLR_TABLE, 32'h0123ABCD);
         reg_check(ADDR_LLR_TABLE, shadow_llr_table, "write repeated after the port reset");
+        port_release();
       end
     join
     wait_words(1, word_limit(0));
@@ -2365,6 +2770,7 @@ module lastovo_tb;
     // Register-port reset at eight phases while reg_ack is high, then 0.075 of a period before the edge that sees it
     // Every fall comes before the first edge that sees reg_ack, so that edge is edge A and the
     // requester must see the acknowledge there.
+    port_claim();
     for (int step = 0; step < 9; step++) begin
       real fall_delay;
       real rise_phase;
@@ -2490,6 +2896,7 @@ module lastovo_tb;
     expect_one_ack("both resets, request held", value);
     shadow_write(ADDR_GIVE_UP, 32'h99);
     check_config_registers("both resets, request held");
+    port_release();
 
     // Decode after the resets
     apply_cfg(1);
@@ -2506,6 +2913,7 @@ module lastovo_tb;
 
     // Offer every port at the release of both power-on resets
     note("accesses in the first cycle after the power-on resets");
+    port_claim();
     present_first_beat(0);
     fork
       begin
@@ -2522,6 +2930,7 @@ module lastovo_tb;
           error($sformatf("ID read in the first reg_clk cycle returned %h", value));
       end
     join
+    port_release();
     wait_words(1, word_limit(0));
     check_last_status(0);
 
@@ -2529,6 +2938,7 @@ module lastovo_tb;
     // The reset is held until the front end has seen the core side leave readiness, so that the
     // request waits in the front end for the core side to become ready again.
     note("accesses in the first cycle after a core reset");
+    port_claim();
     core_reset_assert();
     clk_edges(4);
     reg_edges(3);
@@ -2549,10 +2959,12 @@ module lastovo_tb;
           error($sformatf("MAX_ITER read at the core reset release returned %h", value));
       end
     join
+    port_release();
     wait_words(words_done + 1, word_limit(1));
     check_last_status(1);
 
     // Write in the first cycle after a core reset
+    port_claim();
     core_reset_assert();
     clk_edges(4);
     @(posedge clk);
@@ -2563,6 +2975,7 @@ module lastovo_tb;
     shadow_write(ADDR_MAX_ITER, 32'h5A);
     check_config_registers("write in the first cycle after a core reset");
     reg_write(ADDR_MAX_ITER, MAX_ITER_RESET);
+    port_release();
 
     // Register-port reset alone while a codeword streams
     note("accesses in the first cycle after a register-port reset");
@@ -2570,6 +2983,7 @@ module lastovo_tb;
       send_word(0, 0);
       begin
         wait (load_state == 1 && in_beat >= 50);
+        port_claim();
         reg_rst_n = 1'b0;
         reg_edges(3);
         @(posedge reg_clk);
@@ -2586,6 +3000,7 @@ module lastovo_tb;
         reg_rst_n = 1'b1;
         reg_raise(1'b1, ADDR_GIVE_UP, 32'h4);
         expect_one_ack("write in the first cycle after a port reset", value);
+        port_release();
       end
     join
     wait_words(words_done + 1, word_limit(0));
@@ -2594,6 +3009,7 @@ module lastovo_tb;
 
     // Both resets released together
     note("accesses in the first cycle after both resets");
+    port_claim();
     core_reset_assert();
     reg_rst_n = 1'b0;
     clk_edges(6);
@@ -2612,6 +3028,7 @@ module lastovo_tb;
           error($sformatf("OFFSET read at the release of both resets returned %h", value));
       end
     join
+    port_release();
     wait_words(words_done + 1, word_limit(1));
     check_last_status(1);
     check_counters("after first_cycle");
@@ -2740,6 +3157,7 @@ module lastovo_tb;
     logic [31:0] value;
     power_on(1'b1);
     reg_check(ADDR_ID, ID_VALUE, "first access");
+    port_claim();
 
     // Measure the clk cycles from the request to the fall of reg_ack for each hold
     for (int hold = 1; hold <= 4; hold++) begin
@@ -2840,6 +3258,7 @@ module lastovo_tb;
       note($sformatf("reg_req held %0d cycles: %0d resets, write undone %0d, taken after the reset %0d, lost %0d",
                      hold, undone + taken + lost, undone, taken, lost));
     end
+    port_release();
   endtask
 
   // Watchdog
@@ -2903,6 +3322,14 @@ module lastovo_tb;
     expect_codewords = 0;
     expect_failures = 0;
     expect_iterations = 0;
+    expect_corrected = '0;
+    port_test_depth = 0;
+    port_reader_waiting = 1'b0;
+    port_reader_active = 1'b0;
+    corrected_pending = 0;
+    corrected_checked = 0;
+    first_beat_cycle = 0;
+    status_change_cycle = 0;
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     reg_req = 1'b0;
@@ -2922,6 +3349,9 @@ module lastovo_tb;
     random_state = 32'h9E3779B9 ^ seed;
     if (random_state == 0)
       random_state = 1;
+    reader_random_state = 32'h2545F491 ^ seed;
+    if (reader_random_state == 0)
+      reader_random_state = 1;
     pick_clocks();
     clk_skew = even_ps(clk_period * 0.2);
     reg_skew = even_ps(reg_period * 0.075);
@@ -2951,8 +3381,10 @@ module lastovo_tb;
       default: error($sformatf("unknown run %s", test_name));
     endcase
 
-    // Let late events show
+    // Let late events and the reader's last reads show
     clk_edges(50);
+    wait (corrected_pending == 0);
+    $display("reader checked CORRECTED in %0d reads", corrected_checked);
     report_crossing();
     if (fault_count[FAULT_OFF_EDGE] > 4)
       error($sformatf("%0d output changes off a rising clock edge in all", fault_count[FAULT_OFF_EDGE]));

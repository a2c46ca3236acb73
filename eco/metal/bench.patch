diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,9 +96,36 @@
 rule not checked: this build has no gate watcher``, and the rule is checked by the bench runner
 alone.
 
-The bench keeps its own copy of the writable registers, of the counters ``CODEWORDS``,
-``FAILURES`` and ``ITERATIONS`` and of ``CORRECTED``, and compares them with the registers at
-the end of each run and after each reset.
+The bench keeps its own copy of the writable registers and of ``CORRECTED``, and compares them
+with the registers at the end of each run and after each reset. It derives the four counters
+``CODEWORDS``, ``FAILURES``, ``ITERATIONS`` and ``DEC_CYCLES`` from the decode stops that it has
+seen and the clears and core resets since, and compares them at the same points.
+
+Clearing the counters
+---------------------
+
+A write to ``CODEWORDS`` clears the four counters at the clk edge at which the core side performs
+it, and wins over a decode that stops at that edge (interface description, Clearing the counters).
+The bench takes each stop at its clk edge, 6 edges before the first payload beat (edge P), with
+what the decode adds to the counters: 1, its failure, its iterations, and its decode cycles from
+the case's ``NAME.count.hex``. A clear is kept as a range of clk edges:
+
+* A clear raised with both sides of the register port settled is taken at the next ``reg_clk``
+  edge (edge R) and performed at the third clk edge after R, or at the third or the fourth when R
+  lies within 50 ps before a clk edge.
+* Any other clear, raised after a reset or meeting one, is performed somewhere from its raise to
+  its acknowledge.
+
+A stop after the range is counted and one at or before its first edge is not. For a stop inside
+the range the counters must show it counted or not counted, all four alike. The runs place their
+clears so that no stop falls inside a range, except where the outcome is the point of the test.
+
+Probe decodes hit the stop's edge on purpose. The first beat of a codeword is placed so that
+edge R falls a chosen number of clk edges (the lead) before the stop, as an earlier decode of the
+same codeword measured it, and clear of the 50 ps window. With the counters holding two decodes,
+leads 4, 3 and 2 put the clear one edge before the stop (exactly that decode counted), at the stop
+(none counted) and one edge after it (none), and four more clears at lead 3 follow. The run
+prints the number of clears that took effect at the stop's own edge, and fails if there is none.
 
 The bench also holds its own decoder, written from the specification: the initialization during
 load, the column update in schedule order and the stop rules. It takes the base matrix from
@@ -157,8 +184,15 @@
                           beat. Codewords 0 to 2 are then decoded again with the two-level LLR
                           tables ``0xEEEE2222``, ``0xCCCC4444`` and ``0xFFFF1111``, OFFSET 1, 2
                           and 0, MAX_ITER 8 and GIVE_UP 3, and checked against the bench's
-                          decoder. Last, eight probe decodes find the clk edge at which
-                          ``CORRECTED`` changes and compare it with ``LAST_STATUS``.
+                          decoder. Then every address but ``CODEWORDS`` is written with the
+                          counters in use and must leave them, three clears while idle with
+                          different values must zero them and leave ``LAST_STATUS``,
+                          ``CORRECTED`` and the configuration, and clears during the load, the
+                          decode and the unload of a codeword must leave that decode counted,
+                          counted and not counted. Then eight probe decodes find the clk edge
+                          at which ``CORRECTED`` changes and compare it with ``LAST_STATUS``.
+                          Last, probe decodes clear the counters one edge before, at and one
+                          edge after the stop, and print the number of clears at the stop.
 ``midwrite``              Case ``config`` with the next codeword's configuration written
                           during the load or the decode of the one before, alternately. Each
                           codeword must decode with its own configuration, and a read during a
@@ -199,10 +233,19 @@
                           write must get one rising edge of ``reg_ack`` and read back as the
                           reset value if it was acknowledged before ``rst_n`` fell, or else
                           as the written or the reset value. The ID read must get its own
-                          acknowledge and the ID.
+                          acknowledge and the ID. Last, clears of the counters meet a
+                          register-port reset before the core sees them, after the clear
+                          before ``reg_ack``, while ``reg_ack`` is high and while it falls,
+                          and with ``reg_req`` held through the reset while a decode stops
+                          between the clear and its repetition, which loses that decode. Then
+                          a clear raised in a core reset, one in flight at a core reset and one
+                          held through both resets, each followed by a decode that must be
+                          counted from 0.
 ``first_cycle``           A beat, ``out_ready`` and a register request in the first cycle
                           after the power-on resets, a core reset, a register-port reset and
-                          both resets together.
+                          both resets together. Then a clear of the counters as the first
+                          access after a core reset, a register-port reset and both resets,
+                          each followed by a decode that must be counted from 0.
 ``mixed_pair``            One codeword of one iteration with MAX_ITER 1 and GIVE_UP 0.
                           ``DEC_CYCLES`` must equal the schedule's iteration time, which holds
                           only if every column boundary, mixed-parity ones included, takes the
diff --git a/tb/lastovo_tb.sv b/tb/lastovo_tb.sv
--- a/tb/lastovo_tb.sv
+++ b/tb/lastovo_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [31:0] OFFSET_RESET = 32'h1;
   localparam logic [31:0] MAX_ITER_RESET = 32'h10;
   localparam logic [31:0] GIVE_UP_RESET = 32'h4;
-  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000104;
 
   // Ports
   logic clk;
@@ -123,6 +123,7 @@
   logic [32:0] case_cfg [MAX_WORDS * 4];
   logic [32:0] case_stat [MAX_WORDS];
   logic [32:0] case_corr [MAX_WORDS];
+  logic [32:0] case_count [MAX_WORDS * 2];
   logic [32:0] case_frame [MAX_WORDS];
   logic [32:0] case_info [2];
   logic [32:0] timing [4];
@@ -286,10 +287,18 @@
   int ready_wait_edges = -1;
   int release_wait_edges = -1;
 
-  // Expected counters
-  longint expect_codewords;
-  longint expect_failures;
-  longint expect_iterations;
+  // Decode stops and clears as the ports show them
+  // Each stop is kept with its clk edge, 6 edges before its first payload beat, and what it adds to
+  // the counters. A clear takes effect at one clk edge from clear_first to clear_last and wins over
+  // a stop at that edge, so a stop after clear_last is counted and one inside the range may be.
+  int stop_edges [$];
+  logic [31:0] stop_failures [$];
+  logic [31:0] stop_iterations [$];
+  logic [31:0] stop_cycles [$];
+  int last_stop_edge;
+  int clear_first;
+  int clear_last;
+  int clears_done;
 
   // Bench decoder state
   int model_llr [VARIABLES];
@@ -703,6 +712,7 @@
         index = active_word * OUT_BEATS + out_beat;
         if (!payload_seen && !core_sequence) begin
           corrected_change(clk_cycle - 6, case_corr[active_word][31:0]);
+          stop_seen(clk_cycle - 6, active_word);
           corrected_read_later($sformatf("after codeword %0d of %s", active_word, case_name));
         end
         payload_seen = 1'b1;
@@ -738,7 +748,6 @@
   endtask
 
   // Close a codeword whose payload has left
-  // A payload that ends at edge A or A + 1 of a core reset is not counted, since the counters reset.
   task automatic finish_word();
     logic [32:0] status;
     status = case_stat[active_word];
@@ -746,16 +755,57 @@
     words_done++;
     if (data_mismatches > 3)
       error($sformatf("codeword %0d: %0d of %0d payload beats differ", active_word, data_mismatches, OUT_BEATS));
-    if (!core_sequence) begin
-      expect_codewords++;
-      expect_iterations += longint'(status[7:0]);
-      if (!status[20])
-        expect_failures++;
-    end
     if (!quiet_words)
       note($sformatf("codeword %0d of %s out, %s", active_word, case_name, status_text(status[22:0])));
   endtask
 
+  // Record a decode stop at a clk edge
+  // A stop at or before the earliest edge of the last clear is never counted.
+  task automatic stop_seen(input int stop_edge, input int word);
+    last_stop_edge = stop_edge;
+    if (stop_edge <= clear_first)
+      return;
+    stop_edges.push_back(stop_edge);
+    stop_failures.push_back({31'b0, ~case_stat[word][20]});
+    stop_iterations.push_back({24'b0, case_stat[word][7:0]});
+    stop_cycles.push_back(word_cycles(word));
+  endtask
+
+  // Record a clear that takes effect at one clk edge from first to last
+  task automatic clear_at(input int first, input int last);
+    while (stop_edges.size() != 0 && stop_edges[0] <= first) begin
+      void'(stop_edges.pop_front());
+      void'(stop_failures.pop_front());
+      void'(stop_iterations.pop_front());
+      void'(stop_cycles.pop_front());
+    end
+    clear_first = first;
+    clear_last = last;
+    clears_done++;
+  endtask
+
+  // Sum what the stops after a clk edge add to a counter
+  function automatic logic [31:0] counter_after(input logic [7:0] addr, input int after_edge);
+    logic [31:0] total;
+    total = '0;
+    foreach (stop_edges[i]) begin
+      if (stop_edges[i] > after_edge) begin
+        case (addr)
+          ADDR_CODEWORDS: total += 32'd1;
+          ADDR_FAILURES: total += stop_failures[i];
+          ADDR_ITERATIONS: total += stop_iterations[i];
+          default: total += stop_cycles[i];
+        endcase
+      end
+    end
+    return total;
+  endfunction
+
+  // Expected value of a counter
+  function automatic logic [31:0] expect_counter(input logic [7:0] addr);
+    return counter_after(addr, clear_last);
+  endfunction
+
   // Record a change of CORRECTED at a clk edge
   task automatic corrected_change(input int cycle, input logic [31:0] value);
     expect_corrected = value;
@@ -1015,6 +1065,7 @@
     foreach (case_cfg[i]) case_cfg[i] = {1'b1, 32'b0};
     foreach (case_stat[i]) case_stat[i] = {1'b1, 32'b0};
     foreach (case_corr[i]) case_corr[i] = {1'b1, 32'b0};
+    foreach (case_count[i]) case_count[i] = {1'b1, 32'b0};
     foreach (case_frame[i]) case_frame[i] = {1'b1, 32'b0};
     foreach (case_info[i]) case_info[i] = {1'b1, 32'b0};
 
@@ -1034,6 +1085,7 @@
     $readmemh({base, ".cfg.hex"}, case_cfg);
     $readmemh({base, ".stat.hex"}, case_stat);
     $readmemh({base, ".corr.hex"}, case_corr);
+    $readmemh({base, ".count.hex"}, case_count);
     $readmemh({base, ".frame.hex"}, case_frame);
 
     // Check the line counts
@@ -1042,6 +1094,7 @@
     check_lines({base, ".cfg.hex"}, count_read_cfg(), words * 4);
     check_lines({base, ".stat.hex"}, count_read_stat(), words);
     check_lines({base, ".corr.hex"}, count_read_corr(), words);
+    check_lines({base, ".count.hex"}, count_read_count(), words * 2);
     check_lines({base, ".frame.hex"}, count_read_frame(), words);
 
     // Check the frame entries
@@ -1051,6 +1104,8 @@
     end
     case_words = words;
     note($sformatf("case %s loaded, %0d codewords", name, words));
+    if (iteration_time == 0)
+      load_timing();
   endtask
 
   // Count leading entries that were read
@@ -1079,6 +1134,11 @@
     return MAX_WORDS;
   endfunction
 
+  function automatic int count_read_count();
+    foreach (case_count[i]) if (case_count[i][32]) return i;
+    return MAX_WORDS * 2;
+  endfunction
+
   function automatic int count_read_frame();
     foreach (case_frame[i]) if (case_frame[i][32]) return i;
     return MAX_WORDS;
@@ -1103,6 +1163,11 @@
     note($sformatf("schedule gives %0d cycles an iteration at %0d lanes", iteration_time, lanes));
   endtask
 
+  // DEC_CYCLES that a codeword's decode adds at the bench's lane count
+  function automatic logic [31:0] word_cycles(input int word);
+    return case_count[2 * word + int'(lanes == 8)][31:0];
+  endfunction
+
   // Configuration of a codeword
   function automatic logic [31:0] word_cfg(input int word, input int field);
     return case_cfg[word * 4 + field][31:0];
@@ -1355,6 +1420,8 @@
       case_out[word * OUT_BEATS + beat] = {1'b0, model_beat(beat)};
     case_stat[word] = {10'b0, status};
     case_corr[word] = {1'b0, 32'(model_corrected)};
+    case_count[2 * word] = {1'b0, 32'(status[7:0]) * 32'(iteration_time)};
+    case_count[2 * word + 1] = case_count[2 * word];
     note($sformatf("codeword %0d with LLR_TABLE %h, OFFSET %0d, MAX_ITER %0d, GIVE_UP %0d: the bench decoder gives %s, %0d corrected",
                    word, llr_table, offset, max_iter, give_up, status_text(status), model_corrected));
   endtask
@@ -1551,19 +1618,38 @@
   endtask
 
   // Perform one register access
+  // A write to CODEWORDS clears the counters at the edge at which the core side performs it.
   task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
     int edges;
+    int first;
+    int last;
     logic [31:0] ignored;
     port_claim();
     @(posedge reg_clk);
     #(reg_skew);
     reg_raise(we, addr, wdata);
+    perform_edges(first, last);
     reg_wait_ack(1'b1, 100, edges, rdata);
+    if (we && addr == ADDR_CODEWORDS)
+      clear_at(first, access_steady ? last : clk_cycle);
     reg_lower();
     reg_wait_ack(1'b0, 100, edges, ignored);
     port_release();
   endtask
 
+  // Clk edges at which the core side may perform a request raised now
+  // A request taken at reg_clk edge R is performed at the third rising clk edge after R, or at the
+  // fourth when R lies within the synchronizer's window before the first. R is the next reg_clk
+  // edge while both sides are settled, and later otherwise, so last is then only a lower bound.
+  task automatic perform_edges(output int first, output int last);
+    real taken;
+    real next_edge;
+    taken = reg_edge_after($realtime);
+    first = cycle_at(taken) + 3;
+    next_edge = clk_rise_time + (cycle_at(taken) + 1 - clk_cycle) * clk_period;
+    last = next_edge - taken <= RESET_CLOSE_NS ? first + 1 : first;
+  endtask
+
   // Write a register and keep the bench's copy
   task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
     logic [31:0] ignored;
@@ -1611,6 +1697,7 @@
       ADDR_OFFSET: return shadow_offset;
       ADDR_MAX_ITER: return shadow_max_iter;
       ADDR_GIVE_UP: return shadow_give_up;
+      ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES: return expect_counter(addr);
       ADDR_CORRECTED: return expect_corrected;
       ADDR_REVISION: return REVISION_VALUE;
       default: return '0;
@@ -1643,11 +1730,31 @@
         && shadow_max_iter == word_cfg(word, 2) && shadow_give_up == word_cfg(word, 3);
   endfunction
 
-  // Check the counters and the last status
+  // Check the four counters and CORRECTED
+  // A stop inside the range of the last clear may be counted or not, but all four counters must
+  // agree on it.
   task automatic check_counters(input string what);
-    reg_check(ADDR_CODEWORDS, expect_codewords[31:0], {what, ", CODEWORDS"});
-    reg_check(ADDR_FAILURES, expect_failures[31:0], {what, ", FAILURES"});
-    reg_check(ADDR_ITERATIONS, expect_iterations[31:0], {what, ", ITERATIONS"});
+    logic [7:0] counters [4];
+    logic [31:0] value [4];
+    logic [31:0] expected [4];
+    logic [31:0] either [4];
+    bit counted;
+    bit dropped;
+    counters = '{ADDR_CODEWORDS, ADDR_FAILURES, ADDR_ITERATIONS, ADDR_DEC_CYCLES};
+    counted = 1'b1;
+    dropped = 1'b1;
+    foreach (counters[i]) begin
+      reg_read(counters[i], value[i]);
+      expected[i] = counter_after(counters[i], clear_last);
+      either[i] = counter_after(counters[i], clear_first);
+      dropped &= value[i] === expected[i];
+      counted &= value[i] === either[i];
+    end
+    if (!dropped && !counted)
+      error($sformatf("%s: counters read %0d %0d %0d %0d, expected %0d %0d %0d %0d", what,
+                      value[0], value[1], value[2], value[3], expected[0], expected[1], expected[2], expected[3]));
+    else if (!dropped)
+      note($sformatf("%s: a stop inside the range of the last clear was counted", what));
     reg_check(ADDR_CORRECTED, expect_corrected, {what, ", CORRECTED"});
   endtask
 
@@ -1658,9 +1765,12 @@
 
   // Restart the bench's view after a core reset
   task automatic forget_core_state();
-    expect_codewords = 0;
-    expect_failures = 0;
-    expect_iterations = 0;
+    stop_edges.delete();
+    stop_failures.delete();
+    stop_iterations.delete();
+    stop_cycles.delete();
+    clear_first = clk_cycle;
+    clear_last = clk_cycle;
     expect_corrected = '0;
     shadow_reset();
   endtask
@@ -1923,6 +2033,7 @@
       check_last_status(k);
     end
     check_counters("after the configuration case");
+    test_clear_idle();
 
     // Decode with two-level tables against the bench's decoder
     check_model();
@@ -1936,6 +2047,95 @@
     check_counters("after the two-level tables");
 
     test_corrected_edge();
+    test_clear_at_stop();
+  endtask
+
+  // Tell whether an address is a writable register
+  function automatic bit writable_address(input logic [7:0] addr);
+    return addr == ADDR_LLR_TABLE || addr == ADDR_OFFSET || addr == ADDR_MAX_ITER || addr == ADDR_GIVE_UP;
+  endfunction
+
+  // Check that the counters hold at least one decode, so that a clear shows
+  task automatic need_counts(input string what);
+    if (expect_counter(ADDR_CODEWORDS) == 0 || expect_counter(ADDR_ITERATIONS) == 0
+        || expect_counter(ADDR_DEC_CYCLES) == 0)
+      error($sformatf("%s: the counters are expected at 0, so a clear would not show", what));
+  endtask
+
+  // Check that the clear leaves LAST_STATUS and the configuration registers as they are
+  task automatic check_kept(input logic [31:0] status, input string what);
+    reg_check(ADDR_LAST_STATUS, status, {what, ", LAST_STATUS"});
+    check_config_registers(what);
+  endtask
+
+  // Clear the counters while idle and during a codeword
+  // Writes to every other address come first and must leave the counters as they are. The writable
+  // registers are written with the values they hold.
+  task automatic test_clear_idle();
+    logic [31:0] status;
+    logic [31:0] values [3];
+    int clears_before;
+    values = '{32'h00000000, 32'hFFFFFFFF, 32'h8000_0001};
+    note("writing every address but CODEWORDS with the counters in use");
+    need_counts("before the writes to other addresses");
+    reg_read(ADDR_LAST_STATUS, status);
+    clears_before = clears_done;
+    for (int a = 0; a < 256; a++) begin
+      if (a != ADDR_CODEWORDS)
+        reg_write(a[7:0], writable_address(a[7:0]) ? register_value(a[7:0]) : 32'hFFFFFFFF ^ (a << 5));
+    end
+    check_counters("after writes to every address but CODEWORDS");
+    if (clears_done != clears_before)
+      error($sformatf("%0d clears counted without a write to CODEWORDS", clears_done - clears_before));
+
+    // Clear while idle, with several values
+    foreach (values[i]) begin
+      note($sformatf("clearing the counters while idle, writing %h", values[i]));
+      reg_write(ADDR_CODEWORDS, values[i]);
+      if (expect_counter(ADDR_CODEWORDS) != 0)
+        error("the bench expects counts after a clear while idle");
+      check_counters($sformatf("after a clear with %h while idle", values[i]));
+      check_kept(status, "after a clear while idle");
+      apply_cfg(i);
+      send_word(i, 0);
+      wait_words(words_done + 1, word_limit(i));
+      check_last_status(i);
+      reg_read(ADDR_LAST_STATUS, status);
+      check_counters("one decode after a clear");
+    end
+
+    // Clear during the load, the decode and the unload of a codeword
+    // A clear before the stop leaves that decode counted, one after it leaves nothing.
+    for (int phase = 0; phase < 3; phase++) begin
+      string where;
+      int word;
+      word = phase + 3;
+      where = phase == 0 ? "load" : (phase == 1 ? "decode" : "unload");
+      apply_cfg(word);
+      need_counts($sformatf("before a clear during %s", where));
+      fork
+        send_word(word, 0);
+        begin
+          case (phase)
+            0: wait (load_state == 1 && in_beat >= 100);
+            1: begin
+              wait (load_state == 2);
+              clk_edges(iteration_time / 2);
+            end
+            default: wait (load_state == 2 && payload_seen && out_beat >= 50);
+          endcase
+          if (phase < 2 && payload_seen)
+            error($sformatf("codeword %0d stopped before the clear during its %s", word, where));
+          note($sformatf("clearing the counters during the %s of codeword %0d", where, word));
+          reg_write(ADDR_CODEWORDS, random32());
+        end
+      join
+      wait_words(words_done + 1, word_limit(word));
+      check_last_status(word);
+      if (expect_counter(ADDR_CODEWORDS) != (phase < 2 ? 1 : 0))
+        error($sformatf("the bench expects %0d decodes after a clear during %s", expect_counter(ADDR_CODEWORDS), where));
+      check_counters($sformatf("after a clear during the %s of codeword %0d", where, word));
+    end
   endtask
 
   // Count the clk edges up to a time, which may lie ahead
@@ -2133,6 +2333,139 @@
     check_counters("after the probe decodes");
   endtask
 
+  // Tell whether the reg_clk edge in a clk cycle that lies ahead keeps clear of the synchronizer's
+  // window before the next clk edge
+  function automatic bit reg_edge_clean(input int cycle);
+    real cycle_start;
+    cycle_start = clk_rise_time + (cycle - clk_cycle) * clk_period;
+    return cycle_start + clk_period - reg_edge_after(cycle_start) > RESET_CLOSE_NS;
+  endfunction
+
+  // Decode a codeword and clear the counters from a reg_clk edge a number of clk edges before the stop
+  // As for the probe reads, the first beat is placed so that the reg_clk edge that takes the write
+  // (edge R) falls in the clk cycle lead edges before the stop, here also outside the synchronizer's
+  // window, so the clear takes effect at the third clk edge after R. The stop is taken from the first
+  // payload beat. With no lead, the decode time is measured and nothing is written. With held, a
+  // register-port reset follows the clear with reg_req held high, and the clear is performed again
+  // after it.
+  task automatic probe_clear(input int word, input int lead, input bit held, input int latency,
+                             inout int decode_edges, output int clear_edge);
+    int wanted;
+    int raise_cycle;
+    int first;
+    int last;
+    int edges;
+    int release_cycle;
+    logic [31:0] value;
+    clear_edge = -1;
+    raise_cycle = -1;
+    release_cycle = -1;
+    apply_cfg(word);
+    port_claim();
+    clk_edges(4);
+
+    // Place the first beat
+    if (lead >= 0) begin
+      while (!reg_edge_in_cycle(clk_cycle + 1 + decode_edges - lead)
+             || !reg_edge_clean(clk_cycle + 1 + decode_edges - lead))
+        clk_edges(1);
+      wanted = clk_cycle + 1;
+    end
+    fork
+      send_word(word, 0);
+      begin
+        if (lead >= 0) begin
+          wait (load_state != 0);
+          if (first_beat_cycle != wanted)
+            error($sformatf("clear probe: first beat taken at clk edge %0d, expected %0d", first_beat_cycle, wanted));
+          raise_cycle = first_beat_cycle + decode_edges - lead;
+          @(posedge reg_clk);
+          #(reg_skew);
+          while (cycle_at(reg_edge_after($realtime)) < raise_cycle) begin
+            @(posedge reg_clk);
+            #(reg_skew);
+          end
+          if (cycle_at(reg_edge_after($realtime)) != raise_cycle)
+            error($sformatf("clear probe: no reg_clk edge in clk cycle %0d, the next is in %0d",
+                            raise_cycle, cycle_at(reg_edge_after($realtime))));
+          reg_raise(1'b1, ADDR_CODEWORDS, random32());
+          perform_edges(first, last);
+          need_steady("clear probe");
+          if (last != first)
+            error("clear probe: edge R lies within the synchronizer's window");
+          clear_edge = first;
+          if (!held) begin
+            reg_wait_ack(1'b1, 100, edges, value);
+            clear_at(first, last);
+            reg_lower();
+            reg_wait_ack(1'b0, 100, edges, value);
+          end else begin
+            reg_edges(latency - 2);
+            reg_rst_n = 1'b0;
+            reg_edges(3);
+            port_reset_release();
+            release_cycle = clk_cycle;
+            clear_at(first, last);
+            ack_expected = 1'b1;
+            expect_one_ack("clear held through a register-port reset", value);
+            clear_at(release_cycle, clk_cycle);
+          end
+        end
+      end
+    join
+    wait_words(words_done + 1, word_limit(word));
+    port_release();
+
+    // Check the stop against the prediction
+    if (lead < 0)
+      decode_edges = last_stop_edge - first_beat_cycle;
+    else if (last_stop_edge != first_beat_cycle + decode_edges || last_stop_edge - raise_cycle != lead)
+      error($sformatf("clear probe: the stop came %0d edges after the first beat and %0d after edge R, expected %0d and %0d",
+                      last_stop_edge - first_beat_cycle, last_stop_edge - raise_cycle, decode_edges, lead));
+    if (held && !(clear_edge < last_stop_edge && last_stop_edge < release_cycle))
+      error($sformatf("clear probe: the stop at clk edge %0d is not between the clear at %0d and the port reset's release at %0d",
+                      last_stop_edge, clear_edge, release_cycle));
+  endtask
+
+  // Clear the counters at the edge at which a decode stops, and one edge before and after it
+  // Before the first try the counters hold two decodes, so a clear one edge before the stop
+  // leaves exactly that decode, and a clear that lost to the stop would leave three.
+  task automatic test_clear_at_stop();
+    int words [2];
+    int decode_edges [2];
+    int leads [7];
+    int hits;
+    int clear_edge;
+    words = '{0, 2};
+    leads = '{4, 3, 2, 3, 3, 3, 3};
+    hits = 0;
+    foreach (words[i]) begin
+      decode_edges[i] = -1;
+      probe_clear(words[i], -1, 1'b0, 0, decode_edges[i], clear_edge);
+      note($sformatf("clear probe: codeword %0d stops %0d clk edges after its first beat", words[i], decode_edges[i]));
+    end
+    need_counts("before the clears at a stop");
+    foreach (leads[i]) begin
+      int word;
+      word = words[i % 2];
+      probe_clear(word, leads[i], 1'b0, 0, decode_edges[i % 2], clear_edge);
+      note($sformatf("clear probe: clear at clk edge %0d, codeword %0d stopped at edge %0d", clear_edge, word, last_stop_edge));
+      if (clear_edge == last_stop_edge)
+        hits++;
+      if (clear_edge != last_stop_edge - leads[i] + 3)
+        error($sformatf("clear probe: the clear took effect %0d edges before the stop, expected %0d",
+                        last_stop_edge - clear_edge, leads[i] - 3));
+      if (expect_counter(ADDR_CODEWORDS) != 32'(leads[i] > 3))
+        error($sformatf("clear probe: the bench expects %0d decodes after a clear %0d edges before the stop",
+                        expect_counter(ADDR_CODEWORDS), leads[i] - 3));
+      check_last_status(word);
+      check_counters($sformatf("clear %0d clk edges before the stop of codeword %0d", leads[i] - 3, word));
+    end
+    note($sformatf("clear at the edge of a decode's stop: %0d hits in %0d clears", hits, $size(leads)));
+    if (hits == 0)
+      error("no clear took effect at the edge of a decode's stop");
+  endtask
+
   // Run: midwrite
   task automatic test_midwrite();
     load_case("config");
@@ -2905,6 +3238,241 @@
     check_last_status(1);
   endtask
 
+  // Check that the last request was raised with both sides of the port settled
+  // Only then is the clk edge at which the core side performs it known.
+  task automatic need_steady(input string what);
+    if (!access_steady)
+      error($sformatf("%s: the request was raised before both sides of the register port settled", what));
+  endtask
+
+  // Decode a codeword of the loaded case and check its status
+  task automatic decode_word(input int word);
+    apply_cfg(word);
+    send_word(word, 0);
+    wait_words(words_done + 1, word_limit(word));
+    check_last_status(word);
+  endtask
+
+  // Clear the counters while each reset meets the handshake
+  // Each register-port reset comes in a phase that the interface description gives an outcome for,
+  // with the counters in use. The clear is then performed once, not at all, or once more after the
+  // reset when reg_req is held through it.
+  task automatic test_clear_resets();
+    int latency;
+    int first;
+    int last;
+    int edges;
+    int decode_edges;
+    int clear_edge;
+    logic [31:0] value;
+    load_case("smoke");
+    measure_ack(1'b0, ADDR_ID, '0, latency);
+    note($sformatf("clears meeting resets, reg_ack seen %0d reg_clk edges after reg_req", latency));
+    decode_word(0);
+    decode_word(1);
+    check_counters("before the clears meeting resets");
+    port_claim();
+
+    // Port reset before the core sees the clear
+    note("register-port reset before the core sees the clear");
+    need_counts("before a clear abandoned by a port reset");
+    @(posedge reg_clk);
+    #(reg_skew);
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'h0);
+    #(even_ps(reg_period * 0.025));
+    reg_rst_n = 1'b0;
+    #(even_ps(reg_period * 0.025));
+    reg_lower();
+    expect_no_ack("clear abandoned before the core");
+    port_reset_release();
+    expect_no_ack("clear abandoned before the core");
+    check_counters("clear abandoned before the core saw it");
+
+    // Port reset after the clear, before reg_ack
+    note("register-port reset after the clear, before reg_ack");
+    need_counts("before a clear and a port reset before reg_ack");
+    @(posedge reg_clk);
+    #(reg_skew);
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'h1);
+    perform_edges(first, last);
+    need_steady("clear and a port reset before reg_ack");
+    reg_edges(latency - 2);
+    reg_rst_n = 1'b0;
+    reg_edges(2);
+    reg_lower();
+    reg_edges(2);
+    port_reset_release();
+    expect_no_ack("clear and a port reset before reg_ack");
+    clear_at(first, last);
+    check_counters("clear performed before the port reset");
+
+    // Port reset while the clear's reg_ack is high, then while it falls
+    for (int falling = 0; falling < 2; falling++) begin
+      string phase;
+      phase = "is high";
+      if (falling)
+        phase = "falls";
+      decode_word(falling);
+      note({"register-port reset while the clear's reg_ack ", phase});
+      need_counts("before a clear acknowledged at a port reset");
+      @(posedge reg_clk);
+      #(reg_skew);
+      reg_raise(1'b1, ADDR_CODEWORDS, 32'h2);
+      perform_edges(first, last);
+      need_steady("clear acknowledged at a port reset");
+      reg_wait_ack(1'b1, 100, edges, value);
+      if (falling) begin
+        reg_lower();
+        #(even_ps(reg_period * 0.25));
+        if (reg_ack !== 1'b1)
+          error("the clear's reg_ack fell within a quarter reg_clk period of reg_req, the falling phase was not reached");
+      end
+      reg_rst_n = 1'b0;
+      reg_edges(2);
+      if (!falling)
+        reg_lower();
+      port_reset_release();
+      expect_no_ack("clear acknowledged at a port reset");
+      clear_at(first, last);
+      check_counters("clear acknowledged before the port reset");
+    end
+    port_release();
+
+    // Clear held through a port reset while a decode stops between its two performances
+    // The clear is performed 10 clk edges before the stop and again after the reset, which loses
+    // the decode from the counters.
+    note("clear held through a register-port reset, with a decode stopping in between");
+    decode_edges = -1;
+    probe_clear(0, -1, 1'b0, 0, decode_edges, clear_edge);
+    probe_clear(0, 13, 1'b1, latency, decode_edges, clear_edge);
+    note($sformatf("clear at clk edge %0d, stop at %0d, clear again after the port reset", clear_edge, last_stop_edge));
+    if (expect_counter(ADDR_CODEWORDS) != 0)
+      error("the bench counts the decode that stopped between the two performances of a held clear");
+    check_counters("clear performed again after a decode stopped");
+
+    // Clear raised while the core is in reset, then a decode
+    note("clear raised while the core is in reset");
+    port_claim();
+    core_reset_assert();
+    reg_edges(2);
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'h3);
+    first = clk_cycle;
+    reg_edges(6);
+    core_reset_release();
+    expect_one_ack("clear raised in core reset", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear raised in core reset");
+    decode_word(1);
+    check_counters("decode after a clear raised in core reset");
+
+    // Core reset while the clear is in flight, then a decode
+    note("core reset while a clear is in flight");
+    port_claim();
+    @(posedge reg_clk);
+    #(reg_skew);
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'h4);
+    perform_edges(first, last);
+    reg_edges(1);
+    core_reset_assert();
+    clk_edges(5);
+    core_reset_release();
+    expect_one_ack("clear in flight at core reset", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear in flight at core reset");
+    decode_word(0);
+    check_counters("decode after a clear in flight at core reset");
+
+    // Both resets with the clear held, then a decode
+    note("both resets with the clear held");
+    decode_word(1);
+    port_claim();
+    @(posedge reg_clk);
+    #(reg_skew);
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'h5);
+    first = clk_cycle;
+    reg_edges(1);
+    reg_rst_n = 1'b0;
+    core_reset_assert();
+    reg_edges(3);
+    port_reset_release();
+    core_reset_release();
+    ack_expected = 1'b1;
+    expect_one_ack("clear held through both resets", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear held through both resets");
+    decode_word(0);
+    check_counters("decode after a clear held through both resets");
+  endtask
+
+  // Clear the counters as the first access after each reset
+  // Each clear is raised in the first reg_clk cycle after the release, with the counters in use
+  // where the reset keeps them, and the decode after it must be counted from 0.
+  task automatic test_clear_first_access();
+    logic [31:0] value;
+    int first;
+    load_case("smoke");
+
+    // Core reset alone
+    note("clear in the first cycle after a core reset");
+    decode_word(0);
+    port_claim();
+    core_reset_assert();
+    clk_edges(4);
+    reg_edges(3);
+    @(posedge clk);
+    #(even_ps(clk_period * 0.45));
+    rst_n = 1'b1;
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'hC1EA0001);
+    first = clk_cycle;
+    expect_one_ack("clear raised with the core reset release", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear in the first cycle after a core reset");
+    decode_word(1);
+    check_counters("decode after a clear in the first cycle after a core reset");
+
+    // Register-port reset alone
+    note("clear in the first cycle after a register-port reset");
+    decode_word(0);
+    need_counts("before a clear after a port reset");
+    port_claim();
+    reg_rst_n = 1'b0;
+    reg_edges(3);
+    @(posedge reg_clk);
+    #(reg_skew);
+    reg_rst_n = 1'b1;
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'hC1EA0002);
+    first = clk_cycle;
+    expect_one_ack("clear in the first cycle after a port reset", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear in the first cycle after a register-port reset");
+    decode_word(1);
+    check_counters("decode after a clear in the first cycle after a register-port reset");
+
+    // Both resets together
+    note("clear in the first cycle after both resets");
+    port_claim();
+    core_reset_assert();
+    reg_rst_n = 1'b0;
+    clk_edges(6);
+    @(posedge reg_clk);
+    #(reg_skew);
+    rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    reg_raise(1'b1, ADDR_CODEWORDS, 32'hC1EA0003);
+    first = clk_cycle;
+    expect_one_ack("clear at the release of both resets", value);
+    clear_at(first, clk_cycle);
+    port_release();
+    check_counters("clear in the first cycle after both resets");
+    decode_word(0);
+    check_counters("decode after a clear in the first cycle after both resets");
+  endtask
+
   // Run: first_cycle
   task automatic test_first_cycle();
     logic [31:0] value;
@@ -3271,6 +3839,8 @@
       "backpressure": limit_ns = 300000.0;
       "ack_reset": limit_ns = 1000000.0;
       "core_reset": limit_ns = 400000.0;
+      "registers": limit_ns = 400000.0;
+      "port_reset": limit_ns = 400000.0;
       default: limit_ns = 200000.0;
     endcase
     if (lanes == 8)
@@ -3319,9 +3889,10 @@
     abandon_due = 1'b0;
     clk_cycle = 0;
     foreach (fault_count[i]) fault_count[i] = 0;
-    expect_codewords = 0;
-    expect_failures = 0;
-    expect_iterations = 0;
+    clear_first = -1;
+    clear_last = -1;
+    clears_done = 0;
+    last_stop_edge = -1;
     expect_corrected = '0;
     port_test_depth = 0;
     port_reader_waiting = 1'b0;
@@ -3371,8 +3942,12 @@
       "port_reset": begin
         test_port_reset();
         test_ack_reset();
+        test_clear_resets();
+      end
+      "first_cycle": begin
+        test_first_cycle();
+        test_clear_first_access();
       end
-      "first_cycle": test_first_cycle();
       "mixed_pair": test_mixed_pair();
       "frame": begin
         test_frame();

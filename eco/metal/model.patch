diff --git a/model/lastovo_model.py b/model/lastovo_model.py
--- a/model/lastovo_model.py
+++ b/model/lastovo_model.py
@@ -369,6 +369,45 @@
                       frame_error=bool(frame_error), corrected=self.corrected(), counts=counts)
 
 
+# Decode statistics
+
+COUNTER_MASK = 0xFFFFFFFF
+
+
+def decode_cycles(result, iteration_time):
+    # Count from the judgement after load to the one that stops the decode
+    return result.iterations * iteration_time
+
+
+@dataclass
+class Statistics:
+    codewords: int = 0
+    failures: int = 0
+    iterations: int = 0
+    cycles: int = 0
+
+    @property
+    def counters(self):
+        return (self.codewords, self.failures, self.iterations, self.cycles)
+
+    def edge(self, result=None, iteration_time=0, clear=False):
+        # Let a clear win over a decode that stops at the same edge, which is then not counted
+        if clear:
+            self.codewords = self.failures = self.iterations = self.cycles = 0
+            return
+        if result is None:
+            return
+        self.codewords = (self.codewords + 1) & COUNTER_MASK
+        self.failures = (self.failures + int(not result.converged)) & COUNTER_MASK
+        self.iterations = (self.iterations + result.iterations) & COUNTER_MASK
+        self.cycles = (self.cycles + decode_cycles(result, iteration_time)) & COUNTER_MASK
+
+
+def interval(later, earlier):
+    # Take each counter's difference modulo 2^32, so that a wrap between the samples does no harm
+    return tuple((new - old) & COUNTER_MASK for new, old in zip(later, earlier))
+
+
 # Streams and framing
 
 def frame_codes(codes, last_beat):
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -245,6 +245,71 @@
     assert result.corrected >= int((result.hard[filled] == 0).sum()) > 0
 
 
+# Decode statistics
+
+ITERATION_TIME = 1085
+
+
+def finished(iterations, converged=True):
+    return model.Result(hard=np.zeros(model.VARIABLES, dtype=np.uint8), iterations=iterations,
+                        unsat=0 if converged else 300, converged=converged, gave_up=not converged,
+                        frame_error=False)
+
+
+def test_statistics_count_each_stop():
+    statistics = model.Statistics()
+    for result in [finished(3), finished(16, converged=False), finished(0)]:
+        statistics.edge(result, ITERATION_TIME)
+        print(statistics.counters)
+    assert statistics.counters == (3, 1, 19, 19 * ITERATION_TIME)
+
+
+def test_clear_zeroes_the_four_counters():
+    statistics = model.Statistics()
+    statistics.edge(finished(5, converged=False), ITERATION_TIME)
+    statistics.edge(clear=True)
+    assert statistics.counters == (0, 0, 0, 0)
+    statistics.edge(finished(2), ITERATION_TIME)
+    assert statistics.counters == (1, 0, 2, 2 * ITERATION_TIME)
+
+
+def test_clear_wins_over_a_stop_at_the_same_edge():
+    statistics = model.Statistics()
+    statistics.edge(finished(4), ITERATION_TIME)
+    statistics.edge(finished(7, converged=False), ITERATION_TIME, clear=True)
+    assert statistics.counters == (0, 0, 0, 0)
+
+
+def test_intervals_across_a_wrap():
+    statistics = model.Statistics(codewords=0xFFFFFFFF, failures=0xFFFFFFFE, iterations=0xFFFFFFF0,
+                                  cycles=0xFFFFF000)
+    start = statistics.counters
+    for result in [finished(9, converged=False), finished(12, converged=False)]:
+        statistics.edge(result, ITERATION_TIME)
+    print(f"{start} to {statistics.counters}")
+    assert statistics.codewords < start[0] and statistics.cycles < start[3]
+    assert model.interval(statistics.counters, start) == (2, 2, 21, 21 * ITERATION_TIME)
+
+
+def test_stop_between_read_and_clear_is_lost():
+    # Sample, let a decode stop before the clear, then clear and count again
+    statistics = model.Statistics()
+    statistics.edge(finished(3), ITERATION_TIME)
+    sample = statistics.counters
+    statistics.edge(finished(6, converged=False), ITERATION_TIME)
+    statistics.edge(clear=True)
+    statistics.edge(finished(2), ITERATION_TIME)
+    assert sample == (1, 0, 3, 3 * ITERATION_TIME)
+    assert statistics.counters == (1, 0, 2, 2 * ITERATION_TIME)
+
+    # The differences of samples taken without a clear miss nothing
+    counting = model.Statistics()
+    first = counting.counters
+    for result in [finished(3), finished(6, converged=False), finished(2)]:
+        counting.edge(result, ITERATION_TIME)
+    assert model.interval(counting.counters, first) == (3, 1, 11, 11 * ITERATION_TIME)
+
+
 # Merge rule
 
 MERGE_CASES = [

diff --git a/model/lastovo_model.py b/model/lastovo_model.py
index 59406d5..5a5a9fb 100644
--- a/model/lastovo_model.py
+++ b/model/lastovo_model.py
@@ -214,6 +214,7 @@ class Result:
     converged: bool
     gave_up: bool
     frame_error: bool
+    corrected: int = 0
     counts: list = field(default_factory=list)
 
     @property
@@ -319,6 +320,10 @@ class Decoder:
     def unsatisfied(self):
         return int(self.summary_par.sum())
 
+    def corrected(self):
+        # Count the hard decisions that differ from the read's, whose LLR 0 reads as bit 0
+        return int((self.hard != (self.llr < 0)).sum())
+
     def decode(self, codes, llr_table=RESET_LLR_TABLE, offset=RESET_OFFSET,
                max_iter=RESET_MAX_ITER, give_up=RESET_GIVE_UP, frame_error=False):
         self._reset(codes, llr_table, offset)
@@ -361,7 +366,7 @@ class Decoder:
 
         return Result(hard=self.hard.reshape(VARIABLES).astype(np.uint8), iterations=iteration,
                       unsat=count, converged=converged, gave_up=gave_up,
-                      frame_error=bool(frame_error), counts=counts)
+                      frame_error=bool(frame_error), corrected=self.corrected(), counts=counts)
 
 
 # Streams and framing
diff --git a/tests/test_model.py b/tests/test_model.py
index 3947006..b5d9178 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -176,6 +176,75 @@ def test_model_matches_scalar_reference(code, decoder, llr_table, offset):
     assert np.array_equal(np.array(hard, dtype=np.uint8), result.hard)
 
 
+# Corrected-bit count
+
+def read_decisions(codes, llr_table):
+    # Take the sign bit of each code's table entry, one code at a time
+    return np.array([(llr_table >> (4 * int(c) + 3)) & 1 for c in np.ravel(codes)], dtype=np.uint8)
+
+
+def test_corrected_zero_at_max_iter_zero(code, decoder):
+    rng = np.random.default_rng(105)
+    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
+    codes = model.quantize(model.transmit(word, 0.45, rng))
+    result = decoder.decode(codes, max_iter=0)
+    read = read_decisions(codes, model.RESET_LLR_TABLE)
+    print(f"read errors {int((read != word).sum())}, unsatisfied {result.unsat}, corrected {result.corrected}")
+    assert result.iterations == 0 and not result.converged and (read != word).any()
+    assert np.array_equal(result.hard, read)
+    assert result.corrected == 0
+
+
+def test_corrected_zero_for_clean_codeword(code, decoder):
+    rng = np.random.default_rng(106)
+    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
+    codes = model.quantize(model.transmit(word, 0.0, rng))
+    result = decoder.decode(codes)
+    print(f"status 0x{result.status:06x}, corrected {result.corrected}")
+    assert result.converged and result.iterations == 0
+    assert result.corrected == 0
+
+
+def test_corrected_counts_read_errors(code, decoder):
+    rng = np.random.default_rng(107)
+    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
+    codes = model.quantize(model.transmit(word, 0.4, rng))
+    result = decoder.decode(codes)
+    read_errors = int((read_decisions(codes, model.RESET_LLR_TABLE) != word).sum())
+    print(f"{result.iterations} iterations, read errors {read_errors}, corrected {result.corrected}")
+    assert result.converged and np.array_equal(result.hard, word)
+    assert result.corrected == read_errors > 0
+
+
+def test_corrected_with_zero_llr_and_no_convergence(code, decoder):
+    # Read code 4, whose LLR is 0, as bit 0, and stop the decode short of a codeword
+    llr_table = 0x8BD0F357
+    rng = np.random.default_rng(108)
+    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
+    codes = model.quantize(model.transmit(word, 0.5, rng))
+    result = decoder.decode(codes, llr_table=llr_table, offset=0, max_iter=3, give_up=0)
+    read = read_decisions(codes, llr_table)
+    expected = int((result.hard != read).sum())
+    print(f"{int((codes == 4).sum())} reads of code 4, unsatisfied {result.unsat}, corrected {result.corrected}")
+    assert (codes == 4).any() and not result.converged and result.iterations == 3
+    assert result.corrected == expected > 0
+
+
+def test_corrected_counts_filled_variables_with_code_zero(code, decoder):
+    # Fill after beat 100 with code 0, which the inverted table reads as bit 1
+    llr_table = 0x7531FDB9
+    rng = np.random.default_rng(109)
+    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
+    codes = model.frame_codes(model.quantize(model.transmit(word, 0.4, rng)), 100)
+    result = decoder.decode(codes, llr_table=llr_table, max_iter=4, give_up=0, frame_error=True)
+    filled = slice(101 * model.BEAT_CODES, model.VARIABLES)
+    read = read_decisions(codes, llr_table)
+    print(f"filled variables decoded as 0: {int((result.hard[filled] == 0).sum())}, corrected {result.corrected}")
+    assert read[filled].all()
+    assert result.corrected == int((result.hard != read).sum())
+    assert result.corrected >= int((result.hard[filled] == 0).sum()) > 0
+
+
 # Merge rule
 
 MERGE_CASES = [

diff --git a/scripts/gen_cases.py b/scripts/gen_cases.py
index 79cb072..0cf0f16 100644
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -88,7 +88,7 @@ def hex_lines(values, digits):
 
 def run_case(code, decoder, name, seed, words):
     rng = np.random.default_rng(seed)
-    lines = {"info": [len(words)], "in": [], "frame": [], "cfg": [], "out": [], "stat": []}
+    lines = {"info": [len(words)], "in": [], "frame": [], "cfg": [], "out": [], "stat": [], "corr": []}
     rows = []
     codeword = codes = None
     for index, word in enumerate(words):
@@ -119,16 +119,17 @@ def run_case(code, decoder, name, seed, words):
         lines["cfg"] += list(word.config)
         lines["out"] += model.payload_beats(result.hard)
         lines["stat"].append(result.status)
+        lines["corr"].append(result.corrected)
         rows.append((index, word, result, errors))
         print(f"{name} {index}: sigma {word.sigma}, iterations {result.iterations}, unsatisfied {result.unsat},"
               f" converged {int(result.converged)}, gave up {int(result.gave_up)},"
-              f" frame error {int(result.frame_error)}, bit errors {errors}"
+              f" frame error {int(result.frame_error)}, corrected {result.corrected}, bit errors {errors}"
               f" ({time.monotonic() - started:.1f} s)", flush=True)
     return lines, rows
 
 
 def write_case(folder, name, lines):
-    digits = {"info": 8, "in": 24, "frame": 8, "cfg": 8, "out": 16, "stat": 8}
+    digits = {"info": 8, "in": 24, "frame": 8, "cfg": 8, "out": 16, "stat": 8, "corr": 8}
     for kind, values in lines.items():
         (folder / f"{name}.{kind}.hex").write_text(hex_lines(values, digits[kind]))
 
@@ -176,6 +177,7 @@ def readme(cases, timing):
         "``NAME.cfg.hex``     4 a codeword          ``LLR_TABLE``, ``OFFSET``, ``MAX_ITER``, ``GIVE_UP``",
         "``NAME.out.hex``     224 a codeword        payload beat, bit ``i`` is variable ``64k + i``",
         "``NAME.stat.hex``    1 a codeword          expected ``LAST_STATUS``",
+        "``NAME.corr.hex``    1 a codeword          expected ``CORRECTED``",
         "``timing.hex``       3                     iteration cycles at 16 and at 8 lanes, load cycles",
         "                                           at 16 lanes",
         "==================== ===================== ==================================================",
@@ -208,15 +210,19 @@ def readme(cases, timing):
         for index, word, result, errors in rows:
             body.append([index, word.sigma, f"0x{word.llr_table:08X}", word.offset, word.max_iter, word.give_up,
                          "none" if word.missing_last else word.last_beat, result.iterations, result.unsat,
-                         int(result.converged), int(result.gave_up), int(result.frame_error), errors])
+                         int(result.converged), int(result.gave_up), int(result.frame_error), result.corrected,
+                         errors])
         text += simple_table(["Codeword", "Sigma", "LLR_TABLE", "OFFSET", "MAX_ITER", "GIVE_UP", "Frame",
-                              "Iterations", "Unsatisfied", "Converged", "Gave up", "Frame error", "Bit errors"],
+                              "Iterations", "Unsatisfied", "Converged", "Gave up", "Frame error", "Corrected",
+                              "Bit errors"],
                              body)
         text.append("")
     text += [
         "The Frame column gives the beat that carries ``in_last``, or none where ``in_last`` is missing",
         "on beat 511. Bit errors count the hard decisions of all 16,384 variables that differ from the",
-        "codeword sent.",
+        "codeword sent. Corrected is the expected ``CORRECTED``, the number of variables whose decoded",
+        "value differs from the hard decision of their read under the codeword's LLR table, with code 0",
+        "for the variables that the loader fills. It is 0 for every decode with ``MAX_ITER`` 0.",
         "",
     ]
     return "\n".join(text)

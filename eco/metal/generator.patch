diff --git a/scripts/gen_cases.py b/scripts/gen_cases.py
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -86,9 +86,9 @@
     return "".join(f"{v:0{digits}x}\n" for v in values)
 
 
-def run_case(code, decoder, name, seed, words):
+def run_case(code, decoder, name, seed, words, timing):
     rng = np.random.default_rng(seed)
-    lines = {"info": [len(words)], "in": [], "frame": [], "cfg": [], "out": [], "stat": [], "corr": []}
+    lines = {"info": [len(words)], "in": [], "frame": [], "cfg": [], "out": [], "stat": [], "corr": [], "count": []}
     rows = []
     codeword = codes = None
     for index, word in enumerate(words):
@@ -120,6 +120,7 @@
         lines["out"] += model.payload_beats(result.hard)
         lines["stat"].append(result.status)
         lines["corr"].append(result.corrected)
+        lines["count"] += [model.decode_cycles(result, timing[0]), model.decode_cycles(result, timing[1])]
         rows.append((index, word, result, errors))
         print(f"{name} {index}: sigma {word.sigma}, iterations {result.iterations}, unsatisfied {result.unsat},"
               f" converged {int(result.converged)}, gave up {int(result.gave_up)},"
@@ -129,7 +130,7 @@
 
 
 def write_case(folder, name, lines):
-    digits = {"info": 8, "in": 24, "frame": 8, "cfg": 8, "out": 16, "stat": 8, "corr": 8}
+    digits = {"info": 8, "in": 24, "frame": 8, "cfg": 8, "out": 16, "stat": 8, "corr": 8, "count": 8}
     for kind, values in lines.items():
         (folder / f"{name}.{kind}.hex").write_text(hex_lines(values, digits[kind]))
 
@@ -178,6 +179,8 @@
         "``NAME.out.hex``     224 a codeword        payload beat, bit ``i`` is variable ``64k + i``",
         "``NAME.stat.hex``    1 a codeword          expected ``LAST_STATUS``",
         "``NAME.corr.hex``    1 a codeword          expected ``CORRECTED``",
+        "``NAME.count.hex``   2 a codeword          ``DEC_CYCLES`` that the decode adds, at 16 and at 8",
+        "                                           lanes",
         "``timing.hex``       3                     iteration cycles at 16 and at 8 lanes, load cycles",
         "                                           at 16 lanes",
         "==================== ===================== ==================================================",
@@ -190,7 +193,9 @@
         "The iteration figures come from the schedule and the gap rule: 128 issue cycles a residue class",
         "times the residues, the gaps between columns and the drain of 12 cycles. The load figure",
         "assumes a beat accepted every other cycle from cycle 0 and counts through the judgement after",
-        "load. It is informative only.",
+        "load. It is informative only. The decode cycles in ``NAME.count.hex`` are a decode's iterations",
+        "times the iteration figure of the lane count, since ``DEC_CYCLES`` counts from the judgement after",
+        "load to the judgement that stops the decode.",
         "",
         "================================= ======",
         "Figure                            Cycles",
@@ -240,13 +245,6 @@
     schedule = model.load_schedule()
     decoder = model.Decoder(code, schedule.ORDER)
 
-    # Write every case
-    summary = []
-    for name, seed, description, words in CASES:
-        lines, rows = run_case(code, decoder, name, seed, words)
-        write_case(args.out, name, lines)
-        summary.append((name, seed, description, rows))
-
     # Write the schedule's predictions
     timing = [model.iteration_cycles(code, schedule.ORDER, schedule.FIRST16, 16),
               model.iteration_cycles(code, schedule.ORDER, schedule.FIRST8, 8),
@@ -255,6 +253,13 @@
     print(f"timing: {timing[0]} cycles an iteration at 16 lanes, {timing[1]} at 8 lanes,"
           f" load {timing[2]} cycles at 16 lanes", flush=True)
 
+    # Write every case
+    summary = []
+    for name, seed, description, words in CASES:
+        lines, rows = run_case(code, decoder, name, seed, words, timing)
+        write_case(args.out, name, lines)
+        summary.append((name, seed, description, rows))
+
     (args.out / "README.rst").write_text(readme(summary, timing))
     size = sum(path.stat().st_size for path in args.out.iterdir())
     print(f"wrote {args.out} ({size} bytes) in {time.monotonic() - started:.1f} s", flush=True)

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,6 +31,8 @@
 ``NAME.out.hex``     224 a codeword        payload beat, bit ``i`` is variable ``64k + i``
 ``NAME.stat.hex``    1 a codeword          expected ``LAST_STATUS``
 ``NAME.corr.hex``    1 a codeword          expected ``CORRECTED``
+``NAME.count.hex``   2 a codeword          ``DEC_CYCLES`` that the decode adds, at 16 and at 8
+                                           lanes
 ``timing.hex``       3                     iteration cycles at 16 and at 8 lanes, load cycles
                                            at 16 lanes
 ==================== ===================== ==================================================
@@ -43,7 +45,9 @@
 The iteration figures come from the schedule and the gap rule: 128 issue cycles a residue class
 times the residues, the gaps between columns and the drain of 12 cycles. The load figure
 assumes a beat accepted every other cycle from cycle 0 and counts through the judgement after
-load. It is informative only.
+load. It is informative only. The decode cycles in ``NAME.count.hex`` are a decode's iterations
+times the iteration figure of the lane count, since ``DEC_CYCLES`` counts from the judgement after
+load to the judgement that stops the decode.
 
 ================================= ======
 Figure                            Cycles
diff --git a/tests/cases/config.count.hex b/tests/cases/config.count.hex
new file mode 100644
--- /dev/null
+++ b/tests/cases/config.count.hex
@@ -0,0 +1,12 @@
+00001531
+00002931
+00001531
+00002931
+000010f4
+000020f4
+00000cb7
+000018b7
+000010f4
+000020f4
+000010f4
+000020f4
diff --git a/tests/cases/frame.count.hex b/tests/cases/frame.count.hex
new file mode 100644
--- /dev/null
+++ b/tests/cases/frame.count.hex
@@ -0,0 +1,6 @@
+00001dab
+000039ab
+00000cb7
+000018b7
+000010f4
+000020f4
diff --git a/tests/cases/limits.count.hex b/tests/cases/limits.count.hex
new file mode 100644
--- /dev/null
+++ b/tests/cases/limits.count.hex
@@ -0,0 +1,20 @@
+00000000
+00000000
+00000000
+00000000
+0000043d
+0000083d
+00000cb7
+000018b7
+000043d0
+000083d0
+0000087a
+0000107a
+000043d0
+000083d0
+0000087a
+0000107a
+000438c3
+000834c3
+0000087a
+0000107a
diff --git a/tests/cases/smoke.count.hex b/tests/cases/smoke.count.hex
new file mode 100644
--- /dev/null
+++ b/tests/cases/smoke.count.hex
@@ -0,0 +1,4 @@
+0000043d
+0000083d
+0000087a
+0000107a
diff --git a/tests/cases/workload.count.hex b/tests/cases/workload.count.hex
new file mode 100644
--- /dev/null
+++ b/tests/cases/workload.count.hex
@@ -0,0 +1,32 @@
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+0000087a
+0000107a
+00001531
+00002931
+000010f4
+000020f4
+00000cb7
+000018b7
+000010f4
+000020f4
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+00000cb7
+000018b7
+000010f4
+000020f4

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0636a3c..3ae31ab 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,6 +30,7 @@ File                 Lines                 Value
 ``NAME.cfg.hex``     4 a codeword          ``LLR_TABLE``, ``OFFSET``, ``MAX_ITER``, ``GIVE_UP``
 ``NAME.out.hex``     224 a codeword        payload beat, bit ``i`` is variable ``64k + i``
 ``NAME.stat.hex``    1 a codeword          expected ``LAST_STATUS``
+``NAME.corr.hex``    1 a codeword          expected ``CORRECTED``
 ``timing.hex``       3                     iteration cycles at 16 and at 8 lanes, load cycles
                                            at 16 lanes
 ==================== ===================== ==================================================
@@ -60,12 +61,12 @@ smoke
 
 Two codewords at moderate noise with the reset register values. Seed 11.
 
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Bit errors
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-0        0.35  0x9BDF1357 1      16       4       511   1          0           1         0       0           0
-1        0.35  0x9BDF1357 1      16       4       511   2          0           1         0       0           0
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Corrected Bit errors
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+0        0.35  0x9BDF1357 1      16       4       511   1          0           1         0       0           38        0
+1        0.35  0x9BDF1357 1      16       4       511   2          0           1         0       0           38        0
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
 
 workload
 ~~~~~~~~
@@ -73,26 +74,26 @@ workload
 Sixteen codewords with the reset register values, decoded back to back for the iteration-time
 figure. Seed 12.
 
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Bit errors
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-0        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-1        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-2        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-3        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-4        0.4   0x9BDF1357 1      16       4       511   2          0           1         0       0           0
-5        0.4   0x9BDF1357 1      16       4       511   5          0           1         0       0           0
-6        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           0
-7        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-8        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           0
-9        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-10       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-11       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-12       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-13       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-14       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           0
-15       0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           0
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Corrected Bit errors
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+0        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           107       0
+1        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           86        0
+2        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           104       0
+3        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           105       0
+4        0.4   0x9BDF1357 1      16       4       511   2          0           1         0       0           81        0
+5        0.4   0x9BDF1357 1      16       4       511   5          0           1         0       0           101       0
+6        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           91        0
+7        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           113       0
+8        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           81        0
+9        0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           94        0
+10       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           102       0
+11       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           94        0
+12       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           104       0
+13       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           100       0
+14       0.4   0x9BDF1357 1      16       4       511   3          0           1         0       0           94        0
+15       0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           108       0
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
 
 config
 ~~~~~~
@@ -101,16 +102,16 @@ LLR tables and offsets that change from codeword to codeword. The inverted table
 the decoder converge to the complement of the codeword sent, which is also a codeword because every
 check has an even row weight. Seed 13.
 
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Bit errors
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-0        0.4   0x9BDF1357 0      16       4       511   5          0           1         0       0           0
-1        0.4   0x8ACE2467 2      16       4       511   5          0           1         0       0           0
-2        0.4   0x7531FDB9 1      16       4       511   4          0           1         0       0           16384
-3        0.4   0x9BDF1357 15     8        3       511   3          312         0         1       0           88
-4        0.4   0xDEFF1123 3      16       4       511   4          340         0         1       0           103
-5        0.4   0x9D000037 1      8        2       511   4          0           1         0       0           0
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Corrected Bit errors
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+0        0.4   0x9BDF1357 0      16       4       511   5          0           1         0       0           112       0
+1        0.4   0x8ACE2467 2      16       4       511   5          0           1         0       0           102       0
+2        0.4   0x7531FDB9 1      16       4       511   4          0           1         0       0           96        16384
+3        0.4   0x9BDF1357 15     8        3       511   3          312         0         1       0           0         88
+4        0.4   0xDEFF1123 3      16       4       511   4          340         0         1       0           0         103
+5        0.4   0x9D000037 1      8        2       511   4          0           1         0       0           167       0
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
 
 limits
 ~~~~~~
@@ -120,34 +121,36 @@ before them. Codeword 7 sets MAX_ITER to the iteration at which codeword 5 gave
 rules apply at one judgement. The generator checks that the heavy-noise codeword never reaches a
 count of 0 in its 255 iterations. Seed 14.
 
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Bit errors
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-0        0.4   0x9BDF1357 1      0        4       511   0          330         0         0       0           102
-1        0.0   0x9BDF1357 1      0        4       511   0          0           1         0       0           0
-2        0.48  0x9BDF1357 1      1        4       511   1          444         0         0       0           396
-3        0.4   0x9BDF1357 1      255      4       511   3          0           1         0       0           0
-4        0.48  0x9BDF1357 1      16       0       511   16         428         0         0       0           288
-5        0.48  0x9BDF1357 1      16       1       511   2          486         0         1       0           243
-6        0.48  0x9BDF1357 1      16       255     511   16         428         0         0       0           288
-7        0.48  0x9BDF1357 1      2        1       511   2          486         0         1       0           243
-8        0.6   0x9BDF1357 1      255      0       511   255        688         0         0       0           850
-9        0.6   0x9BDF1357 1      255      1       511   2          672         0         1       0           824
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Corrected Bit errors
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+0        0.4   0x9BDF1357 1      0        4       511   0          330         0         0       0           0         102
+1        0.0   0x9BDF1357 1      0        4       511   0          0           1         0       0           0         0
+2        0.48  0x9BDF1357 1      1        4       511   1          444         0         0       0           291       396
+3        0.4   0x9BDF1357 1      255      4       511   3          0           1         0       0           86        0
+4        0.48  0x9BDF1357 1      16       0       511   16         428         0         0       0           185       288
+5        0.48  0x9BDF1357 1      16       1       511   2          486         0         1       0           118       243
+6        0.48  0x9BDF1357 1      16       255     511   16         428         0         0       0           185       288
+7        0.48  0x9BDF1357 1      2        1       511   2          486         0         1       0           118       243
+8        0.6   0x9BDF1357 1      255      0       511   255        688         0         0       0           229       850
+9        0.6   0x9BDF1357 1      255      1       511   2          672         0         1       0           195       824
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
 
 frame
 ~~~~~
 
 Framing errors followed by a normal codeword, with the reset register values. Seed 15.
 
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Bit errors
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
-0        0.4   0x9BDF1357 1      16       4       100   7          778         0         1       1           6593
-1        0.4   0x9BDF1357 1      16       4       none  3          0           1         0       1           0
-2        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           0
-======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ==========
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+Codeword Sigma LLR_TABLE  OFFSET MAX_ITER GIVE_UP Frame Iterations Unsatisfied Converged Gave up Frame error Corrected Bit errors
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
+0        0.4   0x9BDF1357 1      16       4       100   7          778         0         1       1           247       6593
+1        0.4   0x9BDF1357 1      16       4       none  3          0           1         0       1           117       0
+2        0.4   0x9BDF1357 1      16       4       511   4          0           1         0       0           91        0
+======== ===== ========== ====== ======== ======= ===== ========== =========== ========= ======= =========== ========= ==========
 
 The Frame column gives the beat that carries ``in_last``, or none where ``in_last`` is missing
 on beat 511. Bit errors count the hard decisions of all 16,384 variables that differ from the
-codeword sent.
+codeword sent. Corrected is the expected ``CORRECTED``, the number of variables whose decoded
+value differs from the hard decision of their read under the codeword's LLR table, with code 0
+for the variables that the loader fills. It is 0 for every decode with ``MAX_ITER`` 0.
diff --git a/tests/cases/config.corr.hex b/tests/cases/config.corr.hex
new file mode 100644
index 0000000..343c592
--- /dev/null
+++ b/tests/cases/config.corr.hex
@@ -0,0 +1,6 @@
+00000070
+00000066
+00000060
+00000000
+00000000
+000000a7
diff --git a/tests/cases/frame.corr.hex b/tests/cases/frame.corr.hex
new file mode 100644
index 0000000..fd2b721
--- /dev/null
+++ b/tests/cases/frame.corr.hex
@@ -0,0 +1,3 @@
+000000f7
+00000075
+0000005b
diff --git a/tests/cases/limits.corr.hex b/tests/cases/limits.corr.hex
new file mode 100644
index 0000000..56e87c4
--- /dev/null
+++ b/tests/cases/limits.corr.hex
@@ -0,0 +1,10 @@
+00000000
+00000000
+00000123
+00000056
+000000b9
+00000076
+000000b9
+00000076
+000000e5
+000000c3
diff --git a/tests/cases/smoke.corr.hex b/tests/cases/smoke.corr.hex
new file mode 100644
index 0000000..b5da617
--- /dev/null
+++ b/tests/cases/smoke.corr.hex
@@ -0,0 +1,2 @@
+00000026
+00000026
diff --git a/tests/cases/workload.corr.hex b/tests/cases/workload.corr.hex
new file mode 100644
index 0000000..908d9c3
--- /dev/null
+++ b/tests/cases/workload.corr.hex
@@ -0,0 +1,16 @@
+0000006b
+00000056
+00000068
+00000069
+00000051
+00000065
+0000005b
+00000071
+00000051
+0000005e
+00000066
+0000005e
+00000068
+00000064
+0000005e
+0000006c

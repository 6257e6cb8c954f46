--- a/rtl/bodkin_elim.sv
+++ b/rtl/bodkin_elim.sv
@@ -102,14 +102,13 @@
   logic                  shift_enable;
   logic                  row_enable;
   (* keep *) logic       step_enable;
-
-  // Nothing reads this register in the A stepping. It is kept for the stop term of the B stepping.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic       unpivoted_syndrome_zero;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic                  unpivoted_syndrome_zero_next;
 
-  assign step_enable = active & columns_pending;
+  // End the pass once every unpivoted residual is zero
+  // The register is loaded at the end of a search cycle, so the pass ends in that step's XOR cycle,
+  // which then gives the final update. The skipped pivots have zero residuals and change no result.
+  assign step_enable = active & columns_pending & ~unpivoted_syndrome_zero;
   assign step_xor = xor_phase & step_enable;
   assign pass_end = active & ~step_enable;
   assign shift_enable = load_shift | step_xor;

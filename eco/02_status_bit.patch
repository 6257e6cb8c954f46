--- a/rtl/bodkin_assemble.sv
+++ b/rtl/bodkin_assemble.sv
@@ -36,6 +36,7 @@
   output logic [31:0]            count_decodes,
   output logic [31:0]            count_fallbacks,
   output logic [31:0]            count_flagged,
+  output logic                   flagged_fallback_delivered,
 
   // Correction reads from the register port
   input  logic                   corr_req,
@@ -463,6 +464,9 @@
     .count     (count_flagged)
   );
 
+  // Mark a delivered decode that was flagged after using the array
+  assign flagged_fallback_delivered = slot_release & release_flag & fallback_used;
+
   // Return a register read
   logic corr_clk;
 
--- a/rtl/bodkin_dec.sv
+++ b/rtl/bodkin_dec.sv
@@ -143,6 +143,7 @@
   logic [31:0]  count_decodes;
   logic [31:0]  count_fallbacks;
   logic [31:0]  count_flagged;
+  logic         flagged_fallback_delivered;
 
   // Register access to the macros
   logic         mem_req_x;
@@ -379,6 +380,7 @@
     .count_decodes   (count_decodes),
     .count_fallbacks (count_fallbacks),
     .count_flagged   (count_flagged),
+    .flagged_fallback_delivered (flagged_fallback_delivered),
     .corr_req        (corr_req),
     .corr_basis      (corr_basis),
     .corr_addr       (corr_addr),
@@ -415,6 +417,7 @@
     .count_decodes     (count_decodes),
     .count_fallbacks   (count_fallbacks),
     .count_flagged     (count_flagged),
+    .flagged_fallback_delivered (flagged_fallback_delivered),
     .mem_req_x         (mem_req_x),
     .mem_req_z         (mem_req_z),
     .mem_write         (mem_write),
--- a/rtl/bodkin_regs.sv
+++ b/rtl/bodkin_regs.sv
@@ -32,6 +32,7 @@
   input  logic [31:0]  count_decodes,
   input  logic [31:0]  count_fallbacks,
   input  logic [31:0]  count_flagged,
+  input  logic         flagged_fallback_delivered,
 
   output logic         mem_req_x,
   output logic         mem_req_z,
@@ -109,19 +110,13 @@
   logic         status_write;
   logic         frame_err;
   logic         refused;
+  logic         fallback_flagged;
   logic [31:0]  register_read;
   logic [31:0]  read_value;
 
   logic [1:0]   cfg_busy;
   logic [7:0]   table_busy;
 
-  // Reserved STATUS bit, from a kept tie cell for the metal-only respin
-  (* keep *) logic status_reserved_bit;
-
-  (* keep *) TIELOx1_ASAP7_75t_L u_status_reserved_tie (
-    .L (status_reserved_bit)
-  );
-
   // Synchronize the request
   bodkin_sync #(
     .WIDTH (1)
@@ -367,6 +362,15 @@
     end
   end
 
+  // Latch a flagged decode that used the array until its bit is cleared
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fallback_flagged <= 1'b0;
+    end else begin
+      fallback_flagged <= flagged_fallback_delivered | (fallback_flagged & ~(status_write & access_wdata[2]));
+    end
+  end
+
   // Read the registers
   always_comb begin
     register_read = 32'h0000_0000;
@@ -379,7 +383,7 @@
           4'h0: register_read = BLOCK_ID;
           4'h1: register_read = PARAM_VALUE;
           4'h2: register_read = {24'h00_0000, ctrl_cheap_weight, 3'b000, ctrl_enable};
-          4'h3: register_read = {23'h00_0000, busy, 5'b00000, status_reserved_bit, refused, frame_err};
+          4'h3: register_read = {23'h00_0000, busy, 5'b00000, fallback_flagged, refused, frame_err};
           4'h4: register_read = count_decodes;
           4'h5: register_read = count_fallbacks;
           4'h6: register_read = count_flagged;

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
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 23:39:02.957945635 +0000
+++ b/model/gen_cases.py	2026-12-25 23:39:04.211248816 +0000
@@ -1028,6 +1028,99 @@
     return stream, text
 
 
+
+def case_fallback_flag(n, seed, stepping="A"):
+    # Three-check cycle, an all-zero row and a check over ELIM_ROWS + 1 qubits, on free
+    # checks and sites of the distance-7 code in configuration 0
+    cycle_checks, cycle_qubits = (0, 1, 2), (0, 1, 2)
+    zero_check, wide_check = 3, 4
+    wide_qubits = range(96, 96 + n + 1)
+    rows = ([0] * 64, [0] * 64)
+    for k, cycle_check in enumerate(cycle_checks):
+        rows[0][cycle_check] = 1 << cycle_qubits[k - 1] | 1 << cycle_qubits[k]
+    rows[0][wide_check] = sum(1 << q for q in wide_qubits)
+    code = Code("flag-gadgets", rows, list(cycle_qubits) + list(wide_qubits))
+    (c1, c2, c3), (q1, q2, q3) = cycle_checks, cycle_qubits
+
+    stream = Stream(n, stepping)
+    prologue(stream)
+    load(stream, 0, code, extra_checks=[zero_check])
+    load_weights(stream, 0, uniform(8), code.sites)
+    set_patches(stream, [patch_cfg(0, 0)] * 16)
+    stream.write(CTRL, ctrl(2))
+    stream.write(STATUS, 0x7)
+    stream.read(STATUS)
+    log = []
+
+    def bit(*qubits):
+        return sum(1 << q for q in qubits)
+
+    def send(patch, what, syndrome_x, erasure=0, **expected):
+        result = stream.frame(patch, (syndrome_x, 0), erasure, 0)
+        check(result, what, **expected)
+        log.append(f"{len(stream.decodes):3d}. patch {patch:2d}: {what}: flag {int(result.flag)}, "
+                   f"array {int(result.fallback_used)}"
+                   + (f" ({', '.join(result.reasons)})" if result.reasons else ""))
+
+    def status(what=""):
+        value = stream.read(STATUS)
+        log.append(f"     STATUS reads {value:#x}" + (f" {what}" if what else ""))
+
+    def clear(value):
+        stream.write(STATUS, value)
+        log.append(f"     STATUS written with {value:#x}")
+
+    def unflagged_fallback(patch):
+        send(patch, "cycle, q1 erased, fault on q2", syndrome(rows[0], bit(q2)), bit(q1),
+             flag=False, fallback_used=True, correction_x=bit(q2))
+
+    def inconsistent(patch):
+        send(patch, "cycle, all erased, only c1 lit", bit(c1), bit(q1, q2, q3),
+             flag=True, fallback_used=True, reasons=("array inconsistent",))
+
+    unflagged_fallback(0)
+    stream.drain()
+    status("after an unflagged decode that used the array")
+    send(1, "lit check with an all-zero row", bit(zero_check),
+         flag=True, fallback_used=False, reasons=("lane inconsistent",))
+    send(2, f"one lit check over {n + 1} qubits", bit(wide_check),
+         flag=True, fallback_used=False, reasons=("column overflow",))
+    stream.drain()
+    status("after flagged decodes that did not use the array")
+    inconsistent(3)
+    stream.drain()
+    status("after a flagged decode that used the array")
+    for value in (0x3, 0x0, 0x4):
+        clear(value)
+        status()
+    inconsistent(4)
+    unflagged_fallback(5)
+    send(6, "lit check with an all-zero row", bit(zero_check),
+         flag=True, fallback_used=False, reasons=("lane inconsistent",))
+    stream.drain()
+    status("after a setting decode and two that do not set it")
+    clear(0xFFFFFFFF)
+    status()
+    inconsistent(7)
+    stream.drain()
+    status("at the end")
+    text = """
+STATUS.FALLBACK_FLAGGED of the B stepping (bit 2). Configuration 0 and weight
+table 0 (uniform weights 8) hold, in the X basis, the three-check cycle
+c1-q1-c2-q2-c3-q3 on checks and qubits 0 to 2, an all-zero row on check 3,
+and check 4 over qubits 96 up, one more than ELIM_ROWS. These are free checks
+and sites of the distance-7 code, so the case can follow a case that loaded
+that code. CHEAP_WEIGHT is 2. The decodes are an unflagged one that used the
+array, flagged ones that did not (a lane inconsistency and a column
+overflow), and one that the array finds inconsistent, which alone sets the
+bit. The case first clears STATUS, reads it after each drain and clears bit 2
+by writes of 1 only. It reads no counter or correction, so it can follow
+another case in one run, and it ends with the bit set. In order:
+
+""" + "\n".join(log)
+    return stream, text
+
+
 CASES = {
     "workload": case_workload,
     "burst": case_burst,
@@ -1038,6 +1131,7 @@
     "registers": case_registers,
     "dense": case_dense,
     "stop_term": case_stop_term,
+    "fallback_flag": case_fallback_flag,
 }
 
 
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py	2026-12-25 23:39:02.956257037 +0000
+++ b/model/stimulus.py	2026-12-25 23:39:04.209501448 +0000
@@ -17,6 +17,7 @@
 
 FRAME_ERR = 1 << 0
 REFUSED = 1 << 1
+FALLBACK_FLAGGED = 1 << 2
 BUSY = 1 << 8
 
 
@@ -101,6 +102,7 @@
         self.refusals = 0
         self.dropped = 0
         self.timing = []
+        self.fallback_flag_unsure = False
 
     @staticmethod
     def known(value, what):
@@ -163,6 +165,12 @@
         self.decodes = (self.decodes + 1) & MASK32
         self.fallbacks = (self.fallbacks + result.fallback_used) & MASK32
         self.flagged = (self.flagged + result.flag) & MASK32
+        if self.stepping == "B" and result.flag and result.fallback_used:
+            self.status |= FALLBACK_FLAGGED
+
+    def fallback_flag_in_flight(self):
+        """True while a decode that sets FALLBACK_FLAGGED may not have been delivered."""
+        return any(entry.result.flag and entry.result.fallback_used for entry in self.pending)
 
     def run_decode(self, entry, cheap_weight, stepping=None):
         frame = entry.frame
@@ -221,7 +229,12 @@
                                       "may not have started")
             self.ctrl = value
         elif address == 0x0003:
-            self.status &= ~(data & (FRAME_ERR | REFUSED))
+            cleared = data & (FRAME_ERR | REFUSED)
+            if self.stepping == "B" and data & FALLBACK_FLAGGED:
+                # A clear that may meet an undelivered setter leaves the bit unknown until the next clear
+                cleared |= FALLBACK_FLAGGED
+                self.fallback_flag_unsure = self.fallback_flag_in_flight()
+            self.status &= ~cleared
         elif 0x0010 <= address <= 0x001F:
             self.patch_cfg[address - 0x10] = data & 0x71
         elif 0x1000 <= address <= 0x17FF or 0x2000 <= address <= 0x27FF:
@@ -262,6 +275,9 @@
                 busy = 0
             else:
                 raise TimingDependent("STATUS.BUSY is read while a decode may be in flight")
+            if self.stepping == "B" and (self.fallback_flag_unsure or self.fallback_flag_in_flight()):
+                raise TimingDependent("STATUS.FALLBACK_FLAGGED is read while a decode that sets it may be "
+                                      "undelivered")
             return self.status | busy
         if 0x0004 <= address <= 0x0006:
             if self.pending:
diff -ruN a/model/tests/test_stepping.py b/model/tests/test_stepping.py
--- a/model/tests/test_stepping.py	2026-12-25 23:39:02.950869421 +0000
+++ b/model/tests/test_stepping.py	2026-12-25 23:39:04.214466472 +0000
@@ -71,7 +71,7 @@
     with open(os.path.join(folder, "notes.txt")) as handle:
         elim_rows = int(handle.read().split("ELIM_ROWS ", 1)[1].split(",", 1)[0])
     monkeypatch.setattr(stimulus, "decode", functools.partial(bodkin_model.decode, stepping="B"))
-    outputs, mismatches = replay(read_hex(os.path.join(folder, "stim.hex")), elim_rows)
+    outputs, mismatches = replay(read_hex(os.path.join(folder, "stim.hex")), elim_rows, "B")
     assert not mismatches
     assert outputs == read_hex(os.path.join(folder, "expect.hex"))
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 23:39:02.954618103 +0000
+++ b/tb/README.rst	2026-12-25 23:39:04.207521384 +0000
@@ -107,30 +107,39 @@
        stalled, which must all find a slot while a fifth waits.
      -
    * - ``registers``
-     - ``registers``
+     - ``registers``, ``fallback_flag``
      - Register map and windows. The bench adds read-only and unmapped
        addresses, aliasing above each window, ``STATUS`` write-one-to-clear,
-       the decode counters and read-back through the correction window.
+       the decode counters and read-back through the correction window. Then
+       ``STATUS.FALLBACK_FLAGGED``: set by a flagged decode that used the
+       array, left alone by a flagged one that did not and by an unflagged one
+       that did, kept by writes of 0 and cleared by a write of 1. Last the
+       ``STATUS`` sweeps of bits 0 and 2, after which ``DECODES``,
+       ``FALLBACKS`` and ``FLAGGED`` must have grown by the patch-rounds that
+       the bench saw delivered since the ``fallback_flag`` case began.
      -
    * - ``backpressure``
      - ``workload``
      - Random idle gaps on the readout and random ``pf_ready``.
      -
    * - ``reset_core``
-     - ``burst``
+     - ``burst``, ``fallback_flag``
      - ``rst_n`` at its minimum length at two random points of the traffic,
        then a clean pass, then while ingest discards beats after a beat 4
        without ``rd_last`` (the next frame must decode), then in every
-       ``clk`` cycle of a register transfer.
+       ``clk`` cycle of a register transfer. Last ``rst_n`` while
+       ``FALLBACK_FLAGGED`` is set, which must clear it.
      - R8, R9
    * - ``reset_reg``
-     - ``burst``
+     - ``burst``, ``fallback_flag``
      - ``reg_rst_n`` during register accesses while the case decodes, then in
-       every ``clk`` cycle of a transfer.
+       every ``clk`` cycle of a transfer. Last ``reg_rst_n`` while
+       ``FALLBACK_FLAGGED`` is set, which must leave it set.
      - R8, R9
    * - ``reset_both``
-     - ``burst``
-     - Both resets together, as ``reset_core``.
+     - ``burst``, ``fallback_flag``
+     - Both resets together, as ``reset_core``, and both must clear
+       ``FALLBACK_FLAGGED``.
      - R8, R9
 
 Checks
@@ -175,6 +184,12 @@
        are still checked. After a core reset, results of earlier frames may
        not appear, ``CTRL``, ``DECODES`` and ``PATCH_CFG`` read zero, and a
        held register request is acknowledged with the right data.
+   * - ``FALLBACK_FLAGGED``
+     - The bench sets its own copy of the bit when a patch-round that
+       ``timing.hex`` marks as using the array is delivered flagged, and
+       clears it on a write of 1 and on a core reset. The bench's own
+       ``STATUS`` reads take bit 2 from that copy. Where a setting delivery
+       falls within a transfer, the bit is not judged.
    * - Latency
      - In a run whose ``pf_ready`` is never low, the first beat of each basis
        leaves at most 240 cycles after beat 4 was accepted, and exactly when
@@ -204,6 +219,23 @@
 Zero-syndrome frames run during the sweep with pauses inside and between
 frames and random ``pf_ready``, so that the reset often meets an open port.
 
+STATUS sweeps
+-------------
+
+The ``registers`` run moves the event of a ``STATUS`` bit against a register
+transfer, one ``clk`` cycle at a time over 20 offsets from the cycle in which
+the host raises ``reg_req``. For bit 0 the event is a frame that ends on beat
+0, and for bit 2 the Z basis ``pf_last`` of a replayed ``fallback_flag`` frame
+that the bench holds with ``pf_ready`` low. At each offset the transfer is once
+a write of 1 to the bit and once a read of ``STATUS``. The read shows the bit
+only when the event came before the access, and the bit outlives the write
+only when the event came in the access's cycle or later, so exactly one of the
+two must hold at every offset. The first offset at which the bit outlives the
+write is where the write and the event share a cycle, and the bit must stay
+set there. The bit must be cleared at two offsets at least before it. An
+offset whose request lies within 25 ps of a ``clk`` edge is repeated, because
+the synchronizer could take it in either cycle.
+
 Reset simulation
 ----------------
 
diff -ruN a/tb/bodkin_tb.sv b/tb/bodkin_tb.sv
--- a/tb/bodkin_tb.sv	2026-12-25 23:39:02.952884060 +0000
+++ b/tb/bodkin_tb.sv	2026-12-25 23:39:04.205216420 +0000
@@ -29,7 +29,8 @@
   localparam logic [15:0] ADDR_PATCH_CFG = 16'h0010;
   localparam logic [31:0] CTRL_MASK = 32'h0000_00F1;
   localparam logic [31:0] PATCH_CFG_MASK = 32'h0000_0071;
-  localparam logic [31:0] STATUS_MASK = 32'h0000_0103;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_0107;
+  localparam int STATUS_FALLBACK_FLAGGED = 2;
   localparam int STATUS_BUSY = 8;
 
   // Bench limits
@@ -49,10 +50,12 @@
   localparam int KIND_GAP = 4;
   localparam int SOURCE_CASE = 0;
   localparam int SOURCE_ZERO = 1;
+  localparam int SOURCE_REPLAY = 2;
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
   localparam int READY_UNTIL_FULL = 3;
+  localparam int READY_FROM_CYCLE = 4;
   localparam int FATE_PERFORMED = 0;
   localparam int FATE_REFUSED = 1;
   localparam int FATE_AMBIGUOUS = 2;
@@ -149,6 +152,7 @@
   int     syndromes_checked = 0;
   int     syndromes_unchecked = 0;
   int     flagged_bases = 0;
+  int     fallbacks_delivered = 0;
   int     register_accesses = 0;
   int     core_resets_applied = 0;
   int     reg_resets_applied = 0;
@@ -160,10 +164,13 @@
   bit     report_passes = 1'b0;
 
   // Clocks
+  realtime clocks_start = 0.0;
+
   initial begin : core_clock
     int high_ps;
     int low_ps;
     wait (clocks_go);
+    clocks_start = $realtime;
     high_ps = period_ps / 2;
     low_ps = period_ps - high_ps;
     forever begin
@@ -356,6 +363,18 @@
   bit           col_staging_known = 1'b1;
   int           col_staging_target = -1;
 
+  // STATUS.FALLBACK_FLAGGED as the bench expects it, unknown after a clear that met a setting delivery
+  bit           fallback_flag_value = 1'b0;
+  bit           fallback_flag_known = 1'b1;
+  longint       fallback_flag_set_cycle = -1000;
+  longint       host_raise_cycle = 0;
+  realtime      host_raise_time = 0.0;
+  longint       host_ack_cycle = 0;
+
+  function automatic bit setting_delivery_during_transfer();
+    return fallback_flag_set_cycle >= host_raise_cycle - 2 && fallback_flag_set_cycle <= host_ack_cycle + 2;
+  endfunction
+
   // Interface state as the documents define it
   bit           core_sync_first = 1'b0;
   bit           core_sync_second = 1'b0;
@@ -469,6 +488,8 @@
     col_staging_known = !piece_pending;
     row_staging_target = -1;
     col_staging_target = -1;
+    fallback_flag_value = 1'b0;
+    fallback_flag_known = 1'b1;
   endfunction
 
   bit forms_disagree_noted = 1'b0;
@@ -535,9 +556,18 @@
       return $sformatf("case %s result %0d (frame %0d, patch %0d, basis %s)", case_name,
                        2 * frame.frame_index + basis, frame.frame_index, frame.patch, basis ? "Z" : "X");
     end
+    if (frame.frame_index < 0) return $sformatf("replayed frame (patch %0d, basis %s)", frame.patch, basis ? "Z" : "X");
     return $sformatf("zero-syndrome frame (patch %0d, basis %s)", frame.patch, basis ? "Z" : "X");
   endfunction
 
+  // A case frame that the bench sends again, with the case's expected results
+  logic [127:0] replay_beats [5];
+  logic [3:0]   replay_patch = '0;
+  logic [263:0] replay_result_x = '0;
+  logic [263:0] replay_result_z = '0;
+  logic [63:0]  replay_timing = '0;
+  bit           replay_ready = 1'b0;
+
   // Beat 4 accepted: the patch-round joins the output queue
   function automatic void accept_frame();
     frame_t frame;
@@ -556,7 +586,13 @@
     frame.timing = '0;
     frame.result_x[259:256] = open_patch;
     frame.result_z[259:256] = open_patch;
-    if (frame.from_case) begin
+    if (readout_source == SOURCE_REPLAY) begin
+      frame.frame_index = -1;
+      frame.result_x = replay_result_x;
+      frame.result_z = replay_result_z;
+      frame.timing = replay_timing;
+      if (open_patch != replay_patch) fail($sformatf("bench error: replayed frame arrives as patch %0d", open_patch));
+    end else if (frame.from_case) begin
       if (2 * case_frames_accepted + 2 > expect_count) begin
         fail($sformatf("case %s: frame %0d accepted but expect.hex holds %0d results", case_name,
                        case_frames_accepted, expect_count));
@@ -594,8 +630,11 @@
     end
   endfunction
 
+  longint last_drop_cycle = -1;
+
   function automatic void drop_frame();
     frames_dropped++;
+    last_drop_cycle = cycle;
     frame_open = 1'b0;
   endfunction
 
@@ -739,6 +778,11 @@
       out_basis = 1'b0;
       slot_busy[frame.slot][frame.patch] = 1'b0;
       last_z_cycle = cycle;
+      if (frame.timing[60]) fallbacks_delivered++;
+      if (out_flag && frame.timing[60]) begin
+        fallback_flag_value = 1'b1;
+        fallback_flag_set_cycle = cycle;
+      end
       void'(pending.pop_front());
     end
   endfunction
@@ -919,6 +963,15 @@
 
   function automatic void mirror_write(logic [15:0] addr, logic [31:0] data, int fate, bit reset_during);
     int target;
+    if (addr == ADDR_STATUS && data[STATUS_FALLBACK_FLAGGED]) begin
+      if (reset_during || setting_delivery_during_transfer()) begin
+        if (fallback_flag_value) fallback_flag_known = 1'b0;
+      end else begin
+        fallback_flag_value = 1'b0;
+        fallback_flag_known = 1'b1;
+      end
+      return;
+    end
     if (addr == ADDR_CTRL) begin
       ctrl_value = data & CTRL_MASK;
       if (data[0] && !reset_during) enable_known_set = 1'b1;
@@ -965,12 +1018,14 @@
 
 
   // Frame-tracker sink
-  int stall_filled = 0;
+  int     stall_filled = 0;
+  longint ready_from_cycle = 0;
 
   always @(negedge clk) begin : ready_driver
     case (ready_mode)
       READY_HIGH: pf_ready = 1'b1;
       READY_LOW: pf_ready = 1'b0;
+      READY_FROM_CYCLE: pf_ready = cycle >= ready_from_cycle;
       READY_UNTIL_FULL: begin
         pf_ready = 1'b0;
         if (slot_wait_cycles >= 2 * PACING) begin
@@ -997,6 +1052,7 @@
     int           epoch;
     int           expire;
     int           pause;
+    longint       at_cycle;
   } beat_t;
 
   beat_t beat_queue [$];
@@ -1011,7 +1067,7 @@
   endfunction
 
   function automatic void push_beat(logic [127:0] data, logic [3:0] patch, logic last, int source, int epoch, int expire,
-                                    int pause = 0);
+                                    int pause = 0, longint at_cycle = 0);
     beat_t beat;
     beat.data = data;
     beat.patch = patch;
@@ -1020,6 +1076,7 @@
     beat.epoch = epoch;
     beat.expire = expire;
     beat.pause = pause;
+    beat.at_cycle = at_cycle;
     beat_queue.push_back(beat);
     beats_pushed++;
   endfunction
@@ -1048,6 +1105,10 @@
         rd_valid = 1'b0;
         repeat (gap) @(negedge clk);
       end
+      while (cycle < beat.at_cycle - 1) begin
+        rd_valid = 1'b0;
+        @(negedge clk);
+      end
       rd_valid = 1'b1;
       rd_data = beat.data;
       rd_patch = beat.patch;
@@ -1173,6 +1234,8 @@
       reg_req <= 1'b1;
       host_transfer_write = request.write;
       host_raised_id = request.id;
+      host_raise_cycle = cycle;
+      host_raise_time = $realtime;
       register_accesses++;
 
       // Acknowledge, or withdrawal when the host side is reset
@@ -1184,6 +1247,7 @@
           acked = 1'b1;
           rdata = reg_rdata;
           ack_time = $realtime;
+          host_ack_cycle = cycle;
           break;
         end
         waited++;
@@ -1252,6 +1316,7 @@
   localparam int READ_COMPARE = 0;
   localparam int READ_CAPTURE = 1;
   localparam int READ_DELTA = 2;
+  localparam int READ_STATUS = 3;
   localparam int CHECK_POSITION = 0;
   localparam int CHECK_QUEUED = 1;
   localparam int CHECK_SLOT_WAIT = 2;
@@ -1307,11 +1372,11 @@
   endfunction
 
   function automatic void add_read(logic [15:0] addr, logic [31:0] value, string label);
-    add_op(OP_READ, '0, '0, 1'b0, addr, value, READ_COMPARE, 0, label);
+    add_op(OP_READ, '0, '0, 1'b0, addr, value, addr == ADDR_STATUS ? READ_STATUS : READ_COMPARE, 0, label);
   endfunction
 
   function automatic void add_read_masked(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string label);
-    add_op(OP_READ, '0, '0, 1'b0, addr, value, READ_COMPARE, 0, label, mask);
+    add_op(OP_READ, '0, '0, 1'b0, addr, value, addr == ADDR_STATUS ? READ_STATUS : READ_COMPARE, 0, label, mask);
   endfunction
 
   function automatic void add_capture(logic [15:0] addr, int slot, string label);
@@ -1375,6 +1440,10 @@
           OP_READ: begin
             host_call(1'b0, op.addr, 32'h0, 1'b0, op.label, acked, rdata, ack_time, resets_during);
             expected = op.mode == READ_DELTA ? captured[op.count] + op.value : op.value;
+            if (op.mode == READ_STATUS) begin
+              expected[STATUS_FALLBACK_FLAGGED] = fallback_flag_value;
+              if (!fallback_flag_known || setting_delivery_during_transfer()) op.mask[STATUS_FALLBACK_FLAGGED] = 1'b0;
+            end
             if (op.mode == READ_CAPTURE) captured[op.count] = rdata;
             else if (acked && resets_during == 0 && (rdata & op.mask) !== (expected & op.mask)) begin
               fail($sformatf("%s: read of %04h returned %08h, expected %08h under mask %08h", op.label, op.addr, rdata,
@@ -1462,7 +1531,7 @@
       case (int'(entry[143:136]))
         KIND_BEAT: add_op(OP_BEAT, entry[127:0], entry[131:128], entry[135], '0, '0, SOURCE_CASE, 0, label);
         KIND_WRITE: add_write(entry[47:32], entry[31:0], label);
-        KIND_READ: add_read(entry[47:32], entry[31:0], label);
+        KIND_READ: add_op(OP_READ, '0, '0, 1'b0, entry[47:32], entry[31:0], READ_COMPARE, 0, label);
         KIND_DRAIN: add_simple(OP_DRAIN, 0, label);
         default: add_simple(OP_GAP, int'(entry[31:0]), label);
       endcase
@@ -2033,8 +2102,211 @@
     run_program("sweep end");
   endtask
 
+  // Case frame to send again: the last one that sets FALLBACK_FLAGGED
+  function automatic void choose_replay();
+    int   frame;
+    int   position;
+    bit   discarding;
+    logic last;
+    logic [127:0] beats [5];
+    replay_ready = 1'b0;
+    frame = 0;
+    position = 0;
+    discarding = 1'b0;
+    for (int i = 1; i <= stim_count; i++) begin
+      if (stim_kind(i) != KIND_BEAT) continue;
+      last = stim_mem[i][135];
+      if (discarding) begin
+        if (last) discarding = 1'b0;
+        continue;
+      end
+      beats[position] = stim_mem[i][127:0];
+      if (position < 4) begin
+        position = last ? 0 : position + 1;
+        continue;
+      end
+      position = 0;
+      if (!last) begin
+        discarding = 1'b1;
+        continue;
+      end
+      if (timing_mem[frame + 1][60] && expect_mem[2 * frame + 1][261]) begin
+        replay_beats = beats;
+        replay_patch = stim_mem[i][131:128];
+        replay_result_x = expect_mem[2 * frame + 1];
+        replay_result_z = expect_mem[2 * frame + 2];
+        replay_timing = timing_mem[frame + 1];
+        replay_ready = 1'b1;
+      end
+      frame++;
+    end
+    if (!replay_ready) fail($sformatf("case %s holds no flagged frame that used the array", case_name));
+  endfunction
+
+  function automatic void add_replay();
+    for (int beat = 0; beat < 5; beat++) begin
+      add_op(OP_BEAT, replay_beats[beat], replay_patch, beat == 4, '0, '0, SOURCE_REPLAY, beat, "replayed frame");
+    end
+  endfunction
+
+  // clk cycle count at a time, and whether a clk edge lies within a guard band of it
+  function automatic longint cycle_at(realtime when);
+    longint from_first;
+    from_first = longint'((when - clocks_start) * 1000.0) - longint'(period_ps - period_ps / 2);
+    return from_first < 0 ? 0 : from_first / period_ps + 1;
+  endfunction
+
+  function automatic bit near_clk_edge(realtime when);
+    longint phase;
+    phase = (longint'((when - clocks_start) * 1000.0) - longint'(period_ps - period_ps / 2)) % period_ps;
+    return phase < SWEEP_GUARD_PS || phase > period_ps - SWEEP_GUARD_PS;
+  endfunction
+
+  // Same-cycle set and clear of a STATUS bit. The bit's event is moved in clk cycles against a
+  // register access, once a clearing write and once a read of STATUS. The read shows the bit only
+  // when the event came before the access, and the bit outlives the clear only when the event came
+  // in the access's cycle or later, so at every offset exactly one of the two holds. Where they
+  // meet, the clear and the event share a cycle and the event must win.
+  localparam int SWEEP_FIRST = 2;
+  localparam int SWEEP_POINTS = 20;
+  localparam int SWEEP_LEAD = 1;
+  localparam int SWEEP_GUARD_PS = 25;
+
+  task automatic sweep_access(input int bit_index, input int target, input bit clearing, output int offset,
+                              output bit value, output bit judged);
+    bit          acked;
+    logic [31:0] rdata;
+    realtime     ack_time;
+    realtime     request_time;
+    longint      request_cycle;
+    longint      event_cycle;
+    int          resets_during;
+    string       label;
+    label = $sformatf("sweep of STATUS bit %0d, offset %0d", bit_index, target);
+    host_call(1'b1, ADDR_STATUS, 32'(1) << bit_index, 1'b0, label, acked, rdata, ack_time, resets_during);
+
+    // Hold the replayed frame at the output
+    if (bit_index == STATUS_FALLBACK_FLAGGED) begin
+      ready_mode = READY_LOW;
+      add_replay();
+      run_program(label);
+      while (pf_valid !== 1'b1 || pending.size() != 1) @(posedge clk);
+    end
+
+    // Set the event, then let the host raise the request at a known reg_clk edge
+    @(posedge reg_clk);
+    request_time = $realtime + real'((SWEEP_LEAD + 1) * REG_PERIOD_PS) / 1000.0;
+    request_cycle = cycle_at(request_time);
+    if (bit_index == STATUS_FALLBACK_FLAGGED) begin
+      ready_from_cycle = request_cycle + target - 8;
+      ready_mode = READY_FROM_CYCLE;
+    end else begin
+      push_beat('0, 4'd1, 1'b1, SOURCE_ZERO, core_reset_epoch, 0, 0, request_cycle + target);
+    end
+    repeat (SWEEP_LEAD) @(posedge reg_clk);
+    host_call(clearing, ADDR_STATUS, clearing ? 32'(1) << bit_index : 32'h0, 1'b0, label, acked, rdata, ack_time,
+              resets_during);
+    judged = host_raise_time == request_time;
+    if (!clearing) value = rdata[bit_index];
+
+    // Let the event happen, then read the outcome of a clear
+    if (bit_index == STATUS_FALLBACK_FLAGGED) begin
+      while (pending.size() != 0 || out_beat != 0) @(posedge clk);
+      event_cycle = last_z_cycle;
+      ready_mode = READY_LOW;
+    end else begin
+      wait (beats_done == beats_pushed);
+      event_cycle = last_drop_cycle;
+    end
+    if (clearing) begin
+      host_call(1'b0, ADDR_STATUS, 32'h0, 1'b0, label, acked, rdata, ack_time, resets_during);
+      value = rdata[bit_index];
+    end
+    offset = int'(event_cycle - request_cycle);
+    for (int edge_index = 0; edge_index < 3; edge_index++) begin
+      if (near_clk_edge(request_time + edge_index * real'(REG_PERIOD_PS) / 1000.0)) judged = 1'b0;
+    end
+  endtask
+
+  task automatic status_sweep(input int bit_index);
+    bit kept [SWEEP_POINTS];
+    bit kept_seen [SWEEP_POINTS];
+    bit read_set [SWEEP_POINTS];
+    bit read_seen [SWEEP_POINTS];
+    bit value;
+    bit judged;
+    int offset;
+    int meet;
+    int cleared_points;
+    $display("[bench] sweep: STATUS bit %0d event against a clear and a read, %0d offsets", bit_index, SWEEP_POINTS);
+    for (int i = 0; i < SWEEP_POINTS; i++) begin
+      kept_seen[i] = 1'b0;
+      read_seen[i] = 1'b0;
+    end
+    for (int target = 0; target < SWEEP_POINTS; target++) begin
+      for (int clearing = 0; clearing < 2; clearing++) begin
+        for (int attempt = 0; attempt < 3; attempt++) begin
+          sweep_access(bit_index, SWEEP_FIRST + target, clearing, offset, value, judged);
+          if (judged) break;
+        end
+        offset -= SWEEP_FIRST;
+        if (!judged || offset < 0 || offset >= SWEEP_POINTS) continue;
+        if (clearing) begin
+          kept[offset] = value;
+          kept_seen[offset] = 1'b1;
+        end else begin
+          read_set[offset] = value;
+          read_seen[offset] = 1'b1;
+        end
+      end
+    end
+
+    // Judge every offset, then the meeting point
+    meet = -1;
+    cleared_points = 0;
+    for (int i = 0; i < SWEEP_POINTS; i++) begin
+      if (kept_seen[i] && read_seen[i] && kept[i] == read_set[i]) begin
+        fail($sformatf("sweep of STATUS bit %0d at offset %0d: the read %s the event and the bit %s the clear", bit_index,
+                       SWEEP_FIRST + i, choose(read_set[i], "saw", "missed"), choose(kept[i], "outlived", "did not outlive")));
+      end
+      if (kept_seen[i] && kept[i] && meet < 0) meet = i;
+      if (kept_seen[i] && !kept[i]) begin
+        cleared_points++;
+        if (meet >= 0) fail($sformatf("sweep of STATUS bit %0d: the clear wins at offset %0d after the event won at %0d",
+                                      bit_index, SWEEP_FIRST + i, SWEEP_FIRST + meet));
+      end
+    end
+    if (meet < 2 || cleared_points < 2 || !kept_seen[meet - 1] || !read_seen[meet - 1] || !read_seen[meet]) begin
+      fail($sformatf("sweep of STATUS bit %0d: offsets %0d to %0d do not hold the clear meeting the event", bit_index,
+                     SWEEP_FIRST, SWEEP_FIRST + SWEEP_POINTS - 1));
+    end else begin
+      $display("[bench] sweep: STATUS bit %0d event and clear meet at offset %0d, where the read misses the event and the bit stays set",
+               bit_index, SWEEP_FIRST + meet);
+    end
+    sweep_points += 2 * SWEEP_POINTS;
+  endtask
+
+  // FALLBACK_FLAGGED through a reset of the run's kind
+  task automatic fallback_flag_reset(input int kind);
+    logic [31:0] expected;
+    $display("[bench] FALLBACK_FLAGGED set, then %s", reset_name(kind));
+    run_case("fallback_flag");
+    add_op(OP_READ, '0, '0, 1'b0, ADDR_STATUS, 32'h4, READ_COMPARE, 0, "FALLBACK_FLAGGED before the reset", 32'h4);
+    run_program("FALLBACK_FLAGGED before the reset");
+    reset_pulse(kind);
+    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
+    repeat (3) @(posedge reg_clk);
+    expected = kind == RESET_REG ? 32'h4 : 32'h0;
+    add_op(OP_READ, '0, '0, 1'b0, ADDR_STATUS, expected, READ_COMPARE, 0,
+           $sformatf("FALLBACK_FLAGGED after %s", reset_name(kind)), 32'h4);
+    run_program("FALLBACK_FLAGGED after the reset");
+  endtask
+
   // Runs
   task automatic run_test();
+    int decodes_before;
+    int fallbacks_before;
+    int flagged_before;
     case (test_name)
       "workload": begin
         run_case(case_for("workload"));
@@ -2085,6 +2357,26 @@
         run_case(case_for("registers"));
         add_register_checks();
         run_program("registers");
+        add_capture(ADDR_DECODES, 0, "");
+        add_capture(ADDR_FALLBACKS, 1, "");
+        add_capture(ADDR_FLAGGED, 2, "");
+        run_program("counters before the fallback flag");
+        decodes_before = bases_delivered / 2;
+        fallbacks_before = fallbacks_delivered;
+        flagged_before = flagged_bases / 2;
+        run_case("fallback_flag");
+        choose_replay();
+        status_sweep(0);
+        status_sweep(STATUS_FALLBACK_FLAGGED);
+        ready_mode = READY_RANDOM;
+        add_write(ADDR_STATUS, 32'h7, "STATUS clear after the sweeps");
+        add_read(ADDR_STATUS, 32'h0, "STATUS after the sweeps");
+
+        // The bit's strobe also counts the decode counters
+        add_delta(ADDR_DECODES, 0, 32'(bases_delivered / 2 - decodes_before), "DECODES after the sweeps");
+        add_delta(ADDR_FALLBACKS, 1, 32'(fallbacks_delivered - fallbacks_before), "FALLBACKS after the sweeps");
+        add_delta(ADDR_FLAGGED, 2, 32'(flagged_bases / 2 - flagged_before), "FLAGGED after the sweeps");
+        run_program("sweep end");
       end
       "backpressure": begin
         readout_gap_percent = 25;
@@ -2097,16 +2389,19 @@
         case_with_resets(case_for("burst"), RESET_CORE, 2);
         reset_while_discarding();
         reset_sweep(RESET_CORE);
+        fallback_flag_reset(RESET_CORE);
       end
       "reset_reg": begin
         readout_gap_percent = 5;
         case_with_reg_resets(case_for("burst"), 4);
         reset_sweep(RESET_REG);
+        fallback_flag_reset(RESET_REG);
       end
       "reset_both": begin
         readout_gap_percent = 5;
         case_with_resets(case_for("burst"), RESET_BOTH, 2);
         reset_sweep(RESET_BOTH);
+        fallback_flag_reset(RESET_BOTH);
       end
       default: begin
         fail($sformatf("unknown test %s", test_name));
diff -ruN a/tests/cases/array/stim.hex b/tests/cases/array/stim.hex
--- a/tests/cases/array/stim.hex	2026-12-25 23:39:03.239684507 +0000
+++ b/tests/cases/array/stim.hex	2026-12-25 23:39:04.477179464 +0000
@@ -875,7 +875,7 @@
 000800000000000000000000000000000000
 008800000000000000000000000000000000
 030000000000000000000000000000000000
-020000000000000000000000000300000000
+020000000000000000000000000300000004
 020000000000000000000000000400000019
 020000000000000000000000000500000011
 020000000000000000000000000600000007
diff -ruN a/tests/cases/fallback_flag/expect.hex b/tests/cases/fallback_flag/expect.hex
--- a/tests/cases/fallback_flag/expect.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fallback_flag/expect.hex	2026-12-25 23:39:05.416803637 +0000
@@ -0,0 +1,17 @@
+000000000000000000000000000000000000000000000000000000000000000010
+000000000000000000000000000000000000000000000000000000000000000002
+100000000000000000000000000000000000000000000000000000000000000000
+210000000000000000000000000000000000000000000000000000000000000000
+310000000000000000000000000000000000000000000000000000000000000000
+220000000000000000000000000000000000000000000000000000000000000000
+320000000000000000000000000000000000000000000000000000000000000000
+230000000000000000000000000000000000000000000000000000000000000000
+330000000000000000000000000000000000000000000000000000000000000000
+240000000000000000000000000000000000000000000000000000000000000000
+340000000000000000000000000000000000000000000000000000000000000000
+050000000000000000000000000000000000000000000000000000000000000002
+150000000000000000000000000000000000000000000000000000000000000000
+260000000000000000000000000000000000000000000000000000000000000000
+360000000000000000000000000000000000000000000000000000000000000000
+270000000000000000000000000000000000000000000000000000000000000000
+370000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tests/cases/fallback_flag/notes.txt b/tests/cases/fallback_flag/notes.txt
--- a/tests/cases/fallback_flag/notes.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fallback_flag/notes.txt	2026-12-25 23:39:05.416884920 +0000
@@ -0,0 +1,47 @@
+Case fallback_flag
+
+ELIM_ROWS 32, GROW_CAP 182, pacing 218 cycles. Regenerate the case for the ELIM_ROWS that the RTL is built with; it reads PARAM first, so a mismatch fails at once. The case starts from a core reset and writes every macro word that a decode or a read uses.
+
+STATUS.FALLBACK_FLAGGED of the B stepping (bit 2). Configuration 0 and weight
+table 0 (uniform weights 8) hold, in the X basis, the three-check cycle
+c1-q1-c2-q2-c3-q3 on checks and qubits 0 to 2, an all-zero row on check 3,
+and check 4 over qubits 96 up, one more than ELIM_ROWS. These are free checks
+and sites of the distance-7 code, so the case can follow a case that loaded
+that code. CHEAP_WEIGHT is 2. The decodes are an unflagged one that used the
+array, flagged ones that did not (a lane inconsistency and a column
+overflow), and one that the array finds inconsistent, which alone sets the
+bit. The case first clears STATUS, reads it after each drain and clears bit 2
+by writes of 1 only. It reads no counter or correction, so it can follow
+another case in one run, and it ends with the bit set. In order:
+
+  1. patch  0: cycle, q1 erased, fault on q2: flag 0, array 1
+     STATUS reads 0x0 after an unflagged decode that used the array
+  2. patch  1: lit check with an all-zero row: flag 1, array 0 (lane inconsistent)
+  3. patch  2: one lit check over 33 qubits: flag 1, array 0 (column overflow)
+     STATUS reads 0x0 after flagged decodes that did not use the array
+  4. patch  3: cycle, all erased, only c1 lit: flag 1, array 1 (array inconsistent)
+     STATUS reads 0x4 after a flagged decode that used the array
+     STATUS written with 0x3
+     STATUS reads 0x4
+     STATUS written with 0x0
+     STATUS reads 0x4
+     STATUS written with 0x4
+     STATUS reads 0x0
+  5. patch  4: cycle, all erased, only c1 lit: flag 1, array 1 (array inconsistent)
+  6. patch  5: cycle, q1 erased, fault on q2: flag 0, array 1
+  7. patch  6: lit check with an all-zero row: flag 1, array 0 (lane inconsistent)
+     STATUS reads 0x4 after a setting decode and two that do not set it
+     STATUS written with 0xffffffff
+     STATUS reads 0x0
+  8. patch  7: cycle, all erased, only c1 lit: flag 1, array 1 (array inconsistent)
+     STATUS reads 0x4 at the end
+
+Entries: 174 in stim.hex (40 beats, 117 writes, 12 reads, 5 drains, 0 idle gaps), 16 in expect.hex.
+Patch-rounds decoded: 8, flagged 6, array used 5.
+Flag reasons: array inconsistent 3, column overflow 1, lane inconsistent 2.
+Longest lane: 47 cycles (GROW_CAP 182).
+Largest L + 2C of a decode within the lane cap: 113 cycles.
+Frames dropped: 0. Writes refused: 0.
+Simulated time, estimated: 12 us.
+
+Generated by: python3 model/gen_cases.py --elim-rows 32 --seed 1 --stepping B --case fallback_flag
diff -ruN a/tests/cases/fallback_flag/stim.hex b/tests/cases/fallback_flag/stim.hex
--- a/tests/cases/fallback_flag/stim.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fallback_flag/stim.hex	2026-12-25 23:39:05.416750187 +0000
@@ -0,0 +1,175 @@
+0000000000000000000000000000000000ae
+0200000000000000000000000000b0dc0a01
+020000000000000000000000000100dab620
+010000000000000000000000100000000005
+010000000000000000000000100700000000
+010000000000000000000000100800000003
+010000000000000000000000100f00000000
+010000000000000000000000101000000006
+010000000000000000000000101700000000
+010000000000000000000000101f00000000
+0100000000000000000000001023ffffffff
+010000000000000000000000102400000001
+010000000000000000000000102700000000
+010000000000000000000000200000000003
+010000000000000000000000200100000000
+010000000000000000000000200200000006
+010000000000000000000000200300000000
+010000000000000000000000200400000005
+010000000000000000000000200500000000
+01000000000000000000000020c000000010
+01000000000000000000000020c100000000
+01000000000000000000000020c200000010
+01000000000000000000000020c300000000
+01000000000000000000000020c400000010
+01000000000000000000000020c500000000
+01000000000000000000000020c600000010
+01000000000000000000000020c700000000
+01000000000000000000000020c800000010
+01000000000000000000000020c900000000
+01000000000000000000000020ca00000010
+01000000000000000000000020cb00000000
+01000000000000000000000020cc00000010
+01000000000000000000000020cd00000000
+01000000000000000000000020ce00000010
+01000000000000000000000020cf00000000
+01000000000000000000000020d000000010
+01000000000000000000000020d100000000
+01000000000000000000000020d200000010
+01000000000000000000000020d300000000
+01000000000000000000000020d400000010
+01000000000000000000000020d500000000
+01000000000000000000000020d600000010
+01000000000000000000000020d700000000
+01000000000000000000000020d800000010
+01000000000000000000000020d900000000
+01000000000000000000000020da00000010
+01000000000000000000000020db00000000
+01000000000000000000000020dc00000010
+01000000000000000000000020dd00000000
+01000000000000000000000020de00000010
+01000000000000000000000020df00000000
+01000000000000000000000020e000000010
+01000000000000000000000020e100000000
+01000000000000000000000020e200000010
+01000000000000000000000020e300000000
+01000000000000000000000020e400000010
+01000000000000000000000020e500000000
+01000000000000000000000020e600000010
+01000000000000000000000020e700000000
+01000000000000000000000020e800000010
+01000000000000000000000020e900000000
+01000000000000000000000020ea00000010
+01000000000000000000000020eb00000000
+01000000000000000000000020ec00000010
+01000000000000000000000020ed00000000
+01000000000000000000000020ee00000010
+01000000000000000000000020ef00000000
+01000000000000000000000020f000000010
+01000000000000000000000020f100000000
+01000000000000000000000020f200000010
+01000000000000000000000020f300000000
+01000000000000000000000020f400000010
+01000000000000000000000020f500000000
+01000000000000000000000020f600000010
+01000000000000000000000020f700000000
+01000000000000000000000020f800000010
+01000000000000000000000020f900000000
+01000000000000000000000020fa00000010
+01000000000000000000000020fb00000000
+01000000000000000000000020fc00000010
+01000000000000000000000020fd00000000
+01000000000000000000000020fe00000010
+01000000000000000000000020ff00000000
+010000000000000000000000210000000010
+010000000000000000000000210100000000
+010000000000000000000000121f00000000
+010000000000000000000000300088888888
+010000000000000000000000300c88888888
+010000000000000000000000300d88888888
+010000000000000000000000300e88888888
+010000000000000000000000300f88888888
+010000000000000000000000301088888888
+010000000000000000000000310088888888
+010000000000000000000000310c88888888
+010000000000000000000000310d88888888
+010000000000000000000000310e88888888
+010000000000000000000000310f88888888
+010000000000000000000000311088888888
+010000000000000000000000001000000000
+010000000000000000000000001100000000
+010000000000000000000000001200000000
+010000000000000000000000001300000000
+010000000000000000000000001400000000
+010000000000000000000000001500000000
+010000000000000000000000001600000000
+010000000000000000000000001700000000
+010000000000000000000000001800000000
+010000000000000000000000001900000000
+010000000000000000000000001a00000000
+010000000000000000000000001b00000000
+010000000000000000000000001c00000000
+010000000000000000000000001d00000000
+010000000000000000000000001e00000000
+010000000000000000000000001f00000000
+010000000000000000000000000200000021
+010000000000000000000000000300000007
+020000000000000000000000000300000000
+000000000000000000000000000000000006
+000000000000000000000000000000000001
+000000000000000000000000000000000000
+000000000000000000000000000000000000
+008000000000000000000000000000000000
+030000000000000000000000000000000000
+020000000000000000000000000300000000
+000100000000000000000000000000000008
+000100000000000000000000000000000000
+000100000000000000000000000000000000
+000100000000000000000000000000000000
+008100000000000000000000000000000000
+000200000000000000000000000000000010
+000200000000000000000000000000000000
+000200000000000000000000000000000000
+000200000000000000000000000000000000
+008200000000000000000000000000000000
+030000000000000000000000000000000000
+020000000000000000000000000300000000
+000300000000000000000000000000000001
+000300000000000000000000000000000007
+000300000000000000000000000000000000
+000300000000000000000000000000000000
+008300000000000000000000000000000000
+030000000000000000000000000000000000
+020000000000000000000000000300000004
+010000000000000000000000000300000003
+020000000000000000000000000300000004
+010000000000000000000000000300000000
+020000000000000000000000000300000004
+010000000000000000000000000300000004
+020000000000000000000000000300000000
+000400000000000000000000000000000001
+000400000000000000000000000000000007
+000400000000000000000000000000000000
+000400000000000000000000000000000000
+008400000000000000000000000000000000
+000500000000000000000000000000000006
+000500000000000000000000000000000001
+000500000000000000000000000000000000
+000500000000000000000000000000000000
+008500000000000000000000000000000000
+000600000000000000000000000000000008
+000600000000000000000000000000000000
+000600000000000000000000000000000000
+000600000000000000000000000000000000
+008600000000000000000000000000000000
+030000000000000000000000000000000000
+020000000000000000000000000300000004
+0100000000000000000000000003ffffffff
+020000000000000000000000000300000000
+000700000000000000000000000000000001
+000700000000000000000000000000000007
+000700000000000000000000000000000000
+000700000000000000000000000000000000
+008700000000000000000000000000000000
+030000000000000000000000000000000000
+020000000000000000000000000300000004
diff -ruN a/tests/cases/fallback_flag/timing.hex b/tests/cases/fallback_flag/timing.hex
--- a/tests/cases/fallback_flag/timing.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fallback_flag/timing.hex	2026-12-25 23:39:05.416845716 +0000
@@ -0,0 +1,9 @@
+0000000000000008
+110300570056005a
+0100002f002f0033
+0100003b003b003f
+110300570057005b
+110300570057005b
+110300570056005a
+0100002f002f0033
+110300570057005b
diff -ruN a/tests/cases/malformed/stim.hex b/tests/cases/malformed/stim.hex
--- a/tests/cases/malformed/stim.hex	2026-12-25 23:39:03.298524313 +0000
+++ b/tests/cases/malformed/stim.hex	2026-12-25 23:39:04.535333583 +0000
@@ -485,7 +485,7 @@
 000f00000000000000200000001000000000
 008f00000000000000000000001000000000
 030000000000000000000000000000000000
-020000000000000000000000000300000000
+020000000000000000000000000300000004
 02000000000000000000000000040000001f
 020000000000000000000000000500000017
 020000000000000000000000000600000002

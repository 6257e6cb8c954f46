// Correction assembly and frame-tracker output

module bodkin_assemble #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Result of the array
  input  logic                   asm_valid,
  input  logic                   asm_flag,
  input  logic                   asm_fallback,
  input  logic [255:0]           asm_peeled_x,
  input  logic [255:0]           asm_peeled_z,
  input  logic [ELIM_ROWS-1:0]   asm_hit,
  input  logic [ELIM_ROWS*9-1:0] asm_qubit,
  input  logic [1:0]             asm_slot,
  input  logic [3:0]             asm_patch,

  // Frame-tracker output
  output logic                   pf_valid,
  input  logic                   pf_ready,
  output logic [63:0]            pf_data,
  output logic [3:0]             pf_patch,
  output logic                   pf_basis,
  output logic                   pf_last,
  output logic                   pf_flag,

  // Slot release to ingest
  output logic                   slot_release,
  output logic [1:0]             release_slot,
  output logic [3:0]             release_patch,

  // Decode counters
  output logic [31:0]            count_decodes,
  output logic [31:0]            count_fallbacks,
  output logic [31:0]            count_flagged,

  // Correction reads from the register port
  input  logic                   corr_req,
  input  logic                   corr_basis,
  input  logic [5:0]             corr_addr,
  output logic                   corr_ack,
  output logic [255:0]           corr_rdata
);

  localparam int GROUPS = (ELIM_ROWS + 5) / 6;
  localparam int ROWS   = GROUPS * 6;

  // Capture the array's result
  logic                   cap_full;
  logic                   cap_flag;
  logic                   cap_fallback;
  logic [255:0]           cap_peeled_x;
  logic [255:0]           cap_peeled_z;
  logic [ELIM_ROWS-1:0]   cap_hit;
  logic [ELIM_ROWS*9-1:0] cap_qubit;
  logic [1:0]             cap_slot;
  logic [3:0]             cap_patch;
  logic                   cap_clk;
  logic                   take;

  bodkin_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (asm_valid),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_flag     <= asm_flag;
    cap_fallback <= asm_fallback;
    cap_peeled_x <= asm_peeled_x;
    cap_peeled_z <= asm_peeled_z;
    cap_hit      <= asm_hit;
    cap_qubit    <= asm_qubit;
    cap_slot     <= asm_slot;
    cap_patch    <= asm_patch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_full <= 1'b0;
    end else begin
      cap_full <= asm_valid | (cap_full & ~take);
    end
  end

  // Pad the rows to whole groups and clear the hits of a flagged decode
  logic [ROWS-1:0]   cap_rows_hit;
  logic [ROWS*9-1:0] cap_rows_qubit;

  assign cap_rows_hit   = ROWS'(cap_hit) & {ROWS{~cap_flag}};
  assign cap_rows_qubit = (ROWS*9)'(cap_qubit);

  // Scatter stage
  logic                    sc_busy;
  logic [3:0]              sc_left;
  logic [ROWS-7:0]         sc_hit;
  logic [(ROWS-6)*9-1:0]   sc_qubit;
  logic [255:0]            correction_x;
  logic [255:0]            correction_z;
  logic [1:0]              sc_slot;
  logic [3:0]              sc_patch;
  logic                    sc_flag;
  logic                    sc_fallback;
  logic                    stage_free;
  logic                    write;
  logic                    scatter_step;
  logic                    scatter_clk;

  // The group that enters in the cycle of the take is scattered at once, so
  // the stage spends exactly GROUPS cycles on a result. stage_free says in
  // advance that the stage is idle or writes in this cycle, because take
  // selects some thousand flop inputs.
  assign write        = sc_busy & (sc_left == 4'd0);
  assign take         = cap_full & stage_free;
  assign scatter_step = sc_busy & (sc_left != 4'd0);

  // Set the qubits of six rows
  logic [5:0]   group_hit;
  logic [53:0]  group_qubit;
  logic [255:0] scatter_x;
  logic [255:0] scatter_z;

  assign group_hit   = take ? cap_rows_hit[5:0] : sc_hit[5:0];
  assign group_qubit = take ? cap_rows_qubit[53:0] : sc_qubit[53:0];

  always_comb begin
    scatter_x = '0;
    scatter_z = '0;
    for (int row = 0; row < 6; row++) begin
      if (group_hit[row]) begin
        if (group_qubit[row*9+8]) begin
          scatter_z[group_qubit[row*9 +: 8]] = 1'b1;
        end else begin
          scatter_x[group_qubit[row*9 +: 8]] = 1'b1;
        end
      end
    end
  end

  bodkin_clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (take | scatter_step),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  always_ff @(posedge scatter_clk) begin
    if (take) begin
      sc_hit       <= cap_rows_hit[ROWS-1:6];
      sc_qubit     <= cap_rows_qubit[ROWS*9-1:54];
      correction_x <= (cap_peeled_x & {256{~cap_flag}}) | scatter_x;
      correction_z <= (cap_peeled_z & {256{~cap_flag}}) | scatter_z;
    end else begin
      sc_hit       <= (ROWS-6)'(sc_hit >> 6);
      sc_qubit     <= ((ROWS-6)*9)'(sc_qubit >> 54);
      correction_x <= correction_x | scatter_x;
      correction_z <= correction_z | scatter_z;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sc_slot     <= cap_slot;
      sc_patch    <= cap_patch;
      sc_flag     <= cap_flag;
      sc_fallback <= cap_fallback;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_free <= 1'b1;
    end else begin
      stage_free <= ~take & (~sc_busy | (sc_left <= 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sc_busy <= 1'b0;
      sc_left <= 4'd0;
    end else if (take) begin
      sc_busy <= 1'b1;
      sc_left <= 4'(GROUPS - 1);
    end else begin
      if (write) begin
        sc_busy <= 1'b0;
      end
      if (scatter_step) begin
        sc_left <= sc_left - 4'd1;
      end
    end
  end

  // Output token queue
  logic [7:0]  push_token;
  logic [7:0]  queue_token [64];
  logic [7:0]  head_token;
  logic [5:0]  queue_head;
  logic [5:0]  queue_tail;
  logic [6:0]  queue_count;
  logic        queue_empty;
  logic        store;
  logic        pop;
  logic        next_take;

  assign push_token  = {sc_fallback, sc_flag, sc_slot, sc_patch};
  assign queue_empty = (queue_count == 7'd0);
  assign head_token  = queue_token[queue_head];

  // A token that meets an empty queue goes straight to the next-word stage
  assign pop   = next_take & ~queue_empty;
  assign store = write & ~(next_take & queue_empty);

  for (genvar entry = 0; entry < 64; entry++) begin : g_queue
    logic       entry_clk;
    logic [7:0] token;

    bodkin_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & (queue_tail == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      token <= push_token;
    end

    assign queue_token[entry] = token;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 6'd0;
      queue_tail  <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (store) begin
        queue_tail <= queue_tail + 6'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 6'd1;
      end
      queue_count <= queue_count + 7'(store) - 7'(pop);
    end
  end

  // Next word to send: the Z word of the token on the port, or the X word of
  // the next token. nw_fetched says that the macro's output holds it.
  logic       nw_valid;
  logic       nw_basis;
  logic       nw_fetched;
  logic [1:0] nw_slot;
  logic [3:0] nw_patch;
  logic       nw_flag;
  logic       nw_fallback;
  logic [7:0] next_token;
  logic       engine_read;
  logic       nw_ready;
  logic       load;
  logic       consumed;
  logic       transfer;
  logic       last_transfer;

  // Output stage
  logic         out_valid;
  logic [1:0]   out_beat;
  logic         out_last;
  logic         out_basis;
  logic [1:0]   out_slot;
  logic [3:0]   out_patch;
  logic         out_flag;
  logic         out_fallback;
  logic [255:0] out_word;

  // Only the output stage sees pf_ready. The next-word stage learns of a
  // load one cycle later (consumed), which is early enough, because the next
  // load is at least four cycles away.
  assign transfer      = out_valid & pf_ready;
  assign last_transfer = transfer & out_last;
  assign nw_ready      = nw_valid & nw_fetched;
  assign load          = nw_ready & (~out_valid | last_transfer);
  assign next_take     = (~nw_valid | (consumed & nw_basis)) & (~queue_empty | write);
  assign next_token    = queue_empty ? push_token : head_token;

  // Read the next word once the port is idle or two beats from a change
  assign engine_read = nw_valid & ~nw_fetched & (~out_valid | out_beat[1]) & ~write;

  always_ff @(posedge clk) begin
    if (next_take) begin
      nw_patch    <= next_token[3:0];
      nw_slot     <= next_token[5:4];
      nw_flag     <= next_token[6];
      nw_fallback <= next_token[7];
    end
  end

  // Correction macros and their ports
  logic         read_x;
  logic         read_z;
  logic         grant_x;
  logic         grant_z;
  logic         corr_busy;
  logic [255:0] rdata_x;
  logic [255:0] rdata_z;
  logic [5:0]   write_addr;
  logic [5:0]   next_addr;
  logic [5:0]   addr_x;
  logic [5:0]   addr_z;

  assign write_addr = {sc_slot, sc_patch};
  assign next_addr  = {nw_slot, nw_patch};
  assign read_x     = engine_read & ~nw_basis;
  assign read_z     = engine_read & nw_basis;
  assign grant_x    = corr_req & ~corr_busy & ~corr_ack & ~corr_basis & ~write & ~read_x;
  assign grant_z    = corr_req & ~corr_busy & ~corr_ack & corr_basis & ~write & ~read_z;
  assign addr_x     = write ? write_addr : (read_x ? next_addr : corr_addr);
  assign addr_z     = write ? write_addr : (read_z ? next_addr : corr_addr);

  bodkin_ram_64x256 u_correction_x (
    .clk   (clk),
    .ce    (write | read_x | grant_x),
    .we    (write),
    .addr  (addr_x),
    .wdata (correction_x),
    .rdata (rdata_x)
  );

  bodkin_ram_64x256 u_correction_z (
    .clk   (clk),
    .ce    (write | read_z | grant_z),
    .we    (write),
    .addr  (addr_z),
    .wdata (correction_z),
    .rdata (rdata_z)
  );

  // A register read of the macro that holds the fetched word takes its output,
  // so the word is read again.
  always_ff @(posedge clk) begin
    if (reset) begin
      consumed   <= 1'b0;
      nw_valid   <= 1'b0;
      nw_basis   <= 1'b0;
      nw_fetched <= 1'b0;
    end else begin
      consumed <= load;
      if (next_take) begin
        nw_valid   <= 1'b1;
        nw_basis   <= 1'b0;
        nw_fetched <= 1'b0;
      end else if (consumed) begin
        nw_valid   <= ~nw_basis;
        nw_basis   <= 1'b1;
        nw_fetched <= 1'b0;
      end else if (engine_read) begin
        nw_fetched <= 1'b1;
      end else if ((grant_x & ~nw_basis) | (grant_z & nw_basis)) begin
        nw_fetched <= 1'b0;
      end
    end
  end

  // Send four beats a basis
  logic out_clk;

  bodkin_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | transfer),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_word <= nw_basis ? rdata_z : rdata_x;
    end else begin
      out_word <= {64'd0, out_word[255:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_basis    <= nw_basis;
      out_slot     <= nw_slot;
      out_patch    <= nw_patch;
      out_flag     <= nw_flag;
      out_fallback <= nw_fallback;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_beat  <= 2'd0;
      out_last  <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_beat  <= 2'd0;
      out_last  <= 1'b0;
    end else if (transfer) begin
      out_valid <= ~out_last;
      out_beat  <= out_beat + 2'd1;
      out_last  <= (out_beat == 2'd2);
    end
  end

  assign pf_valid = out_valid;
  assign pf_data  = out_word[63:0];
  assign pf_patch = out_patch;
  assign pf_basis = out_basis;
  assign pf_last  = out_last;
  assign pf_flag  = out_flag;

  // Release the slot at the Z basis's last beat, and count the decode from
  // the copies taken there
  logic delivered;
  logic release_flag;
  (* keep *) logic fallback_used;

  assign delivered = last_transfer & out_basis;

  always_ff @(posedge clk) begin
    if (delivered) begin
      release_slot  <= out_slot;
      release_patch <= out_patch;
      release_flag  <= out_flag;
      fallback_used <= out_fallback;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= delivered;
    end
  end

  bodkin_assemble_counter u_decodes (
    .clk       (clk),
    .reset     (reset),
    .increment (slot_release),
    .count     (count_decodes)
  );

  bodkin_assemble_counter u_fallbacks (
    .clk       (clk),
    .reset     (reset),
    .increment (slot_release & fallback_used),
    .count     (count_fallbacks)
  );

  bodkin_assemble_counter u_flagged (
    .clk       (clk),
    .reset     (reset),
    .increment (slot_release & release_flag),
    .count     (count_flagged)
  );

  // Return a register read
  logic corr_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_busy <= 1'b0;
      corr_ack  <= 1'b0;
    end else begin
      corr_busy <= grant_x | grant_z;
      corr_ack  <= corr_busy;
    end
  end

  bodkin_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_busy),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    corr_rdata <= corr_basis ? rdata_z : rdata_x;
  end

  // Start the checks once reset has acted, since the state before it is arbitrary
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check the spacing and depth that the slots guarantee
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!(asm_valid && cap_full && !take));
      assert (stage_free == (~sc_busy | write));
      assert (!(store && (queue_count == 7'd64)));
    end
  end

endmodule

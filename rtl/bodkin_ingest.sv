// Readout ingest and lane start

module bodkin_ingest #(
  parameter int ELIM_ROWS = 48
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Readout input
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic [3:0]   rd_patch,
  input  logic         rd_last,

  // Control and patch configuration
  input  logic         ctrl_enable,
  input  logic [3:0]   ctrl_cheap_weight,
  input  logic [15:0]  patch_cfg,
  input  logic [47:0]  patch_table,
  output logic         frame_error,

  // In-flight accounting
  output logic         inflight_add,
  output logic         inflight_drop,
  output logic         inflight_cfg,
  output logic [2:0]   inflight_table,

  // Slot release from assembly
  input  logic         slot_release,
  input  logic [1:0]   release_slot,
  input  logic [3:0]   release_patch,

  // Lane start
  output logic         lane_start,
  output logic [63:0]  start_syndrome_x,
  output logic [63:0]  start_syndrome_z,
  output logic [255:0] start_erasure,
  output logic         start_cfg,
  output logic [2:0]   start_table,
  output logic [3:0]   start_cheap_weight,
  output logic [1:0]   start_slot,
  output logic [3:0]   start_patch,
  input  logic         lane_idle_x,
  input  logic         lane_idle_z
);

  // The pacing counter starts one cycle after the transfer, and rd_ready is a
  // registered copy of the permission, so three cycles of the interval lie
  // outside the count. The counter holds up to 255.
  localparam int PACING_INTERVAL = 224 - (ELIM_ROWS + 5) / 6;
  localparam logic [7:0] PACE_LOAD = 8'(PACING_INTERVAL - 3);

  // Port-side frame position, advanced at the transfer itself. Every next
  // value is prepared from state, so rd_valid and rd_last only select among
  // them on the way to the flops.
  logic       ready_q;
  logic [2:0] port_beat;
  logic       port_discard;
  logic       beat4_allowed;
  logic       accepting;
  logic       ready_hold;
  logic       ready_beat;
  logic [2:0] beat_hold;
  logic [2:0] beat_step;
  logic       discard_hold;
  logic       discard_beat;

  // Prepare the candidates for no transfer, a beat and a closing beat
  assign accepting    = ~reset & ctrl_enable;
  assign ready_hold   = accepting & ((port_beat != 3'd4) | beat4_allowed);
  assign ready_beat   = accepting & (port_discard | (port_beat != 3'd3) | beat4_allowed);
  assign beat_hold    = reset ? 3'd0 : port_beat;
  assign beat_step    = (reset | port_discard | (port_beat == 3'd4)) ? 3'd0 : port_beat + 3'd1;
  assign discard_hold = ~reset & port_discard;
  assign discard_beat = ~reset & (port_discard | (port_beat == 3'd4));

  // Select by the transfer
  always_ff @(posedge clk) begin
    if (rd_valid & ready_q) begin
      ready_q      <= rd_last ? accepting : ready_beat;
      port_beat    <= rd_last ? 3'd0 : beat_step;
      port_discard <= rd_last ? 1'b0 : discard_beat;
    end else begin
      ready_q      <= ready_hold;
      port_beat    <= beat_hold;
      port_discard <= discard_hold;
    end
  end

  assign rd_ready = ready_q;

  // Register the accepted beat
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_patch;
  logic         in_last;
  logic [2:0]   in_beat;
  logic         in_discard;
  logic         input_clk;

  bodkin_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    in_patch   <= rd_patch;
    in_last    <= rd_last;
    in_beat    <= port_beat;
    in_discard <= port_discard;
  end

  always_ff @(posedge clk) begin
    in_valid <= rd_valid & ready_q & ~reset;
  end

  // Decode the beat
  logic in_frame;
  logic beat_syndrome;
  logic beat_loss_low;
  logic beat_loss_high;
  logic beat_leak_low;
  logic frame_done;
  logic frame_short;
  logic frame_long;

  assign in_frame       = in_valid & ~in_discard;
  assign beat_syndrome  = in_frame & (in_beat == 3'd0) & ~in_last;
  assign beat_loss_low  = in_frame & (in_beat == 3'd1) & ~in_last;
  assign beat_loss_high = in_frame & (in_beat == 3'd2) & ~in_last;
  assign beat_leak_low  = in_frame & (in_beat == 3'd3) & ~in_last;
  assign frame_done     = in_frame & (in_beat == 3'd4) & in_last;
  assign frame_short    = in_frame & (in_beat != 3'd4) & in_last;
  assign frame_long     = in_frame & (in_beat == 3'd4) & ~in_last;

  // Latch the frame's patch, slot and configuration at beat 0
  logic [15:0][1:0] round_count;
  logic [1:0]       beat_slot;
  logic [3:0]       cur_patch;
  logic [1:0]       cur_slot;
  logic             cur_cfg;
  logic [2:0]       cur_table;

  assign beat_slot = round_count[in_patch];

  always_ff @(posedge clk) begin
    if (beat_syndrome) begin
      cur_patch <= in_patch;
      cur_slot  <= beat_slot;
      cur_cfg   <= patch_cfg[in_patch];
      cur_table <= patch_table[in_patch*3 +: 3];
    end
  end

  // Round counters and slot-busy bits
  logic [63:0] slot_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_count <= '0;
    end else if (frame_done) begin
      round_count[cur_patch] <= cur_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      if (slot_release) begin
        slot_busy[{release_slot, release_patch}] <= 1'b0;
      end
      if (frame_done) begin
        slot_busy[{cur_slot, cur_patch}] <= 1'b1;
      end
    end
  end

  // Frame events for the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error   <= 1'b0;
      inflight_add  <= 1'b0;
      inflight_drop <= 1'b0;
    end else begin
      frame_error   <= frame_short | frame_long;
      inflight_add  <= beat_syndrome;
      inflight_drop <= (frame_short & (in_beat != 3'd0)) | frame_long;
    end
  end

  assign inflight_cfg   = cur_cfg;
  assign inflight_table = cur_table;

  // Hold the loss map until the leakage beats arrive
  logic [255:0] loss_hold;
  logic         loss_low_clk;
  logic         loss_high_clk;

  bodkin_clock_gate u_loss_low_gate (
    .clk         (clk),
    .enable      (beat_loss_low),
    .test_enable (scan_en),
    .gated_clk   (loss_low_clk)
  );

  bodkin_clock_gate u_loss_high_gate (
    .clk         (clk),
    .enable      (beat_loss_high),
    .test_enable (scan_en),
    .gated_clk   (loss_high_clk)
  );

  always_ff @(posedge loss_low_clk) begin
    loss_hold[127:0] <= in_data;
  end

  always_ff @(posedge loss_high_clk) begin
    loss_hold[255:128] <= in_data;
  end

  // Merge loss and leakage
  logic [127:0] erasure_low;
  logic [127:0] erasure_high;

  assign erasure_low  = loss_hold[127:0] | in_data;
  assign erasure_high = loss_hold[255:128] | in_data;

  // Pacing of beat 4
  logic [7:0] pace_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      pace_count <= 8'd0;
    end else if (frame_done) begin
      pace_count <= PACE_LOAD;
    end else if (pace_count != 8'd0) begin
      pace_count <= pace_count - 8'd1;
    end
  end

  // Lane start job
  logic       job_wait;
  logic [1:0] job_slot;
  logic [3:0] job_patch;
  logic       job_cfg;
  logic [2:0] job_table;
  logic       read_stage;
  logic       read_bypass;
  logic       lanes_free;
  logic       read_now;
  logic [5:0] read_addr;

  assign lanes_free = lane_idle_x & lane_idle_z & ~read_stage & ~lane_start;
  assign read_now   = (frame_done | job_wait) & lanes_free;
  assign read_addr  = job_wait ? {job_slot, job_patch} : {cur_slot, cur_patch};

  always_ff @(posedge clk) begin
    if (frame_done) begin
      job_slot  <= cur_slot;
      job_patch <= cur_patch;
      job_cfg   <= cur_cfg;
      job_table <= cur_table;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_wait    <= 1'b0;
      read_stage  <= 1'b0;
      read_bypass <= 1'b0;
      lane_start  <= 1'b0;
    end else begin
      job_wait    <= (frame_done | job_wait) & ~lanes_free;
      read_stage  <= read_now;
      read_bypass <= frame_done & read_now;
      lane_start  <= read_stage;
    end
  end

  // Register the frame's slot state to keep the wide select off the rd_ready
  // path. It is fresh by beat 4, which comes at least three cycles after the
  // beat-0 latch.
  logic slot_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= ~slot_busy[{cur_slot, cur_patch}];
    end
  end

  assign beat4_allowed = (pace_count == 8'd0) & slot_free & ~job_wait & ~read_stage;

  // Round buffer
  logic [63:0] syndrome_x_rdata;
  logic [63:0] syndrome_z_rdata;
  logic [63:0] erasure_rdata [4];

  bodkin_regfile_64x64 u_syndrome_x (
    .clk   (clk),
    .wen   (beat_syndrome),
    .waddr ({beat_slot, in_patch}),
    .wdata (in_data[63:0]),
    .ren   (read_now),
    .raddr (read_addr),
    .rdata (syndrome_x_rdata)
  );

  bodkin_regfile_64x64 u_syndrome_z (
    .clk   (clk),
    .wen   (beat_syndrome),
    .waddr ({beat_slot, in_patch}),
    .wdata (in_data[127:64]),
    .ren   (read_now),
    .raddr (read_addr),
    .rdata (syndrome_z_rdata)
  );

  bodkin_regfile_64x64 u_erasure0 (
    .clk   (clk),
    .wen   (beat_leak_low),
    .waddr ({cur_slot, cur_patch}),
    .wdata (erasure_low[63:0]),
    .ren   (read_now),
    .raddr (read_addr),
    .rdata (erasure_rdata[0])
  );

  bodkin_regfile_64x64 u_erasure1 (
    .clk   (clk),
    .wen   (beat_leak_low),
    .waddr ({cur_slot, cur_patch}),
    .wdata (erasure_low[127:64]),
    .ren   (read_now),
    .raddr (read_addr),
    .rdata (erasure_rdata[1])
  );

  // Slices 2 and 3 are written in the cycle of an immediate start, which
  // then takes them from the write data instead of a read.
  bodkin_regfile_64x64 u_erasure2 (
    .clk   (clk),
    .wen   (frame_done),
    .waddr ({cur_slot, cur_patch}),
    .wdata (erasure_high[63:0]),
    .ren   (job_wait & lanes_free),
    .raddr (read_addr),
    .rdata (erasure_rdata[2])
  );

  bodkin_regfile_64x64 u_erasure3 (
    .clk   (clk),
    .wen   (frame_done),
    .waddr ({cur_slot, cur_patch}),
    .wdata (erasure_high[127:64]),
    .ren   (job_wait & lanes_free),
    .raddr (read_addr),
    .rdata (erasure_rdata[3])
  );

  // Start registers
  logic         start_clk;
  logic         start_high_clk;
  logic         start_high_enable;
  logic [127:0] start_erasure_low;
  logic [127:0] start_erasure_high;

  assign start_high_enable = (frame_done & read_now) | (read_stage & ~read_bypass);

  bodkin_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  bodkin_clock_gate u_start_high_gate (
    .clk         (clk),
    .enable      (start_high_enable),
    .test_enable (scan_en),
    .gated_clk   (start_high_clk)
  );

  always_ff @(posedge start_clk) begin
    start_syndrome_x     <= syndrome_x_rdata;
    start_syndrome_z     <= syndrome_z_rdata;
    start_erasure_low    <= {erasure_rdata[1], erasure_rdata[0]};
    start_cfg            <= job_cfg;
    start_table          <= job_table;
    start_cheap_weight   <= ctrl_cheap_weight;
    start_slot           <= job_slot;
    start_patch          <= job_patch;
  end

  always_ff @(posedge start_high_clk) begin
    if (read_stage) begin
      start_erasure_high <= {erasure_rdata[3], erasure_rdata[2]};
    end else begin
      start_erasure_high <= erasure_high;
    end
  end

  assign start_erasure = {start_erasure_high, start_erasure_low};

  // Start the checks once reset has acted, since the state before it is arbitrary
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check the sequencing that pacing guarantees
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!(frame_done && (job_wait || read_stage)));
    end
  end

endmodule

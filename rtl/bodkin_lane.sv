// Decode lane of one basis

module bodkin_lane #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Lane start
  input  logic                   lane_start,
  input  logic [63:0]            start_syndrome,
  input  logic [255:0]           start_erasure,
  input  logic                   start_cfg,
  input  logic [2:0]             start_table,
  input  logic [3:0]             start_cheap_weight,
  input  logic [1:0]             start_slot,
  input  logic [3:0]             start_patch,
  output logic                   idle,

  // Lane result
  output logic                   res_valid,
  output logic                   res_flag,
  output logic [8:0]             res_columns,
  output logic [7:0]             res_cycles,
  output logic [6:0]             res_rows,
  output logic [ELIM_ROWS*6-1:0] res_row_check,
  output logic [ELIM_ROWS-1:0]   res_row_residual,
  output logic [255:0]           res_peeled,
  output logic                   res_cfg,
  output logic [2:0]             res_table,
  output logic [1:0]             res_slot,
  output logic [3:0]             res_patch,
  input  logic                   \release ,

  // Column stream
  input  logic                   col_start,
  output logic                   col_valid,
  output logic [7:0]             col_qubit,
  output logic [63:0]            col_word,
  output logic                   col_end,

  // Register access
  input  logic                   mem_req,
  input  logic                   mem_write,
  input  logic [1:0]             mem_select,
  input  logic                   mem_cfg,
  input  logic [7:0]             mem_addr,
  input  logic [255:0]           mem_wdata,
  output logic                   mem_ack,
  output logic [255:0]           mem_rdata
);

  // Derive the cycle budget from ELIM_ROWS
  localparam int GROW_CAP     = 220 - ELIM_ROWS - (ELIM_ROWS + 5) / 6;
  localparam int RESULT_FLOOR = 35;

  localparam logic [1:0] SELECT_ROW    = 2'd0;
  localparam logic [1:0] SELECT_COLUMN = 2'd1;
  localparam logic [1:0] SELECT_WEIGHT = 2'd2;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_RUN,
    LANE_WAIT,
    LANE_HOLD
  } lane_state_t;

  typedef enum logic [1:0] {
    PHASE_ROW,
    PHASE_COLUMN,
    PHASE_SWEEP
  } phase_t;

  lane_state_t state;
  phase_t      phase;
  logic [7:0]  cycle_count;
  logic        running;

  // Latch the round parameters
  logic [63:0]  syndrome;
  logic [255:0] erasure;
  logic         cfg;
  logic [2:0]   table_select;
  logic [3:0]   cheap_weight;
  logic         erasure_clk;

  always_ff @(posedge clk) begin
    if (lane_start) begin
      syndrome     <= start_syndrome;
      cfg          <= start_cfg;
      table_select <= start_table;
      cheap_weight <= start_cheap_weight;
      res_slot     <= start_slot;
      res_patch    <= start_patch;
    end
  end

  bodkin_clock_gate u_erasure_gate (
    .clk         (clk),
    .enable      (lane_start),
    .test_enable (scan_en),
    .gated_clk   (erasure_clk)
  );

  always_ff @(posedge erasure_clk) begin
    erasure <= start_erasure;
  end

  // Clear the decode state one cycle after the start, so the start pulse
  // drives few loads. The first visit comes two cycles later.
  logic clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
    end else begin
      clearing <= lane_start;
    end
  end

  assign running   = (state == LANE_RUN);
  assign idle      = (state == LANE_IDLE);
  assign res_valid = (state == LANE_HOLD);
  assign res_cfg   = cfg;
  assign res_table = table_select;

  // Read rows for growth row phases and peel sweeps
  logic [63:0]  row_pending;
  logic         row_found;
  logic         row_several;
  logic [5:0]   row_index;
  logic [63:0]  row_taken;
  logic         row_read;
  logic         row_valid1;
  logic         row_valid2;
  logic [5:0]   row_check1;
  logic [5:0]   row_check2;
  logic         row_syndrome2;
  logic         row_mouth_cfg;
  logic         row_mouth_load;
  logic         row_mouth_clk;
  logic [255:0] row_mouth;
  logic [255:0] row_rdata [2];
  logic         row_visit;

  bodkin_lane_first #(
    .INDEX_BITS (6)
  ) u_row_first (
    .bits    (row_pending),
    .found   (row_found),
    .several (row_several),
    .index   (row_index),
    .lowest  (row_taken)
  );

  assign row_read = running & row_found;

  // Read pipeline, visit two cycles after the address
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid1 <= 1'b0;
      row_valid2 <= 1'b0;
    end else begin
      row_valid1 <= row_read;
      row_valid2 <= row_valid1;
    end
  end

  always_ff @(posedge clk) begin
    row_check1    <= row_index;
    row_check2    <= row_check1;
    row_syndrome2 <= syndrome[row_check1];
  end

  assign row_visit = row_valid2 & running;

  // Read columns for growth column phases and the column stream
  logic [255:0] column_pending;
  logic [255:0] cheap;
  logic         holding;
  logic         streaming;
  logic         stream_active;
  logic         column_phase;
  logic         any_found;
  logic [7:0]   any_index;
  logic [255:0] any_lowest;
  logic         cheap_found;
  logic [7:0]   cheap_index;
  logic [255:0] cheap_lowest;
  logic [7:0]   column_index;
  logic [255:0] column_taken;
  logic [255:0] column_rest;
  logic         column_read;
  logic         column_several;
  logic         column_last;
  logic         column_valid1;
  logic         column_valid2;
  logic         column_stream1;
  logic         column_stream2;
  logic         column_end1;
  logic [7:0]   column_qubit1;
  logic         column_erased2;
  logic         column_mouth_cfg;
  logic         column_mouth_load;
  logic [63:0]  column_mouth;
  logic [63:0]  column_rdata [2];
  logic         column_visit;
  logic         column_pending_clk;

  assign holding       = (state == LANE_HOLD);
  assign stream_active = holding & streaming;
  assign column_phase  = running & (phase == PHASE_COLUMN);

  bodkin_lane_first #(
    .INDEX_BITS (8)
  ) u_any_first (
    .bits    (column_pending),
    .found   (any_found),
    .several (column_several),
    .index   (any_index),
    .lowest  (any_lowest)
  );

  bodkin_lane_first #(
    .INDEX_BITS (8)
  ) u_cheap_first (
    .bits    (column_pending & cheap),
    .found   (cheap_found),
    .several (),
    .index   (cheap_index),
    .lowest  (cheap_lowest)
  );

  // Take cheap qubits first in the stream, in index order in growth
  assign column_index = (stream_active & cheap_found) ? cheap_index : any_index;
  assign column_taken = (stream_active & cheap_found) ? cheap_lowest : any_lowest;
  assign column_read  = (column_phase | stream_active) & any_found;

  assign column_rest = column_pending & ~column_taken;
  assign column_last = ~column_several;  // at most one qubit was pending

  // Pipe the reads, with the end marker alone when nothing is left
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid1  <= 1'b0;
      column_valid2  <= 1'b0;
      column_stream1 <= 1'b0;
      column_stream2 <= 1'b0;
      column_end1    <= 1'b0;
      col_end        <= 1'b0;
    end else begin
      column_valid1  <= column_read;
      column_valid2  <= column_valid1;
      column_stream1 <= stream_active;
      column_stream2 <= column_stream1;
      column_end1    <= stream_active & column_last;
      col_end        <= column_end1;
    end
  end

  // Look up the erasure bit of the qubit in two steps of sixteen
  logic [15:0] erased_group2;

  always_ff @(posedge clk) begin
    column_qubit1 <= column_index;
    col_qubit     <= column_qubit1;
    erased_group2 <= erasure[{column_qubit1[7:4], 4'd0} +: 16];
  end

  assign column_erased2 = erased_group2[col_qubit[3:0]];

  assign column_visit = column_valid2 & ~column_stream2 & running;
  assign col_valid    = column_valid2 & column_stream2;
  assign col_word     = column_mouth;

  // Stream from the cycle after col_start until the last leftover qubit
  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
    end else if (stream_active) begin
      streaming <= ~column_last & ~\release ;
    end else begin
      streaming <= holding & col_start & ~\release ;
    end
  end

  // Fetch the weights beside growth, 32 words from the start cycle on
  logic         fetch_busy;
  logic [4:0]   fetch_word;
  logic         weight_read;
  logic [7:0]   weight_addr;
  logic         weight_valid1;
  logic         weight_valid2;
  logic [4:0]   weight_word1;
  logic [4:0]   weight_word2;
  logic         weight_mouth_load;
  logic [31:0]  weight_mouth;
  logic [31:0]  weight_rdata;
  logic         cheap_clk;

  assign weight_read = lane_start | fetch_busy;
  assign weight_addr = lane_start ? {start_table, 5'd0} : {table_select, fetch_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
    end else if (lane_start) begin
      fetch_busy <= 1'b1;
    end else if (fetch_word == 5'd31) begin
      fetch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      fetch_word <= 5'd1;
    end else if (fetch_busy) begin
      fetch_word <= fetch_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid1 <= 1'b0;
      weight_valid2 <= 1'b0;
    end else begin
      weight_valid1 <= weight_read;
      weight_valid2 <= weight_valid1;
    end
  end

  always_ff @(posedge clk) begin
    weight_word1 <= weight_addr[4:0];
    weight_word2 <= weight_word1;
  end

  // Build the cheap mask, eight qubits a word
  logic [7:0] cheap_word;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      cheap_word[part] = weight_mouth[4*part +: 4] <= cheap_weight;
    end
  end

  bodkin_clock_gate u_cheap_gate (
    .clk         (clk),
    .enable      (weight_valid2),
    .test_enable (scan_en),
    .gated_clk   (cheap_clk)
  );

  always_ff @(posedge cheap_clk) begin
    for (int word = 0; word < 32; word++) begin
      if (weight_word2 == 5'(word)) begin
        cheap[8*word +: 8] <= erasure[8*word +: 8] | cheap_word;
      end
    end
  end

  // Grant register access at the lowest priority
  logic         port_free;
  logic         port_busy;
  logic         port_grant;
  logic         port_valid1;
  logic         port_valid2;
  logic         port_read1;
  logic         port_read2;
  logic [1:0]   port_select1;
  logic [1:0]   port_select2;
  logic         port_row;
  logic         port_column;
  logic         port_weight;

  // Hold off a read until the decode reads neither configuration's macro of
  // that form, because both share the channel mouth.
  always_comb begin
    case (mem_select)
      SELECT_ROW:    port_busy = row_read & (~mem_write | (cfg == mem_cfg));
      SELECT_COLUMN: port_busy = column_read & (~mem_write | (cfg == mem_cfg));
      SELECT_WEIGHT: port_busy = weight_read;
      default:       port_busy = 1'b0;
    endcase
  end

  assign port_free   = ~port_valid1 & ~port_valid2;
  assign port_grant  = mem_req & port_free & ~port_busy;
  assign port_row    = port_grant & (mem_select == SELECT_ROW);
  assign port_column = port_grant & (mem_select == SELECT_COLUMN);
  assign port_weight = port_grant & (mem_select == SELECT_WEIGHT);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid1 <= 1'b0;
      port_valid2 <= 1'b0;
    end else begin
      port_valid1 <= port_grant;
      port_valid2 <= port_valid1;
    end
  end

  always_ff @(posedge clk) begin
    port_read1   <= ~mem_write;
    port_read2   <= port_read1;
    port_select1 <= mem_select;
    port_select2 <= port_select1;
  end

  assign mem_ack = port_valid2;

  always_comb begin
    mem_rdata = '0;
    if (port_read2) begin
      case (port_select2)
        SELECT_ROW:    mem_rdata = row_mouth;
        SELECT_COLUMN: mem_rdata = {192'd0, column_mouth};
        SELECT_WEIGHT: mem_rdata = {224'd0, weight_mouth};
        default:       mem_rdata = '0;
      endcase
    end
  end

  // Connect the macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic row_decode;
    logic row_port;
    logic column_decode;
    logic column_port;

    assign row_decode    = row_read & (cfg == 1'(bank));
    assign row_port      = port_row & (mem_cfg == 1'(bank));
    assign column_decode = column_read & (cfg == 1'(bank));
    assign column_port   = port_column & (mem_cfg == 1'(bank));

    bodkin_ram_64x256 u_row_ram (
      .clk   (clk),
      .ce    (row_decode | row_port),
      .we    (row_port & mem_write),
      .addr  (row_decode ? row_index : mem_addr[5:0]),
      .wdata (mem_wdata),
      .rdata (row_rdata[bank])
    );

    bodkin_ram_256x64 u_column_ram (
      .clk   (clk),
      .ce    (column_decode | column_port),
      .we    (column_port & mem_write),
      .addr  (column_decode ? column_index : mem_addr),
      .wdata (mem_wdata[63:0]),
      .rdata (column_rdata[bank])
    );
  end

  bodkin_ram_256x32 u_weight_ram (
    .clk   (clk),
    .ce    (weight_read | port_weight),
    .we    (port_weight & mem_write),
    .addr  (weight_read ? weight_addr : mem_addr),
    .wdata (mem_wdata[31:0]),
    .rdata (weight_rdata)
  );

  // Select the mouth by the read of the previous cycle
  always_ff @(posedge clk) begin
    row_mouth_cfg    <= row_read ? cfg : mem_cfg;
    column_mouth_cfg <= column_read ? cfg : mem_cfg;
  end

  assign row_mouth_load    = row_valid1 | (port_valid1 & port_read1 & (port_select1 == SELECT_ROW));
  assign column_mouth_load = column_valid1 | (port_valid1 & port_read1 & (port_select1 == SELECT_COLUMN));
  assign weight_mouth_load = weight_valid1 | (port_valid1 & port_read1 & (port_select1 == SELECT_WEIGHT));

  bodkin_clock_gate u_row_mouth_gate (
    .clk         (clk),
    .enable      (row_mouth_load),
    .test_enable (scan_en),
    .gated_clk   (row_mouth_clk)
  );

  always_ff @(posedge row_mouth_clk) begin
    row_mouth <= row_rdata[row_mouth_cfg];
  end

  always_ff @(posedge clk) begin
    if (column_mouth_load) begin
      column_mouth <= column_rdata[column_mouth_cfg];
    end
    if (weight_mouth_load) begin
      weight_mouth <= weight_rdata;
    end
  end

  // Grow and peel
  logic [255:0] support;
  logic [63:0]  touched;
  logic [63:0]  frontier;
  logic [255:0] joined;
  logic         joined_any;
  logic         frontier_any;
  logic         touched_any;
  logic         sweep_any;
  logic         peel_resolve;
  logic         peel_progress;
  logic [63:0]  sweep_set;
  logic         peel_inconsistent;
  logic         grow_row_start;
  logic         grow_column_start;
  logic         sweep_start;
  logic         grow_row_started;
  logic         grow_column_started;
  logic         sweep_started;

  bodkin_grow u_grow (
    .clk                (clk),
    .scan_en            (scan_en),
    .start              (clearing),
    .syndrome           (syndrome),
    .bank_enable        (clearing | running),
    .row_phase_start    (grow_row_started),
    .column_phase_start (grow_column_started),
    .erasure            (erasure),
    .row_visit          (row_visit & (phase == PHASE_ROW)),
    .peel_resolve       (peel_resolve),
    .row_word           (row_mouth),
    .column_visit       (column_visit),
    .column_erased      (column_erased2),
    .column_word        (column_mouth),
    .support            (support),
    .touched            (touched),
    .frontier           (frontier),
    .joined             (joined),
    .joined_any         (joined_any),
    .frontier_any       (frontier_any),
    .touched_any        (touched_any)
  );

  bodkin_peel #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_peel (
    .clk            (clk),
    .scan_en        (scan_en),
    .start          (clearing),
    .sweep_start    (sweep_started),
    .visit          (row_visit & (phase == PHASE_SWEEP)),
    .visit_check    (row_check2),
    .visit_syndrome (row_syndrome2),
    .row_word       (row_mouth),
    .support        (support),
    .touched        (touched),
    .resolve        (peel_resolve),
    .progress       (peel_progress),
    .pending        (sweep_set),
    .pending_any    (sweep_any),
    .inconsistent   (peel_inconsistent),
    .peeled         (res_peeled),
    .rows           (res_rows),
    .row_check      (res_row_check),
    .row_residual   (res_row_residual)
  );

  // Sequence the phases
  logic        handover;
  logic        at_limit;
  logic        to_sweep;
  logic        stop;
  logic        cap_reached;
  logic        finish;
  logic        load_rows;
  logic [63:0] row_set;
  phase_t      next_phase;

  // Hand over three cycles after the phase's last read, once its last visit
  // is done. Every phase has at least one read.
  logic phase_last;
  logic last_read1;
  logic last_read2;
  logic last_read3;

  assign phase_last = (phase == PHASE_COLUMN) ? (column_read & column_last) : (row_read & ~row_several);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read1 <= 1'b0;
      last_read2 <= 1'b0;
      last_read3 <= 1'b0;
    end else begin
      last_read1 <= running & phase_last;
      last_read2 <= running & last_read1;
      last_read3 <= running & last_read2;
    end
  end

  assign handover = running & last_read3;

  always_comb begin
    next_phase        = phase;
    to_sweep          = 1'b0;
    stop              = 1'b0;
    load_rows         = 1'b0;
    row_set           = frontier;
    grow_row_start    = 1'b0;
    grow_column_start = 1'b0;
    sweep_start       = 1'b0;

    // Pick the next phase, but start none in the last cycle before the cap
    if (handover) begin
      case (phase)
        PHASE_ROW: begin
          if (joined_any) begin
            next_phase        = PHASE_COLUMN;
            grow_column_start = 1'b1;
          end else begin
            to_sweep = 1'b1;
          end
        end
        PHASE_COLUMN: begin
          if (frontier_any) begin
            next_phase     = PHASE_ROW;
            load_rows      = 1'b1;
            grow_row_start = 1'b1;
          end else begin
            to_sweep = 1'b1;
          end
        end
        default: begin
          if (peel_progress) begin
            to_sweep = 1'b1;
          end else begin
            stop = 1'b1;
          end
        end
      endcase
    end

    // Sweep the touched checks that are not done (none are after growth)
    if (to_sweep) begin
      if ((phase == PHASE_SWEEP) ? sweep_any : touched_any) begin
        next_phase  = PHASE_SWEEP;
        load_rows   = 1'b1;
        row_set     = sweep_set;
        sweep_start = 1'b1;
      end else begin
        stop = 1'b1;
      end
    end

    if (at_limit) begin
      load_rows         = 1'b0;
      grow_row_start    = 1'b0;
      grow_column_start = 1'b0;
      sweep_start       = 1'b0;
    end
  end

  // Stop at the cap unless the lane finishes in that very cycle
  assign at_limit    = (cycle_count == 8'(GROW_CAP - 1));
  assign cap_reached = running & at_limit & ~stop;
  assign finish      = (running & stop) | cap_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LANE_IDLE;
    end else begin
      case (state)
        LANE_IDLE: begin
          if (lane_start) begin
            state <= (|start_syndrome) ? LANE_RUN : LANE_WAIT;
          end
        end
        LANE_RUN: begin
          if (finish) begin
            state <= (cycle_count >= 8'(RESULT_FLOOR - 1)) ? LANE_HOLD : LANE_WAIT;
          end
        end
        LANE_WAIT: begin
          if (cycle_count >= 8'(RESULT_FLOOR - 1)) begin
            state <= LANE_HOLD;
          end
        end
        default: begin
          if (\release ) begin
            state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // The count starts at 3, for the round-buffer read before the start
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else if (idle && lane_start) begin
      cycle_count <= 8'd3;
    end else if (running || (state == LANE_WAIT)) begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_ROW;
    end else if (lane_start) begin
      phase <= PHASE_ROW;
    end else if (running) begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      row_pending <= start_syndrome;
    end else if (load_rows) begin
      row_pending <= row_set;
    end else if (row_read) begin
      row_pending <= row_pending & ~row_taken;
    end
  end

  // Pass the phase starts to growth and peeling one cycle late, which is safe
  // because the first visit of a phase comes three cycles after its start.
  always_ff @(posedge clk) begin
    if (reset) begin
      grow_row_started    <= 1'b0;
      grow_column_started <= 1'b0;
      sweep_started       <= 1'b0;
    end else begin
      grow_row_started    <= grow_row_start;
      grow_column_started <= grow_column_start;
      sweep_started       <= sweep_start;
    end
  end

  // Collect the qubits that join in a row phase, and later the leftover
  // support, copied in every sweep cycle. A decode without a sweep has no
  // leftover support unless it is flagged, and flagged decodes are not streamed.
  bodkin_clock_gate u_column_pending_gate (
    .clk         (clk),
    .enable      (clearing | running | stream_active),
    .test_enable (scan_en),
    .gated_clk   (column_pending_clk)
  );

  always_ff @(posedge column_pending_clk) begin
    if (clearing) begin
      column_pending <= '0;
    end else if (row_visit && (phase == PHASE_ROW)) begin
      column_pending <= column_pending | joined;
    end else if (running && (phase == PHASE_SWEEP)) begin
      column_pending <= support;
    end else if (column_read) begin
      column_pending <= column_rest;
    end
  end

  // Count the support without an adder tree, since every growth column visit
  // adds one qubit and every resolve removes one.
  always_ff @(posedge clk) begin
    if (clearing) begin
      res_columns <= '0;
    end else if (column_visit) begin
      res_columns <= res_columns + 9'd1;
    end else if (peel_resolve) begin
      res_columns <= res_columns - 9'd1;
    end
  end

  // Keep the lane's count, which ends at GROW_CAP when the lane is stopped
  always_ff @(posedge clk) begin
    if (lane_start) begin
      res_cycles <= 8'd3;
    end else if (running) begin
      res_cycles <= cycle_count + 8'd1;
    end
  end

  // Flag the result
  always_ff @(posedge clk) begin
    if (clearing) begin
      res_flag <= 1'b0;
    end else if (finish) begin
      res_flag <= cap_reached | peel_inconsistent | (|(syndrome & ~touched));
    end
  end

  // Start the checks once reset has acted, since the state before it is arbitrary
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check the protocol
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      start_when_idle: assert (!lane_start || idle);
      stream_when_held: assert (!col_start || (res_valid && !weight_valid1));
      release_when_held: assert (!\release || res_valid);
    end
  end

endmodule

// Core registers and macro windows

module bodkin_regs #(
  parameter int ELIM_ROWS = 48
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         req_async,
  input  logic         write_async,
  input  logic [15:0]  addr_async,
  input  logic [31:0]  wdata_async,
  output logic         ack_core,
  output logic [31:0]  rdata_core,

  output logic         ctrl_enable,
  output logic [3:0]   ctrl_cheap_weight,
  output logic [15:0]  patch_cfg,
  output logic [47:0]  patch_table,

  input  logic         frame_error,
  input  logic         inflight_add,
  input  logic         inflight_drop,
  input  logic         inflight_cfg,
  input  logic [2:0]   inflight_table,
  input  logic         pass_done,
  input  logic         pass_cfg,
  input  logic [2:0]   pass_table,
  output logic         busy,

  input  logic [31:0]  count_decodes,
  input  logic [31:0]  count_fallbacks,
  input  logic [31:0]  count_flagged,

  output logic         mem_req_x,
  output logic         mem_req_z,
  output logic         mem_write,
  output logic [1:0]   mem_select,
  output logic         mem_cfg,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic         mem_ack_x,
  input  logic         mem_ack_z,
  input  logic [255:0] mem_rdata_x,
  input  logic [255:0] mem_rdata_z,

  output logic         corr_req,
  output logic         corr_basis,
  output logic [5:0]   corr_addr,
  input  logic         corr_ack,
  input  logic [255:0] corr_rdata
);

  // Identity and parameters
  localparam logic [31:0] BLOCK_ID = 32'hB0DC_0A01;
  localparam int GROW_CAP = 220 - ELIM_ROWS - (ELIM_ROWS + 5) / 6;
  localparam int PACING_INTERVAL = 224 - (ELIM_ROWS + 5) / 6;
  localparam logic [31:0] PARAM_VALUE = {16'(PACING_INTERVAL), 8'(GROW_CAP), 8'(ELIM_ROWS)};

  // Lane port selects
  localparam logic [1:0] SELECT_ROW = 2'd0;
  localparam logic [1:0] SELECT_COLUMN = 2'd1;
  localparam logic [1:0] SELECT_WEIGHT = 2'd2;

  logic         request;
  logic         withdrawn;
  logic         decode_cycle;
  logic         access_live;
  logic         lane_wait;
  logic         access_start;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;

  logic         register_window;
  logic         row_window;
  logic         column_window;
  logic         weight_window;
  logic         correction_window;
  logic         lane_basis;
  logic         last_piece;
  logic         write_refused;
  logic         stage_piece;
  logic         lane_access;
  logic         correction_read;
  logic         send_request;
  logic         lane_done;
  logic         lane_end;
  logic         access_done;

  logic [255:0] row_stage;
  logic [63:0]  column_stage;
  logic [7:0]   row_stage_word;
  logic [9:0]   column_stage_word;
  logic         row_same_word;
  logic         column_same_word;
  logic         row_piece_write;
  logic         column_piece_write;
  logic         row_restart;
  logic         column_restart;
  logic         row_stage_clear;
  logic         column_stage_clear;
  logic [2:0]   read_piece;
  logic [255:0] lane_word;
  logic [31:0]  lane_piece;

  logic         register_write;
  logic         status_write;
  logic         frame_err;
  logic         refused;
  logic [31:0]  register_read;
  logic [31:0]  read_value;

  logic [1:0]   cfg_busy;
  logic [7:0]   table_busy;

  // Reserved STATUS bit, from a kept tie cell for the metal-only respin
  (* keep *) logic status_reserved_bit;

  (* keep *) TIELOx1_ASAP7_75t_L u_status_reserved_tie (
    .L (status_reserved_bit)
  );

  // Synchronize the request
  bodkin_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (req_async),
    .q   (request)
  );

  // Start an access
  assign lane_wait    = mem_req_x | mem_req_z | corr_req;
  assign access_start = request & ~ack_core & ~decode_cycle & ~lane_wait & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_cycle <= 1'b0;
    end else begin
      decode_cycle <= access_start;
    end
  end

  // Capture the held request fields
  // The staging word compare is made here, a cycle ahead of its use, because
  // the staging word can change only in a decode cycle, never in a start cycle.
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write     <= write_async;
      access_addr      <= addr_async;
      access_wdata     <= wdata_async;
      row_same_word    <= addr_async[10:3] == row_stage_word;
      column_same_word <= addr_async[10:1] == column_stage_word;
    end
  end

  // Drop a withdrawn access
  // Nothing is done in a decode cycle whose request has fallen, and a held
  // lane or correction request is released. A port can grant the request in
  // the cycle of the drop. Its acknowledge then comes two cycles later, with
  // no request up to take it, because the next access raises its request two
  // cycles after the drop at the earliest.
  assign withdrawn   = ~request;
  assign access_live = decode_cycle & request;

  // Decode the address
  assign register_window   = access_addr[15:5] == 11'h000;
  assign row_window        = access_addr[15:11] == 5'b00010;
  assign column_window     = access_addr[15:11] == 5'b00100;
  assign weight_window     = access_addr[15:9] == 7'b0011000;
  assign correction_window = access_addr[15:10] == 6'b010000;
  assign lane_basis        = weight_window ? access_addr[8] : access_addr[9];
  assign last_piece        = row_window ? (access_addr[2:0] == 3'd7) : access_addr[0];

  // Refuse writes to a configuration or table in use
  assign write_refused = access_write
                       & (((row_window | column_window) & cfg_busy[access_addr[10]])
                         | (weight_window & table_busy[access_addr[7:5]]));

  // Sort the access
  assign stage_piece     = access_write & (row_window | column_window) & ~write_refused;
  assign lane_access     = ((row_window | column_window) & (~access_write | last_piece) & ~write_refused)
                         | (weight_window & ~write_refused);
  assign correction_read = correction_window & ~access_write;
  assign send_request    = access_live & (lane_access | correction_read);
  assign lane_done       = (mem_req_x & mem_ack_x) | (mem_req_z & mem_ack_z) | (corr_req & corr_ack);
  assign lane_end        = lane_done | (lane_wait & withdrawn);
  assign access_done     = ~reset & ((access_live & ~lane_access & ~correction_read) | lane_done);

  // Request the lane or correction port
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req_x <= 1'b0;
      mem_req_z <= 1'b0;
      corr_req  <= 1'b0;
    end else if (send_request) begin
      mem_req_x <= lane_access & ~lane_basis;
      mem_req_z <= lane_access & lane_basis;
      corr_req  <= correction_read;
    end else if (lane_end) begin
      mem_req_x <= 1'b0;
      mem_req_z <= 1'b0;
      corr_req  <= 1'b0;
    end
  end

  // Address the macro word and the read piece
  // A correction read takes the row-form fields, which the lanes never see
  // because no lane request is raised with it.
  always_ff @(posedge clk) begin
    if (send_request) begin
      if (column_window) begin
        mem_select <= SELECT_COLUMN;
        mem_addr   <= access_addr[8:1];
        read_piece <= {2'b00, access_addr[0]};
      end else if (weight_window) begin
        mem_select <= SELECT_WEIGHT;
        mem_addr   <= access_addr[7:0];
        read_piece <= 3'd0;
      end else begin
        mem_select <= SELECT_ROW;
        mem_addr   <= {2'b00, access_addr[8:3]};
        read_piece <= access_addr[2:0];
      end
    end
  end

  assign mem_write  = access_write;
  assign mem_cfg    = access_addr[10];
  assign corr_basis = access_addr[9];
  assign corr_addr  = access_addr[8:3];

  // Keep the word of the staged pieces
  always_ff @(posedge clk) begin
    if (reset) begin
      row_stage_word    <= '0;
      column_stage_word <= '0;
    end else begin
      if (row_piece_write) begin
        row_stage_word <= access_addr[10:3];
      end
      if (column_piece_write) begin
        column_stage_word <= access_addr[10:1];
      end
    end
  end

  // Stage matrix pieces, and clear each form once its word is written
  // Every piece has its own clock gate, because the staging flops change only
  // on a register write, a commit or a reset. A piece for another word clears
  // the other pieces as it loads, and a refused write or a commit that ends,
  // performed or dropped, clears the whole form.
  assign row_piece_write    = access_live & stage_piece & row_window;
  assign column_piece_write = access_live & stage_piece & column_window;
  assign row_restart        = row_piece_write & ~row_same_word;
  assign column_restart     = column_piece_write & ~column_same_word;
  assign row_stage_clear    = reset | (access_live & write_refused & row_window)
                            | (lane_end & mem_write & (mem_select == SELECT_ROW));
  assign column_stage_clear = reset | (access_live & write_refused & column_window)
                            | (lane_end & mem_write & (mem_select == SELECT_COLUMN));

  for (genvar piece = 0; piece < 8; piece++) begin : g_row_piece
    logic        piece_load;
    logic        piece_clk;
    logic [31:0] piece_word;

    assign piece_load = row_piece_write & (access_addr[2:0] == 3'(piece));

    bodkin_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_stage_clear | row_restart | piece_load),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      if (row_stage_clear | ~piece_load) begin
        piece_word <= 32'h0000_0000;
      end else begin
        piece_word <= access_wdata;
      end
    end

    assign row_stage[32 * piece +: 32] = piece_word;
  end

  for (genvar piece = 0; piece < 2; piece++) begin : g_column_piece
    logic        piece_load;
    logic        piece_clk;
    logic [31:0] piece_word;

    assign piece_load = column_piece_write & (access_addr[0] == 1'(piece));

    bodkin_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_stage_clear | column_restart | piece_load),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      if (column_stage_clear | ~piece_load) begin
        piece_word <= 32'h0000_0000;
      end else begin
        piece_word <= access_wdata;
      end
    end

    assign column_stage[32 * piece +: 32] = piece_word;
  end

  // Drive the write word
  // Column and weight writes use only the low bits, so the upper bits carry
  // the row staging register unchanged rather than a second multiplexer.
  always_comb begin
    mem_wdata = row_stage;
    if (mem_select == SELECT_COLUMN) begin
      mem_wdata[63:0] = column_stage;
    end else if (mem_select == SELECT_WEIGHT) begin
      mem_wdata[31:0] = access_wdata;
    end
  end

  // Pick the returned piece
  assign lane_word  = corr_req ? corr_rdata : (mem_req_z ? mem_rdata_z : mem_rdata_x);
  assign lane_piece = lane_word[32 * read_piece +: 32];

  // Write the registers
  assign register_write = access_live & access_write & register_window;
  assign status_write   = register_write & (access_addr[4:0] == 5'h03);

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable       <= 1'b0;
      ctrl_cheap_weight <= 4'd0;
    end else if (register_write & (access_addr[4:0] == 5'h02)) begin
      ctrl_enable       <= access_wdata[0];
      ctrl_cheap_weight <= access_wdata[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_cfg   <= '0;
      patch_table <= '0;
    end else begin
      for (int patch = 0; patch < 16; patch++) begin
        if (register_write & access_addr[4] & (access_addr[3:0] == 4'(patch))) begin
          patch_cfg[patch]           <= access_wdata[0];
          patch_table[3 * patch +: 3] <= access_wdata[6:4];
        end
      end
    end
  end

  // Set status events, and clear them by writing one
  // An event in the cycle of the clearing write keeps its bit set.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_err <= 1'b0;
      refused   <= 1'b0;
    end else begin
      frame_err <= frame_error | (frame_err & ~(status_write & access_wdata[0]));
      refused   <= (access_live & write_refused) | (refused & ~(status_write & access_wdata[1]));
    end
  end

  // Read the registers
  always_comb begin
    register_read = 32'h0000_0000;
    if (register_window) begin
      if (access_addr[4]) begin
        register_read[0]   = patch_cfg[access_addr[3:0]];
        register_read[6:4] = patch_table[3 * access_addr[3:0] +: 3];
      end else begin
        case (access_addr[3:0])
          4'h0: register_read = BLOCK_ID;
          4'h1: register_read = PARAM_VALUE;
          4'h2: register_read = {24'h00_0000, ctrl_cheap_weight, 3'b000, ctrl_enable};
          4'h3: register_read = {23'h00_0000, busy, 5'b00000, status_reserved_bit, refused, frame_err};
          4'h4: register_read = count_decodes;
          4'h5: register_read = count_fallbacks;
          4'h6: register_read = count_flagged;
          default: register_read = 32'h0000_0000;
        endcase
      end
    end
  end

  // Acknowledge with the read data
  // Reset does not clear these flops while the request is up, so an access
  // that was acknowledged keeps its data until the request falls. The front
  // end returns zero for a write, whatever is sent here.
  assign read_value = lane_wait ? lane_piece : register_read;

  always_ff @(posedge clk) begin
    if (withdrawn) begin
      ack_core   <= 1'b0;
      rdata_core <= 32'h0000_0000;
    end else if (access_done) begin
      ack_core   <= 1'b1;
      rdata_core <= read_value;
    end
  end

  // Count rounds in flight
  // Seven bits hold the 64 round-buffer entries and the frame in ingest.
  for (genvar cfg = 0; cfg < 2; cfg++) begin : g_cfg_count
    bodkin_regs_inflight #(
      .WIDTH (7)
    ) u_count (
      .clk    (clk),
      .reset  (reset),
      .add    (inflight_add & (inflight_cfg == 1'(cfg))),
      .drop   (inflight_drop & (inflight_cfg == 1'(cfg))),
      .done   (pass_done & (pass_cfg == 1'(cfg))),
      .active (cfg_busy[cfg])
    );
  end

  for (genvar table_index = 0; table_index < 8; table_index++) begin : g_table_count
    bodkin_regs_inflight #(
      .WIDTH (7)
    ) u_count (
      .clk    (clk),
      .reset  (reset),
      .add    (inflight_add & (inflight_table == 3'(table_index))),
      .drop   (inflight_drop & (inflight_table == 3'(table_index))),
      .done   (pass_done & (pass_table == 3'(table_index))),
      .active (table_busy[table_index])
    );
  end

  assign busy = |{cfg_busy, table_busy};

endmodule

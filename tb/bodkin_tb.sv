// BODKIN-DEC top-level testbench

module bodkin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Block constants
  localparam int ELIM_ROWS = 32;
  localparam int SCATTER_CYCLES = (ELIM_ROWS + 5) / 6;
  localparam int GROW_CAP = 220 - ELIM_ROWS - SCATTER_CYCLES;
  localparam int PACING = 224 - SCATTER_CYCLES;
  localparam logic [31:0] ID_VALUE = 32'hB0DC_0A01;
  localparam logic [31:0] PARAM_VALUE = {16'(PACING), 8'(GROW_CAP), 8'(ELIM_ROWS)};
  localparam int LATENCY_LIMIT = 240;
  localparam int BASIS_CYCLE_LIMIT = 128;
  localparam int REG_PERIOD_PS = 10000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAM = 16'h0001;
  localparam logic [15:0] ADDR_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_DECODES = 16'h0004;
  localparam logic [15:0] ADDR_FALLBACKS = 16'h0005;
  localparam logic [15:0] ADDR_FLAGGED = 16'h0006;
  localparam logic [15:0] ADDR_PATCH_CFG = 16'h0010;
  localparam logic [31:0] CTRL_MASK = 32'h0000_00F1;
  localparam logic [31:0] PATCH_CFG_MASK = 32'h0000_0071;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0103;
  localparam int STATUS_BUSY = 8;

  // Bench limits
  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int ERROR_LIMIT = 12;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 60000;
  localparam int HOST_TIMEOUT = 400;
  localparam longint RUN_CYCLE_LIMIT = 6_000_000;

  // Stimulus and expectation codes
  localparam int KIND_BEAT = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_DRAIN = 3;
  localparam int KIND_GAP = 4;
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_ZERO = 1;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_UNTIL_FULL = 3;
  localparam int FATE_PERFORMED = 0;
  localparam int FATE_REFUSED = 1;
  localparam int FATE_AMBIGUOUS = 2;
  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;
  localparam int RNG_READOUT = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_RESET = 2;
  localparam int RNG_DATA = 3;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [127:0] rd_data = '0;
  logic [3:0]   rd_patch = '0;
  logic         rd_last = 1'b0;
  logic         pf_valid;
  logic         pf_ready = 1'b0;
  logic [63:0]  pf_data;
  logic [3:0]   pf_patch;
  logic         pf_basis;
  logic         pf_last;
  logic         pf_flag;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bodkin_dec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_patch  (rd_patch),
    .rd_last   (rd_last),
    .pf_valid  (pf_valid),
    .pf_ready  (pf_ready),
    .pf_data   (pf_data),
    .pf_patch  (pf_patch),
    .pf_basis  (pf_basis),
    .pf_last   (pf_last),
    .pf_flag   (pf_flag),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_override = "";
  int    seed = 1;
  real   period_ns = 1.111;
  int    period_ps = 1111;
  int    reg_phase_ps = 3217;
  bit    clocks_go = 1'b0;
  int    readout_gap_percent = 0;
  int    readout_gap_max = 4;
  int    ready_mode = READY_HIGH;
  bit    ready_ever_low = 1'b0;

  // Counters
  longint cycle = 0;
  int     error_count = 0;
  string  first_error = "";
  longint last_progress_cycle = 0;

  // Run figures
  int     latency_max = -1;
  int     latency_count = 0;
  longint first_beat4_cycle = -1;
  longint last_z_cycle = -1;
  int     bases_delivered = 0;
  int     frames_accepted = 0;
  int     frames_dropped = 0;
  int     syndromes_checked = 0;
  int     syndromes_unchecked = 0;
  int     flagged_bases = 0;
  int     register_accesses = 0;
  int     core_resets_applied = 0;
  int     reg_resets_applied = 0;
  int     sweep_points = 0;

  // Clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (clocks_go);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin : register_clock
    wait (clocks_go);
    #(real'(reg_phase_ps) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(REG_PERIOD_PS / 2) / 1000.0);
      reg_clk = 1'b0;
      #(real'(REG_PERIOD_PS / 2) / 1000.0);
    end
  end


  // Random numbers, one stream per driver so that runs repeat exactly
  logic [63:0] rng_state [4];

  function automatic int unsigned random_next(int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_wide(int stream);
    return {random_next(stream), random_next(stream), random_next(stream), random_next(stream)};
  endfunction

  // Failures and the closing line
  function automatic void finish_run();
    $display("[bench] %s: %0d frames accepted, %0d dropped, %0d bases delivered (%0d flagged)",
             test_name, frames_accepted, frames_dropped, bases_delivered, flagged_bases);
    $display("[bench] %s: %0d corrections checked against their syndrome, %0d only in part or not at all",
             test_name, syndromes_checked, syndromes_unchecked);
    $display("[bench] %s: %0d register accesses, %0d core resets, %0d register-port resets, %0d sweep points",
             test_name, register_accesses, core_resets_applied, reg_resets_applied, sweep_points);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[bench] error limit reached");
      finish_run();
    end
  endfunction

  // Case storage
  logic [143:0] stim_mem [STIM_DEPTH];
  logic [263:0] expect_mem [EXPECT_DEPTH];
  int           stim_count = 0;
  int           expect_count = 0;
  int           case_frames = 0;
  string        case_name = "";

  function automatic logic [7:0] stim_kind(int index);
    return stim_mem[index][143:136];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    position;
    bit    discarding;
    logic  last;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < name.len(); i++) if (name[i] == "/") folder = {name, "/"};
    stim_mem[0] = '1;
    expect_mem[0] = '1;
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (stim_mem[0] === '1 || $isunknown(stim_mem[0]) || expect_mem[0] === '1 || $isunknown(expect_mem[0])) begin
      fail($sformatf("case %s: stim.hex or expect.hex is missing or unreadable in %s", name, folder));
      finish_run();
    end
    stim_count = int'(stim_mem[0]);
    expect_count = int'(expect_mem[0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH || expect_count >= EXPECT_DEPTH || expect_count % 2 != 0) begin
      fail($sformatf("case %s: entry counts out of range (stim %0d, expect %0d)", name, stim_count, expect_count));
      finish_run();
    end

    // Count the well-formed frames with the interface's framing rules
    case_frames = 0;
    position = 0;
    discarding = 1'b0;
    for (int i = 1; i <= stim_count; i++) begin
      if ($isunknown(stim_mem[i])) begin
        fail($sformatf("case %s: stim.hex entry %0d is unreadable", name, i));
        finish_run();
      end
      if (stim_kind(i) > KIND_GAP || stim_mem[i][134:132] != 3'b000) begin
        fail($sformatf("case %s: stim.hex entry %0d has unknown kind %0d or reserved bits set", name, i, stim_kind(i)));
        finish_run();
      end
      if (stim_kind(i) != KIND_BEAT) continue;
      last = stim_mem[i][135];
      if (discarding) begin
        if (last) discarding = 1'b0;
      end else if (position == 4) begin
        if (last) case_frames++;
        else discarding = 1'b1;
        position = 0;
      end else begin
        position = last ? 0 : position + 1;
      end
    end
    for (int i = 1; i <= expect_count; i++) begin
      if ($isunknown(expect_mem[i]) || expect_mem[i][263:262] != 2'b00 || expect_mem[i][260] != ((i - 1) % 2 == 1)) begin
        fail($sformatf("case %s: expect.hex entry %0d is malformed or out of basis order", name, i));
        finish_run();
      end
    end
    if (expect_count != 2 * case_frames) begin
      fail($sformatf("case %s: %0d well-formed frames in stim.hex but %0d results in expect.hex",
                     name, case_frames, expect_count));
      finish_run();
    end
    $display("[bench] case %s: %0d stimulus entries, %0d frames, %0d results", name, stim_count, case_frames, expect_count);
  endtask

  // Register and macro mirrors, kept from the writes that the bench issues
  logic [31:0]  ctrl_value = '0;
  logic [7:0]   patch_cfg_value [16];
  bit           patch_cfg_known [16];
  logic [255:0] row_word [2][2][64];
  bit           row_known [2][2][64];
  logic [63:0]  col_word [2][2][256];
  bit           col_known [2][2][256];
  logic [255:0] corr_word [2][4][16];
  bit           corr_known [2][4][16];
  logic [255:0] row_staging = '0;
  bit           row_staging_known = 1'b1;
  int           row_staging_target = -1;
  logic [63:0]  col_staging = '0;
  bit           col_staging_known = 1'b1;
  int           col_staging_target = -1;

  // Interface state as the documents define it
  bit           core_sync_first = 1'b0;
  bit           core_sync_second = 1'b0;
  bit           core_checks = 1'b0;
  int           core_reset_epoch = 0;
  realtime      core_reset_fall_time = 0.0;
  bit           reg_sync_first = 1'b0;
  bit           reg_sync_second = 1'b0;
  bit           reg_checks = 1'b0;
  int           reg_reset_recent = 0;
  bit           host_enable_pending = 1'b0;
  bit           host_piece_pending = 1'b0;
  bit           host_transfer_write = 1'b0;
  realtime      reg_reset_fall_time = 0.0;
  bit           enable_may_be_set = 1'b0;
  bit           enable_known_set = 1'b0;
  int           readout_source = SOURCE_CASE;
  int           case_frames_accepted = 0;
  int           rd_accept_count = 0;

  // Frame parser
  int           parse_position = 0;
  bit           parse_discarding = 1'b0;
  logic [3:0]   open_patch = '0;
  logic [63:0]  open_syndrome_x = '0;
  logic [63:0]  open_syndrome_z = '0;
  bit           open_cfg = 1'b0;
  logic [2:0]   open_table = '0;
  bit           open_config_known = 1'b0;
  bit           frame_open = 1'b0;
  bit           cfg_used_since_drain [2];
  bit           table_used_since_drain [8];
  bit           config_unknown_since_drain = 1'b0;
  logic [1:0]   round_counter [16];
  bit           slot_busy [4][16];
  longint       last_beat4_cycle = 0;
  bit           beat4_since_reset = 1'b0;
  int           beat4_wait_cycles = 0;
  int           slot_wait_cycles = 0;

  typedef struct {
    bit           from_case;
    int           frame_index;
    logic [263:0] result_x;
    logic [263:0] result_z;
    logic [3:0]   patch;
    logic [1:0]   slot;
    bit           cfg;
    bit           config_known;
    logic [63:0]  syndrome_x;
    logic [63:0]  syndrome_z;
    longint       accept_cycle;
  } frame_t;

  frame_t       pending [$];

  // Output beat state
  int           out_beat = 0;
  bit           out_basis = 1'b0;
  logic [3:0]   out_patch = '0;
  logic         out_flag = 1'b0;
  logic [255:0] out_correction = '0;
  logic         x_flag = 1'b0;

  // Previous-edge samples for the hold rules
  logic         prev_pf_valid = 1'b0;
  logic         prev_pf_ready = 1'b0;
  logic [71:0]  prev_pf_fields = '0;
  logic         snap_rd_ready = 1'b0;
  logic         snap_pf_valid = 1'b0;
  logic [71:0]  snap_pf_fields = '0;
  bit           snap_taken = 1'b0;

  function automatic logic [71:0] pf_fields();
    return {pf_data, pf_patch, pf_basis, pf_last, pf_flag, pf_valid};
  endfunction

  function automatic string choose(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic string hex256(logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  // Core reset: what the documents say the block has forgotten
  function automatic void core_state_cleared(bit enable_pending, bit piece_pending);
    pending.delete();
    out_beat = 0;
    out_basis = 1'b0;
    parse_position = 0;
    parse_discarding = 1'b0;
    frame_open = 1'b0;
    for (int p = 0; p < 16; p++) begin
      round_counter[p] = 2'd0;
      patch_cfg_value[p] = 8'h00;
      patch_cfg_known[p] = 1'b1;
      for (int s = 0; s < 4; s++) slot_busy[s][p] = 1'b0;
    end
    for (int c = 0; c < 2; c++) cfg_used_since_drain[c] = 1'b0;
    for (int t = 0; t < 8; t++) table_used_since_drain[t] = 1'b0;
    config_unknown_since_drain = 1'b0;
    beat4_since_reset = 1'b0;
    ctrl_value = '0;
    enable_known_set = 1'b0;
    enable_may_be_set = enable_pending;
    row_staging = '0;
    col_staging = '0;
    row_staging_known = !piece_pending;
    col_staging_known = !piece_pending;
    row_staging_target = -1;
    col_staging_target = -1;
  endfunction

  bit forms_disagree_noted = 1'b0;

  // Syndrome of a correction against the mirrored matrix. A row that was never written
  // is rebuilt from the column-form words, since software writes both forms alike. A check
  // where the two forms disagree on the correction's qubits has no defined H, and is skipped.
  function automatic void check_syndrome(frame_t frame, bit basis, logic [255:0] correction);
    logic [63:0] syndrome;
    logic [63:0] seen;
    logic [63:0] checked;
    logic [63:0] from_columns;
    logic [63:0] disagree;
    bit          columns_known;
    bit          row_parity;
    syndrome = basis ? frame.syndrome_z : frame.syndrome_x;
    if (!frame.config_known) begin
      syndromes_unchecked++;
      return;
    end
    columns_known = 1'b1;
    from_columns = '0;
    for (int q = 0; q < 256; q++) begin
      if (!correction[q]) continue;
      if (!col_known[frame.cfg][basis][q]) columns_known = 1'b0;
      else from_columns = from_columns ^ col_word[frame.cfg][basis][q];
    end
    checked = '0;
    seen = '0;
    disagree = '0;
    for (int c = 0; c < 64; c++) begin
      if (row_known[frame.cfg][basis][c]) begin
        row_parity = ^(row_word[frame.cfg][basis][c] & correction);
        if (columns_known && row_parity != from_columns[c]) begin
          disagree[c] = 1'b1;
          continue;
        end
        seen[c] = row_parity;
        checked[c] = 1'b1;
      end else if (columns_known) begin
        seen[c] = from_columns[c];
        checked[c] = 1'b1;
      end
    end
    if (disagree != '0 && !forms_disagree_noted) begin
      forms_disagree_noted = 1'b1;
      $display("[bench] note: row and column forms of configuration %0d basis %s disagree on checks %016h, which are not checked",
               frame.cfg, basis ? "Z" : "X", disagree);
    end
    if (checked != '1) begin
      syndromes_unchecked++;
      if (checked == '0) return;
    end else begin
      syndromes_checked++;
    end
    if ((seen & checked) !== (syndrome & checked)) begin
      fail($sformatf("H*x differs from the syndrome: patch %0d basis %s configuration %0d, syndrome %016h, H*x %016h on checks %016h, correction %s",
                     frame.patch, basis ? "Z" : "X", frame.cfg, syndrome, seen, checked, hex256(correction)));
    end
  endfunction

  function automatic string frame_label(frame_t frame, bit basis);
    if (frame.from_case) begin
      return $sformatf("case %s result %0d (frame %0d, patch %0d, basis %s)", case_name,
                       2 * frame.frame_index + basis, frame.frame_index, frame.patch, basis ? "Z" : "X");
    end
    return $sformatf("zero-syndrome frame (patch %0d, basis %s)", frame.patch, basis ? "Z" : "X");
  endfunction

  // Beat 4 accepted: the patch-round joins the output queue
  function automatic void accept_frame();
    frame_t frame;
    frame.from_case = (readout_source == SOURCE_CASE);
    frame.frame_index = case_frames_accepted;
    frame.patch = open_patch;
    frame.slot = round_counter[open_patch];
    frame.cfg = open_cfg;
    frame.config_known = open_config_known;
    frame.syndrome_x = open_syndrome_x;
    frame.syndrome_z = open_syndrome_z;
    frame.accept_cycle = cycle;
    frame.result_x = '0;
    frame.result_z = '0;
    frame.result_z[260] = 1'b1;
    frame.result_x[259:256] = open_patch;
    frame.result_z[259:256] = open_patch;
    if (frame.from_case) begin
      if (2 * case_frames_accepted + 2 > expect_count) begin
        fail($sformatf("case %s: frame %0d accepted but expect.hex holds %0d results", case_name,
                       case_frames_accepted, expect_count));
      end else begin
        frame.result_x = expect_mem[2 * case_frames_accepted + 1];
        frame.result_z = expect_mem[2 * case_frames_accepted + 2];
        if (frame.result_x[259:256] != open_patch || frame.result_z[259:256] != open_patch) begin
          fail($sformatf("case %s: frame %0d is patch %0d in stim.hex but patch %0d in expect.hex", case_name,
                         case_frames_accepted, open_patch, frame.result_x[259:256]));
        end
      end
      case_frames_accepted++;
    end else if (open_syndrome_x != 0 || open_syndrome_z != 0) begin
      fail("bench error: a bench-made frame carries a syndrome");
    end
    if (beat4_since_reset && cycle - last_beat4_cycle < PACING) begin
      fail($sformatf("beat 4 of patch %0d accepted %0d cycles after the previous one (pacing %0d)",
                     open_patch, cycle - last_beat4_cycle, PACING));
    end
    if (slot_busy[frame.slot][open_patch]) begin
      fail($sformatf("beat 4 of patch %0d accepted while slot %0d is busy", open_patch, frame.slot));
    end
    slot_busy[frame.slot][open_patch] = 1'b1;
    round_counter[open_patch] = round_counter[open_patch] + 2'd1;
    last_beat4_cycle = cycle;
    beat4_since_reset = 1'b1;
    if (first_beat4_cycle < 0) first_beat4_cycle = cycle;
    frames_accepted++;
    frame_open = 1'b0;
    pending.push_back(frame);
    if (frames_accepted % 32 == 0) begin
      $display("[bench] cycle %0d: %0d frames accepted, %0d bases delivered, %0d patch-rounds queued",
               cycle, frames_accepted, bases_delivered, pending.size());
    end
  endfunction

  function automatic void drop_frame();
    frames_dropped++;
    frame_open = 1'b0;
  endfunction

  // Readout transfer through the framing rules
  function automatic void readout_transfer();
    rd_accept_count++;
    last_progress_cycle = cycle;
    if (parse_discarding) begin
      if (rd_last) parse_discarding = 1'b0;
      return;
    end
    case (parse_position)
      0: begin
        open_patch = rd_patch;
        open_syndrome_x = rd_data[63:0];
        open_syndrome_z = rd_data[127:64];
        open_cfg = patch_cfg_value[rd_patch][0];
        open_table = patch_cfg_value[rd_patch][6:4];
        open_config_known = patch_cfg_known[rd_patch];
        frame_open = 1'b1;
        if (open_config_known) begin
          cfg_used_since_drain[open_cfg] = 1'b1;
          table_used_since_drain[open_table] = 1'b1;
        end else begin
          config_unknown_since_drain = 1'b1;
        end
      end
      4: begin
        parse_position = 0;
        if (rd_last) accept_frame();
        else begin
          parse_discarding = 1'b1;
          drop_frame();
        end
        return;
      end
      default: ;
    endcase
    if (rd_last) begin
      parse_position = 0;
      drop_frame();
    end else begin
      parse_position++;
    end
  endfunction

  // Output transfer against the expected results
  function automatic void output_transfer();
    frame_t       frame;
    logic [263:0] result;
    int           latency;
    last_progress_cycle = cycle;
    if (pending.size() == 0) begin
      fail($sformatf("output beat with no patch-round expected: patch %0d basis %0d last %0d flag %0d data %016h",
                     pf_patch, pf_basis, pf_last, pf_flag, pf_data));
      return;
    end
    frame = pending[0];
    result = out_basis ? frame.result_z : frame.result_x;
    if (out_beat == 0) begin
      out_patch = pf_patch;
      out_flag = pf_flag;
      out_correction = '0;
      latency = int'(cycle - frame.accept_cycle);
      if (ready_mode == READY_HIGH && !ready_ever_low) begin
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("%s: first beat %0d cycles after beat 4 (limit %0d)", frame_label(frame, out_basis),
                         latency, LATENCY_LIMIT));
        end
      end
      if (pf_patch !== frame.patch || pf_basis !== out_basis) begin
        fail($sformatf("%s: output carries patch %0d basis %0d, so a result is out of order or lost",
                       frame_label(frame, out_basis), pf_patch, pf_basis));
      end
    end else if (pf_patch !== out_patch || pf_basis !== out_basis || pf_flag !== out_flag) begin
      fail($sformatf("%s: pf_patch, pf_basis or pf_flag changed on beat %0d", frame_label(frame, out_basis), out_beat));
    end
    if (pf_last !== (out_beat == 3)) begin
      fail($sformatf("%s: pf_last is %0d on beat %0d", frame_label(frame, out_basis), pf_last, out_beat));
    end
    out_correction[64 * out_beat +: 64] = pf_data;
    if (out_beat < 3) begin
      out_beat++;
      return;
    end

    // Whole basis received
    out_beat = 0;
    if (out_flag !== result[261] || out_correction !== result[255:0]) begin
      fail($sformatf("%s: expected flag %0d correction %s, seen flag %0d correction %s",
                     frame_label(frame, out_basis), result[261], hex256(result[255:0]), out_flag,
                     hex256(out_correction)));
    end
    if (out_flag && out_correction != 0) begin
      fail($sformatf("%s: flagged basis with a non-zero correction", frame_label(frame, out_basis)));
    end
    if (out_basis && out_flag !== x_flag) begin
      fail($sformatf("%s: pf_flag differs between the X and Z bases", frame_label(frame, out_basis)));
    end
    if (out_flag) flagged_bases++;
    else check_syndrome(frame, out_basis, out_correction);
    corr_word[out_basis][frame.slot][frame.patch] = out_correction;
    corr_known[out_basis][frame.slot][frame.patch] = 1'b1;
    bases_delivered++;
    if (!out_basis) begin
      x_flag = out_flag;
      out_basis = 1'b1;
    end else begin
      out_basis = 1'b0;
      slot_busy[frame.slot][frame.patch] = 1'b0;
      last_z_cycle = cycle;
      void'(pending.pop_front());
    end
  endfunction

  // Core-domain monitor
  always @(posedge clk) begin : core_monitor
    bit   in_reset;
    bit   position4;
    logic [1:0] slot;
    cycle = cycle + 1;
    in_reset = !core_sync_second;
    core_sync_second = core_sync_first;
    core_sync_first = rst_n;
    if (core_checks) begin
      if ($isunknown(rd_ready) || $isunknown(pf_valid)) begin
        fail($sformatf("rd_ready %b or pf_valid %b unknown", rd_ready, pf_valid));
      end
      if (snap_taken && snap_rd_ready !== rd_ready) begin
        fail("rd_ready changed between clock edges, so it depends on an input");
      end
      if (snap_taken && snap_pf_valid === 1'b1 && snap_pf_fields !== pf_fields()) begin
        fail("a pf_ output changed between clock edges while pf_valid was high");
      end
      if (in_reset) begin
        if (rd_ready !== 1'b0) fail("rd_ready high while the core is in reset");
        if (pf_valid !== 1'b0) fail("pf_valid high while the core is in reset");
        core_state_cleared(host_enable_pending, host_piece_pending);
      end else begin

        // Output hold rule
        if (prev_pf_valid === 1'b1 && prev_pf_ready !== 1'b1) begin
          if (pf_valid !== 1'b1 || pf_fields() !== prev_pf_fields) begin
            fail($sformatf("pf_ outputs changed while pf_valid was high and pf_ready low: before %h, now %h",
                           prev_pf_fields, pf_fields()));
          end
        end

        // Readout port rules
        position4 = (parse_position == 4) && !parse_discarding;
        slot = round_counter[open_patch];
        if (rd_ready === 1'b1) begin
          if (!enable_may_be_set) fail("rd_ready high while CTRL.ENABLE is 0");
          if (position4 && beat4_since_reset && cycle - last_beat4_cycle < PACING) begin
            fail($sformatf("rd_ready high for beat 4 of patch %0d only %0d cycles after the last accepted beat 4",
                           open_patch, cycle - last_beat4_cycle));
          end
          if (position4 && slot_busy[slot][open_patch]) begin
            fail($sformatf("rd_ready high for beat 4 of patch %0d while its slot %0d is busy", open_patch, slot));
          end
        end else if (enable_known_set && !position4) begin
          fail($sformatf("rd_ready low for %s while CTRL.ENABLE is 1",
                         choose(parse_discarding, "a discarded beat", $sformatf("beat %0d", parse_position))));
        end

        // Beat 4 may wait only for pacing and its slot
        if (position4 && rd_valid === 1'b1 && rd_ready !== 1'b1 && enable_known_set
            && (!beat4_since_reset || cycle - last_beat4_cycle >= PACING) && !slot_busy[slot][open_patch]) begin
          beat4_wait_cycles++;
          if (beat4_wait_cycles == PACING) begin
            fail($sformatf("beat 4 of patch %0d refused for %0d cycles although pacing and its slot allow it",
                           open_patch, PACING));
          end
        end else begin
          beat4_wait_cycles = 0;
        end
        if (position4 && rd_valid === 1'b1 && slot_busy[slot][open_patch]) begin
          slot_wait_cycles++;
        end else begin
          slot_wait_cycles = 0;
        end

        if (rd_valid === 1'b1 && rd_ready === 1'b1) readout_transfer();
        if (pf_valid === 1'b1 && pf_ready === 1'b1) output_transfer();
      end
      if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no readout, output or register progress for %0d cycles (parser at beat %0d, %0d patch-rounds pending)",
                       WATCHDOG_CYCLES, parse_position, pending.size()));
        finish_run();
      end
      if (cycle > RUN_CYCLE_LIMIT) begin
        fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLE_LIMIT));
        finish_run();
      end
    end
    prev_pf_valid = pf_valid;
    prev_pf_ready = pf_ready;
    prev_pf_fields = pf_fields();
    snap_taken = 1'b0;
  end

  // Outputs settle in the time step of the edge; sample them just after it
  always @(posedge clk) begin : settle_sample
    #0.001;
    snap_rd_ready = rd_ready;
    snap_pf_valid = pf_valid;
    snap_pf_fields = pf_fields();
    snap_taken = core_checks;
  end

  // Register-domain samples
  logic         prev_reg_ack = 1'b0;
  logic         prev_reg_req = 1'b0;
  logic [31:0]  prev_reg_rdata = '0;

  // Register-domain monitor
  always @(posedge reg_clk) begin : register_monitor
    bit in_reset;
    in_reset = !reg_sync_second;
    reg_sync_second = reg_sync_first;
    reg_sync_first = reg_rst_n;
    if (reg_checks) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (in_reset) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
          fail($sformatf("reg_ack %b or reg_rdata %h not low while the register port is in reset", reg_ack, reg_rdata));
        end
      end else begin
        if (reg_ack === 1'b1 && prev_reg_ack !== 1'b1 && prev_reg_req !== 1'b1 && reg_reset_recent == 0) begin
          fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && prev_reg_ack === 1'b1 && reg_rdata !== prev_reg_rdata) begin
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_reg_rdata, reg_rdata));
        end
        if (reg_ack !== 1'b1 && prev_reg_ack === 1'b1 && prev_reg_req === 1'b1) begin
          fail("reg_ack fell while reg_req was high");
        end
        if (reg_ack === 1'b1 && host_transfer_write && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
        end
      end
      if (reg_ack !== prev_reg_ack) last_progress_cycle = cycle;
    end
    reg_reset_recent = reg_rst_n ? (reg_reset_recent > 0 ? reg_reset_recent - 1 : 0) : 3;
    prev_reg_ack = reg_ack;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
  end

  // Window decode
  function automatic bit is_row_window(logic [15:0] addr);
    return addr[15:11] == 5'b00010;
  endfunction

  function automatic bit is_col_window(logic [15:0] addr);
    return addr[15:11] == 5'b00100;
  endfunction

  function automatic bit is_weight_window(logic [15:0] addr);
    return addr[15:9] == 7'b0011000;
  endfunction

  function automatic bit is_corr_window(logic [15:0] addr);
    return addr[15:10] == 6'b010000;
  endfunction

  function automatic bit is_patch_cfg(logic [15:0] addr);
    return addr[15:4] == 12'h001;
  endfunction

  // Interface rule for a matrix or weight write, decided from the stream position
  function automatic int write_fate(logic [15:0] addr);
    bit cfg;
    logic [2:0] table_index;
    if (is_row_window(addr) || is_col_window(addr)) begin
      cfg = addr[10];
      if (frame_open && (!open_config_known || open_cfg == cfg)) return open_config_known ? FATE_REFUSED : FATE_AMBIGUOUS;
      if (cfg_used_since_drain[cfg] || config_unknown_since_drain) return FATE_AMBIGUOUS;
      return FATE_PERFORMED;
    end
    if (is_weight_window(addr)) begin
      table_index = addr[7:5];
      if (frame_open && (!open_config_known || open_table == table_index)) return open_config_known ? FATE_REFUSED : FATE_AMBIGUOUS;
      if (table_used_since_drain[table_index] || config_unknown_since_drain) return FATE_AMBIGUOUS;
      return FATE_PERFORMED;
    end
    return FATE_PERFORMED;
  endfunction

  function automatic void mirror_write(logic [15:0] addr, logic [31:0] data, int fate, bit reset_during);
    int target;
    if (addr == ADDR_CTRL) begin
      ctrl_value = data & CTRL_MASK;
      if (data[0] && !reset_during) enable_known_set = 1'b1;
      if (!data[0]) enable_may_be_set = 1'b0;
      return;
    end
    if (is_patch_cfg(addr)) begin
      patch_cfg_value[addr[3:0]] = data[7:0] & PATCH_CFG_MASK[7:0];
      patch_cfg_known[addr[3:0]] = !reset_during;
      return;
    end
    if (fate == FATE_REFUSED) return;
    if (is_row_window(addr)) begin
      target = int'(addr[10:3]);
      if (row_staging_target >= 0 && row_staging_target != target) row_staging_known = 1'b0;
      row_staging[32 * addr[2:0] +: 32] = data;
      row_staging_target = target;
      if (reset_during) row_staging_known = 1'b0;
      if (addr[2:0] == 3'd7) begin
        row_word[addr[10]][addr[9]][addr[8:3]] = row_staging;
        row_known[addr[10]][addr[9]][addr[8:3]] = row_staging_known;
        row_staging = '0;
        row_staging_known = 1'b1;
        row_staging_target = -1;
      end
      return;
    end
    if (is_col_window(addr)) begin
      target = int'(addr[10:1]);
      if (col_staging_target >= 0 && col_staging_target != target) col_staging_known = 1'b0;
      col_staging[32 * addr[0] +: 32] = data;
      col_staging_target = target;
      if (reset_during) col_staging_known = 1'b0;
      if (addr[0]) begin
        col_word[addr[10]][addr[9]][addr[8:1]] = col_staging;
        col_known[addr[10]][addr[9]][addr[8:1]] = col_staging_known;
        col_staging = '0;
        col_staging_known = 1'b1;
        col_staging_target = -1;
      end
      return;
    end
  endfunction


  // Frame-tracker sink
  int stall_filled = 0;

  always @(negedge clk) begin : ready_driver
    case (ready_mode)
      READY_HIGH: pf_ready = 1'b1;
      READY_LOW: pf_ready = 1'b0;
      READY_UNTIL_FULL: begin
        pf_ready = 1'b0;
        if (slot_wait_cycles >= 2 * PACING) begin
          stall_filled++;
          ready_mode = READY_RANDOM;
          $display("[bench] cycle %0d: beat 4 held %0d cycles on a busy slot with %0d patch-rounds queued, output released",
                   cycle, slot_wait_cycles, pending.size());
        end
      end
      default: begin
        if (random_range(RNG_READY, 0, 99) < 4) pf_ready = !pf_ready;
        else if (random_range(RNG_READY, 0, 99) < 30) pf_ready = random_range(RNG_READY, 0, 99) < 70;
      end
    endcase
    if (pf_ready !== 1'b1 && core_checks) ready_ever_low = 1'b1;
  end

  // Readout driver: one beat at a time from its queue, with optional idle gaps
  typedef struct {
    logic [127:0] data;
    logic [3:0]   patch;
    logic         last;
    int           source;
    int           epoch;
    int           expire;
    int           pause;
  } beat_t;

  beat_t beat_queue [$];
  int    beats_pushed = 0;
  int    beats_done = 0;
  int    offers_refused = 0;

  function automatic int readout_gap();
    if (readout_gap_percent == 0) return 0;
    if (random_range(RNG_READOUT, 0, 99) >= readout_gap_percent) return 0;
    return random_range(RNG_READOUT, 1, readout_gap_max);
  endfunction

  function automatic void push_beat(logic [127:0] data, logic [3:0] patch, logic last, int source, int epoch, int expire,
                                    int pause = 0);
    beat_t beat;
    beat.data = data;
    beat.patch = patch;
    beat.last = last;
    beat.source = source;
    beat.epoch = epoch;
    beat.expire = expire;
    beat.pause = pause;
    beat_queue.push_back(beat);
    beats_pushed++;
  endfunction

  initial begin : readout_driver
    beat_t beat;
    int    gap;
    int    count;
    int    waited;
    forever begin
      @(negedge clk);
      if (beats_done == beats_pushed) begin
        rd_valid = 1'b0;
        rd_last = 1'b0;
        continue;
      end
      beat = beat_queue[0];
      if (beat.epoch != core_reset_epoch) begin
        void'(beat_queue.pop_front());
        beats_done++;
        rd_valid = 1'b0;
        continue;
      end
      gap = readout_gap() + beat.pause;
      if (gap > 0) begin
        rd_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      rd_valid = 1'b1;
      rd_data = beat.data;
      rd_patch = beat.patch;
      rd_last = beat.last;
      readout_source = beat.source;
      count = rd_accept_count;
      waited = 0;
      forever begin
        @(posedge clk);
        #0.002;
        if (rd_accept_count != count || beat.epoch != core_reset_epoch) break;
        waited++;
        if (beat.expire > 0 && waited >= beat.expire) begin
          offers_refused++;
          break;
        end
      end
      void'(beat_queue.pop_front());
      beats_done++;
    end
  end

  // Zero-syndrome frames: growth has nothing to start from, so the correction is zero and unflagged
  function automatic logic [127:0] zero_frame_beat(int beat);
    if (beat == 0) return '0;
    return random_wide(RNG_DATA) & random_wide(RNG_DATA);
  endfunction

  bit zero_traffic_on = 1'b0;
  bit zero_traffic_idle = 1'b1;

  // Zero-syndrome traffic that starts a new frame at beat 0 after each core reset. It pauses
  // inside and between frames, so that rd_ready is often high when a reset comes.
  initial begin : zero_traffic
    int patch;
    int epoch;
    int pause_beat;
    patch = 0;
    forever begin
      wait (zero_traffic_on);
      zero_traffic_idle = 1'b0;
      while (zero_traffic_on) begin
        wait (rst_n === 1'b1);
        epoch = core_reset_epoch;
        pause_beat = random_range(RNG_READOUT, 0, 9);
        for (int beat = 0; beat < 5; beat++) begin
          push_beat(zero_frame_beat(beat), 4'(patch), beat == 4, SOURCE_ZERO, epoch, 0,
                    beat == pause_beat ? random_range(RNG_READOUT, 1, PACING) : 0);
        end
        wait (beats_done == beats_pushed);
        patch = (patch + 1) % 14;
      end
      zero_traffic_idle = 1'b1;
    end
  end

  // Register host: four-phase at reg_clk, one request at a time from its queue
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    bit          drop;
    int          id;
    string       label;
  } host_request_t;

  host_request_t host_queue [$];
  int            host_requests = 0;
  int            host_done = 0;
  int            host_raised_id = 0;
  bit            result_acked [16];
  logic [31:0]   result_rdata [16];
  realtime       result_ack_time [16];
  int            result_resets [16];

  initial begin : register_host
    host_request_t request;
    int            waited;
    int            fate;
    int            epoch;
    int            slot;
    bit            acked;
    bit            gave_up;
    logic [31:0]   rdata;
    realtime       ack_time;
    forever begin
      wait (host_requests != host_done);
      request = host_queue.pop_front();
      fate = request.write ? write_fate(request.addr) : FATE_PERFORMED;
      if (fate == FATE_AMBIGUOUS) begin
        fail($sformatf("%s: the write of %08h to %04h is timing-dependent under the interface rules", request.label,
                       request.data, request.addr));
      end
      acked = 1'b0;
      gave_up = 1'b0;
      rdata = '0;
      ack_time = 0.0;

      // Previous handshake over
      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b0 || (request.drop && reg_rst_n !== 1'b1)) begin
        @(posedge reg_clk);
        waited++;
        if (waited == HOST_TIMEOUT) fail($sformatf("%s: reg_ack stays high before the request", request.label));
      end

      // Request
      if (request.write && request.addr == ADDR_CTRL) begin
        if (request.data[0]) begin
          host_enable_pending = 1'b1;
          enable_may_be_set = 1'b1;
        end else begin
          enable_known_set = 1'b0;
        end
      end
      host_piece_pending = request.write && ((is_row_window(request.addr) && request.addr[2:0] != 3'd7)
                                             || (is_col_window(request.addr) && !request.addr[0]));
      epoch = core_reset_epoch;
      reg_write <= request.write;
      reg_addr <= request.addr;
      reg_wdata <= request.write ? request.data : 32'h0;
      reg_req <= 1'b1;
      host_transfer_write = request.write;
      host_raised_id = request.id;
      register_accesses++;

      // Acknowledge, or withdrawal when the host side is reset
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (request.drop && reg_rst_n !== 1'b1) break;
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
          rdata = reg_rdata;
          ack_time = $realtime;
          break;
        end
        waited++;
        if (waited == HOST_TIMEOUT) begin
          fail($sformatf("%s: no acknowledge for the %s of %04h within %0d reg_clk cycles", request.label,
                         choose(request.write, "write", "read"), request.addr, HOST_TIMEOUT));
          gave_up = 1'b1;
          break;
        end
      end
      reg_req <= 1'b0;
      waited = 0;
      while (acked) begin
        @(posedge reg_clk);
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited == HOST_TIMEOUT) begin
          fail($sformatf("%s: reg_ack stays high after the request fell", request.label));
          break;
        end
      end
      host_enable_pending = 1'b0;
      host_piece_pending = 1'b0;
      if (request.write && !gave_up) mirror_write(request.addr, request.data, fate, !acked || core_reset_epoch != epoch);

      slot = request.id % 16;
      result_acked[slot] = acked;
      result_rdata[slot] = rdata;
      result_ack_time[slot] = ack_time;
      result_resets[slot] = core_reset_epoch - epoch;
      host_done = request.id;
    end
  end

  task automatic host_call(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit drop,
                           input string label, output bit acked, output logic [31:0] rdata, output realtime ack_time,
                           output int resets_during);
    host_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.drop = drop;
    request.id = host_requests + 1;
    request.label = label;
    host_queue.push_back(request);
    host_requests++;
    wait (host_done >= request.id);
    acked = result_acked[request.id % 16];
    rdata = result_rdata[request.id % 16];
    ack_time = result_ack_time[request.id % 16];
    resets_during = result_resets[request.id % 16];
  endtask

  // Operations for the sequencer: case entries and the bench's own steps
  localparam int OP_BEAT = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_GAP = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_READY = 6;
  localparam int OP_OFFER = 7;
  localparam int OP_SYNC = 8;
  localparam int OP_CHECK = 9;
  localparam int OP_MARK = 10;
  localparam int READ_COMPARE = 0;
  localparam int READ_CAPTURE = 1;
  localparam int READ_DELTA = 2;
  localparam int CHECK_POSITION = 0;
  localparam int CHECK_QUEUED = 1;
  localparam int CHECK_SLOT_WAIT = 2;
  localparam int CHECK_OFFER_REFUSED = 3;

  typedef struct {
    int           kind;
    logic [127:0] data;
    logic [3:0]   patch;
    logic         last;
    logic [15:0]  addr;
    logic [31:0]  value;
    logic [31:0]  mask;
    int           mode;
    int           count;
    string        label;
  } op_t;

  op_t         steps [$];
  int          programs_started = 0;
  int          programs_finished = 0;
  bit          program_completed = 1'b0;
  logic [31:0] captured [4];
  int          last_program_beat = 0;

  function automatic void add_op(int kind, logic [127:0] data, logic [3:0] patch, logic last, logic [15:0] addr,
                                 logic [31:0] value, int mode, int count, string label, logic [31:0] mask = '1);
    op_t op;
    op.kind = kind;
    op.data = data;
    op.patch = patch;
    op.last = last;
    op.addr = addr;
    op.value = value;
    op.mask = mask;
    op.mode = mode;
    op.count = count;
    op.label = label;
    steps.push_back(op);
  endfunction

  // Beat of a bench frame: the data is drawn when the beat is queued (beat -1 is random data)
  function automatic void add_zero(logic [3:0] patch, int beat, logic last, string label);
    add_op(OP_BEAT, '0, patch, last, '0, '0, SOURCE_ZERO, beat, label);
  endfunction

  function automatic void add_zero_beats(logic [3:0] patch, int first, int final_beat);
    for (int beat = first; beat <= final_beat; beat++) add_zero(patch, beat, beat == 4, "zero-syndrome frame");
  endfunction

  function automatic void add_write(logic [15:0] addr, logic [31:0] value, string label);
    add_op(OP_WRITE, '0, '0, 1'b0, addr, value, 0, 0, label);
  endfunction

  function automatic void add_read(logic [15:0] addr, logic [31:0] value, string label);
    add_op(OP_READ, '0, '0, 1'b0, addr, value, READ_COMPARE, 0, label);
  endfunction

  function automatic void add_read_masked(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string label);
    add_op(OP_READ, '0, '0, 1'b0, addr, value, READ_COMPARE, 0, label, mask);
  endfunction

  function automatic void add_capture(logic [15:0] addr, int slot, string label);
    add_op(OP_READ, '0, '0, 1'b0, addr, '0, READ_CAPTURE, slot, label);
  endfunction

  function automatic void add_delta(logic [15:0] addr, int slot, logic [31:0] delta, string label);
    add_op(OP_READ, '0, '0, 1'b0, addr, delta, READ_DELTA, slot, label);
  endfunction

  function automatic void add_simple(int kind, int count, string label);
    add_op(kind, '0, '0, 1'b0, '0, '0, 0, count, label);
  endfunction

  function automatic void add_check(int code, int value, string label);
    add_op(OP_CHECK, '0, '0, 1'b0, '0, '0, code, value, label);
  endfunction

  function automatic void add_offer(logic [3:0] patch, int beat, int cycles, string label);
    add_op(OP_OFFER, '0, patch, 1'b0, '0, '0, beat, cycles, label);
  endfunction

  // Sequencer: runs the program queue, and stops at a core reset
  initial begin : sequencer
    op_t         op;
    int          epoch;
    int          waited;
    bit          stopped;
    bit          acked;
    logic [31:0] rdata;
    logic [31:0] expected;
    realtime     ack_time;
    int          resets_during;
    forever begin
      wait (programs_started != programs_finished);
      epoch = core_reset_epoch;
      stopped = 1'b0;
      while (steps.size() != 0 && !stopped) begin
        op = steps.pop_front();
        if (core_reset_epoch != epoch) begin
          stopped = 1'b1;
          break;
        end
        if (op.kind == OP_BEAT) begin
          if (op.mode == SOURCE_ZERO) op.data = op.count < 0 ? random_wide(RNG_DATA) : zero_frame_beat(op.count);
          push_beat(op.data, op.patch, op.last, op.mode, epoch, 0);
          last_program_beat = beats_pushed;
          continue;
        end

        // Every other step but waits and checks follows the accepted beats
        if (op.kind != OP_WAIT && op.kind != OP_READY && op.kind != OP_CHECK && op.kind != OP_MARK) begin
          wait (beats_done >= last_program_beat || core_reset_epoch != epoch);
          if (core_reset_epoch != epoch) begin
            stopped = 1'b1;
            break;
          end
        end
        case (op.kind)
          OP_WRITE: host_call(1'b1, op.addr, op.value, 1'b0, op.label, acked, rdata, ack_time, resets_during);
          OP_READ: begin
            host_call(1'b0, op.addr, 32'h0, 1'b0, op.label, acked, rdata, ack_time, resets_during);
            expected = op.mode == READ_DELTA ? captured[op.count] + op.value : op.value;
            if (op.mode == READ_CAPTURE) captured[op.count] = rdata;
            else if (acked && resets_during == 0 && (rdata & op.mask) !== (expected & op.mask)) begin
              fail($sformatf("%s: read of %04h returned %08h, expected %08h under mask %08h", op.label, op.addr, rdata,
                             expected, op.mask));
            end
          end
          OP_DRAIN: begin
            waited = 0;
            while ((pending.size() != 0 || out_beat != 0) && core_reset_epoch == epoch) begin
              @(posedge clk);
              waited++;
              if (waited == DRAIN_CYCLES) begin
                fail($sformatf("%s: drain: %0d patch-rounds still undelivered after %0d cycles", op.label,
                               pending.size(), DRAIN_CYCLES));
              end
            end
            waited = 0;
            while (core_reset_epoch == epoch) begin
              host_call(1'b0, ADDR_STATUS, 32'h0, 1'b0, op.label, acked, rdata, ack_time, resets_during);
              if ((rdata & ~STATUS_MASK) != 0) fail($sformatf("%s: STATUS reads %08h, unused bits set", op.label, rdata));
              if (!rdata[STATUS_BUSY]) break;
              waited++;
              if (waited == 100) begin
                fail($sformatf("%s: drain: STATUS.BUSY stays set with every result delivered", op.label));
                break;
              end
            end
            if (core_reset_epoch == epoch) begin
              for (int c = 0; c < 2; c++) cfg_used_since_drain[c] = 1'b0;
              for (int t = 0; t < 8; t++) table_used_since_drain[t] = 1'b0;
              config_unknown_since_drain = 1'b0;
              $display("[bench] %s: drained at cycle %0d, %0d bases delivered", op.label, cycle, bases_delivered);
            end
          end
          OP_GAP, OP_WAIT: begin
            for (int i = 0; i < op.count && core_reset_epoch == epoch; i++) @(posedge clk);
          end
          OP_READY: ready_mode = op.count;
          OP_OFFER: begin
            push_beat(zero_frame_beat(op.mode), op.patch, 1'b0, SOURCE_ZERO, epoch, op.count);
            last_program_beat = beats_pushed;
          end
          OP_CHECK: begin
            case (op.mode)
              CHECK_POSITION: if (parse_position != op.count) begin
                fail($sformatf("%s: frame parser at beat %0d, %0d expected", op.label, parse_position, op.count));
              end
              CHECK_QUEUED: if (pending.size() != op.count) begin
                fail($sformatf("%s: %0d patch-rounds queued, %0d expected", op.label, pending.size(), op.count));
              end
              CHECK_SLOT_WAIT: if (slot_wait_cycles < op.count) begin
                fail($sformatf("%s: beat 4 waited %0d cycles on its busy slot, at least %0d expected", op.label,
                               slot_wait_cycles, op.count));
              end
              default: if (offers_refused != op.count) begin
                fail($sformatf("%s: %0d offered beats refused, %0d expected", op.label, offers_refused, op.count));
              end
            endcase
          end
          OP_MARK: $display("[bench] cycle %0d: %s", cycle, op.label);
          default: ;
        endcase
      end
      if (core_reset_epoch != epoch) stopped = 1'b1;
      steps.delete();
      wait (beats_done >= last_program_beat);
      program_completed = !stopped;
      programs_finished++;
    end
  end

  task automatic run_program(input string label);
    programs_started++;
    wait (programs_finished == programs_started);
    if (!program_completed) $display("[bench] %s: stopped by a core reset at cycle %0d", label, cycle);
  endtask

  // Case entries as sequencer steps
  function automatic void add_case();
    logic [143:0] entry;
    string        label;
    for (int i = 1; i <= stim_count; i++) begin
      entry = stim_mem[i];
      label = $sformatf("case %s entry %0d", case_name, i);
      case (int'(entry[143:136]))
        KIND_BEAT: add_op(OP_BEAT, entry[127:0], entry[131:128], entry[135], '0, '0, SOURCE_CASE, 0, label);
        KIND_WRITE: add_write(entry[47:32], entry[31:0], label);
        KIND_READ: add_read(entry[47:32], entry[31:0], label);
        KIND_DRAIN: add_simple(OP_DRAIN, 0, label);
        default: add_simple(OP_GAP, int'(entry[31:0]), label);
      endcase
    end
    add_simple(OP_DRAIN, 0, $sformatf("case %s end", case_name));
  endfunction

  task automatic run_case(input string name);
    load_case(name);
    case_frames_accepted = 0;
    add_case();
    run_program($sformatf("case %s", name));
    if (!program_completed) fail($sformatf("case %s did not complete", name));
    else if (case_frames_accepted != case_frames) begin
      fail($sformatf("case %s: %0d of %0d frames accepted", name, case_frames_accepted, case_frames));
    end else begin
      $display("[bench] case %s: complete at cycle %0d", name, cycle);
    end
  endtask

  function automatic string case_for(string default_name);
    return case_override != "" ? case_override : default_name;
  endfunction

  // Reset pulses at the minimum length, away from the sampling edges
  task automatic reset_pulse(input int kind);
    longint now_ps;
    longint offset;
    if (kind == RESET_REG) begin
      @(posedge reg_clk);
      #(real'(random_range(RNG_RESET, REG_PERIOD_PS / 10, REG_PERIOD_PS * 9 / 10)) / 1000.0);
    end else begin
      @(posedge clk);
      #(real'(random_range(RNG_RESET, period_ps / 10, period_ps * 9 / 10)) / 1000.0);
      now_ps = longint'($realtime * 1000.0);
      offset = (now_ps - longint'(reg_phase_ps)) % longint'(REG_PERIOD_PS);
      if (kind == RESET_BOTH && (offset < 50 || offset > REG_PERIOD_PS - 50)) #0.2;
    end
    if (kind != RESET_REG) begin
      core_reset_epoch++;
      core_resets_applied++;
      core_reset_fall_time = $realtime;
      rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      reg_resets_applied++;
      reg_reset_fall_time = $realtime;
      reg_rst_n = 1'b0;
    end
    if (kind == RESET_REG) begin
      #(real'(REG_RESET_CYCLES * REG_PERIOD_PS) / 1000.0);
      reg_rst_n = 1'b1;
    end else begin
      #(real'(CORE_RESET_CYCLES * period_ps) / 1000.0);
      rst_n = 1'b1;
      if (kind == RESET_BOTH) begin
        #(real'(REG_RESET_CYCLES * REG_PERIOD_PS - CORE_RESET_CYCLES * period_ps) / 1000.0);
        reg_rst_n = 1'b1;
      end
    end
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_REG: return "reg_rst_n";
      default: return "rst_n and reg_rst_n";
    endcase
  endfunction

  // Reset scheduler: fires once a request is raised, or once enough frames are in
  localparam int TRIGGER_REQUEST = 1;
  localparam int TRIGGER_FRAMES = 2;

  int  reset_armed = 0;
  int  reset_trigger = TRIGGER_REQUEST;
  int  reset_target = 0;
  int  reset_delay = 0;
  bit  reset_hit_traffic = 1'b0;

  function automatic void arm_reset(int kind, int trigger, int target, int delay);
    reset_trigger = trigger;
    reset_target = target;
    reset_delay = delay;
    reset_armed = kind;
  endfunction

  initial begin : reset_scheduler
    int kind;
    forever begin
      wait (reset_armed != 0);
      kind = reset_armed;
      if (reset_trigger == TRIGGER_REQUEST) wait (host_raised_id >= reset_target);
      if (reset_trigger == TRIGGER_FRAMES) wait (case_frames_accepted >= reset_target || programs_started == programs_finished);
      repeat (reset_delay) @(posedge clk);
      reset_hit_traffic = programs_started != programs_finished || zero_traffic_on;
      reset_pulse(kind);
      reset_armed = 0;
    end
  end

  // Start of every run
  task automatic initial_reset();
    clocks_go = 1'b1;
    repeat (3) @(posedge reg_clk);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    $display("[bench] both resets held, checks on at cycle %0d", cycle);
    repeat (5) @(posedge reg_clk);
    #1.37;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(real'(period_ps / 3) / 1000.0);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    last_progress_cycle = cycle;
    $display("[bench] resets released at cycle %0d", cycle);
  endtask

  // Figures
  function automatic void report_throughput();
    int span;
    int per_basis;
    if (bases_delivered == 0 || first_beat4_cycle < 0 || last_z_cycle < 0) begin
      fail("throughput: no basis delivered");
      return;
    end
    span = int'(last_z_cycle - first_beat4_cycle);
    per_basis = (span + bases_delivered - 1) / bases_delivered;
    $display("[bench] throughput: %0d cycles from the first beat 4 to the last Z pf_last, %0d bases", span, bases_delivered);
    $display("FIGURE cycles_per_basis %0d", per_basis);
    if (per_basis > BASIS_CYCLE_LIMIT) fail($sformatf("throughput: %0d cycles per basis, limit %0d", per_basis, BASIS_CYCLE_LIMIT));
  endfunction

  function automatic void report_latency();
    if (ready_mode != READY_HIGH || ready_ever_low) return;
    if (latency_count == 0) begin
      fail("latency: no basis measured in a run whose output is never stalled");
      return;
    end
    $display("[bench] latency: %0d bases measured, largest %0d cycles", latency_count, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  endfunction

  // Every slot of every patch filled with the output stalled, then one more frame
  function automatic void add_stall_all_slots();
    add_simple(OP_MARK, 0, "stall: filling all 64 slots with the output stalled");
    add_simple(OP_READY, READY_LOW, "");
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 16; p++) add_zero_beats(4'(p), 0, 4);
    end
    add_zero_beats(4'd5, 0, 3);
    add_simple(OP_SYNC, 0, "");
    add_zero_beats(4'd5, 4, 4);
    add_simple(OP_WAIT, 3 * PACING, "");
    add_check(CHECK_QUEUED, 64, "stall: 64 slots in use");
    add_check(CHECK_SLOT_WAIT, 2 * PACING, "stall: fifth round of patch 5");
    add_simple(OP_MARK, 0, "stall: releasing the output");
    add_simple(OP_READY, READY_RANDOM, "");
    add_simple(OP_DRAIN, 0, "stall: all slots");
    add_simple(OP_READY, READY_HIGH, "");
  endfunction

  // Register checks from the interface alone
  function automatic void add_alias_check(logic [15:0] word, logic [15:0] first, logic [15:0] second);
    add_capture(word, 0, "");
    add_write(first, 32'h5A5A_5A5A, "write outside the windows");
    add_write(second, 32'hFFFF_FFFF, "write outside the windows");
    add_delta(word, 0, 32'h0, $sformatf("%04h after writes to %04h and %04h", word, first, second));
    if (first != word) add_read(first, 32'h0, "unmapped address after a write");
  endfunction

  function automatic void add_register_checks();
    logic [15:0] unmapped [10];
    logic [1:0]  slot [3];
    int          checked;
    add_simple(OP_MARK, 0, "registers: identity, access types and unmapped addresses");
    add_read(ADDR_ID, ID_VALUE, "ID");
    add_read(ADDR_PARAM, PARAM_VALUE, "PARAM");
    add_write(ADDR_ID, 32'h1234_5678, "ID write");
    add_read(ADDR_ID, ID_VALUE, "ID after a write");
    add_write(ADDR_PARAM, 32'h0, "PARAM write");
    add_read(ADDR_PARAM, PARAM_VALUE, "PARAM after a write");
    add_capture(ADDR_DECODES, 0, "");
    add_write(ADDR_DECODES, 32'hFFFF_FFFF, "DECODES write");
    add_delta(ADDR_DECODES, 0, 32'h0, "DECODES after a write");
    unmapped = '{16'h0007, 16'h000F, 16'h0020, 16'h0FFF, 16'h1800, 16'h2800, 16'h3200, 16'h4400, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) add_read(unmapped[i], 32'h0, "unmapped address");
    add_alias_check(16'h1000, 16'h1800, 16'h1807);
    add_alias_check(16'h2000, 16'h2800, 16'h2801);
    add_alias_check(16'h3000, 16'h3200, 16'h3200);
    add_alias_check(16'h4000, 16'h4000, 16'h4007);
    add_alias_check(ADDR_CTRL, 16'h8002, 16'h0012 | 16'h4000);

    // Writable fields only
    add_write(ADDR_CTRL, 32'hFFFF_FFFF, "CTRL write");
    add_read(ADDR_CTRL, CTRL_MASK, "CTRL unused bits");
    add_write(ADDR_CTRL, ctrl_value, "CTRL restore");
    add_read(ADDR_CTRL, ctrl_value, "CTRL restore");
    add_write(ADDR_PATCH_CFG + 16'd9, 32'hFFFF_FFFF, "PATCH_CFG write");
    add_read(ADDR_PATCH_CFG + 16'd9, PATCH_CFG_MASK, "PATCH_CFG unused bits");
    add_write(ADDR_PATCH_CFG + 16'd9, 32'(patch_cfg_value[9]), "PATCH_CFG restore");
    for (int p = 0; p < 16; p++) begin
      if (patch_cfg_known[p]) add_read(ADDR_PATCH_CFG + 16'(p), 32'(patch_cfg_value[p]), $sformatf("PATCH_CFG[%0d]", p));
    end

    // STATUS: write one to clear, BUSY read-only
    add_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS clear");
    add_read(ADDR_STATUS, 32'h0, "STATUS after a clear");
    for (int beat = 0; beat < 3; beat++) add_zero(4'd2, beat, beat == 2, "frame ended on beat 2");
    add_simple(OP_SYNC, 0, "");
    add_simple(OP_WAIT, 8, "");
    add_read(ADDR_STATUS, 32'h1, "STATUS.FRAME_ERR after rd_last on beat 2");
    add_write(ADDR_STATUS, 32'h0, "STATUS write of zero");
    add_read(ADDR_STATUS, 32'h1, "STATUS.FRAME_ERR after a write of zero");
    add_write(ADDR_STATUS, 32'h1, "STATUS.FRAME_ERR clear");
    add_read(ADDR_STATUS, 32'h0, "STATUS after FRAME_ERR was cleared");

    // Counters over three zero-syndrome frames, and their corrections in the window
    add_capture(ADDR_DECODES, 0, "");
    add_capture(ADDR_FALLBACKS, 1, "");
    add_capture(ADDR_FLAGGED, 2, "");
    for (int i = 0; i < 3; i++) begin
      add_zero_beats(4'(i + 4), 0, 4);
      slot[i] = round_counter[i + 4];
    end
    add_simple(OP_DRAIN, 0, "counters");
    add_delta(ADDR_DECODES, 0, 32'd3, "DECODES after three frames");
    add_delta(ADDR_FALLBACKS, 1, 32'd0, "FALLBACKS after three frames without the array");
    add_delta(ADDR_FLAGGED, 2, 32'd0, "FLAGGED after three unflagged frames");
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 2; b++) begin
        for (int piece = 0; piece < 8; piece++) begin
          add_read(16'h4000 | 16'(b) << 9 | 16'(slot[i]) << 7 | 16'(i + 4) << 3 | 16'(piece), 32'h0,
                   $sformatf("correction window, zero frame of patch %0d basis %0d piece %0d", i + 4, b, piece));
        end
      end
    end

    // Corrections delivered by the case, read back through the window
    checked = 0;
    for (int s = 0; s < 4 && checked < 3; s++) begin
      for (int p = 15; p >= 8 && checked < 3; p--) begin
        if (!corr_known[0][s][p] || !corr_known[1][s][p]) continue;
        for (int b = 0; b < 2; b++) begin
          for (int piece = 0; piece < 8; piece++) begin
            add_read(16'h4000 | 16'(b) << 9 | 16'(s) << 7 | 16'(p) << 3 | 16'(piece), corr_word[b][s][p][32 * piece +: 32],
                     $sformatf("correction window basis %0d slot %0d patch %0d piece %0d", b, s, p, piece));
          end
        end
        checked++;
      end
    end
    if (checked == 0) fail("registers: no delivered correction of the case to read back");
  endfunction

  // Configuration switches and refused writes around a frame in flight
  function automatic void add_config_checks();
    logic [3:0]  patch;
    logic [15:0] row_cfg1;
    logic [15:0] row_cfg0;
    logic [15:0] weight_t5;
    logic [15:0] weight_t2;
    patch = 4'd3;
    row_cfg1 = 16'h1000 | 16'h0400 | 16'd63 << 3;
    row_cfg0 = 16'h1000 | 16'd63 << 3;
    weight_t5 = 16'h3000 | 16'd5 << 5 | 16'd31;
    weight_t2 = 16'h3000 | 16'd2 << 5 | 16'd31;
    add_simple(OP_MARK, 0, "configuration: refused and performed writes around a frame in flight");
    add_write(ADDR_STATUS, 32'h3, "STATUS clear");
    add_write(ADDR_PATCH_CFG + 16'(patch), 32'h51, "PATCH_CFG configuration 1 table 5");

    // Idle: writes performed
    add_write(row_cfg1, 32'hA5A5_0001, "row write while idle");
    add_write(row_cfg1 | 16'h7, 32'h8000_0002, "row write while idle");
    add_read(row_cfg1, 32'hA5A5_0001, "row word written while idle");
    add_read(row_cfg1 | 16'h7, 32'h8000_0002, "row word written while idle");
    add_read(row_cfg1 | 16'h3, 32'h0, "row piece left out of the write");
    add_read(ADDR_STATUS, 32'h0, "STATUS after performed writes");

    // Beat 0 accepted: configuration 1 and table 5 are in use
    add_zero_beats(patch, 0, 3);
    add_write(row_cfg1, 32'h1111_1111, "row write to a configuration in use");
    add_write(row_cfg1 | 16'h7, 32'h2222_2222, "row write to a configuration in use");
    add_read(row_cfg1, 32'hA5A5_0001, "row word after a refused write");
    add_read(row_cfg1 | 16'h7, 32'h8000_0002, "row word after a refused write");
    add_read(ADDR_STATUS, 32'h102, "STATUS.REFUSED after a refused row write");
    add_write(ADDR_STATUS, 32'h2, "STATUS.REFUSED clear");
    add_write(16'h2400 | 16'd17 << 1, 32'h0000_0100, "column write to a configuration in use");
    add_write(16'h2400 | 16'd17 << 1 | 16'h1, 32'h0, "column write to a configuration in use");
    add_read(ADDR_STATUS, 32'h102, "STATUS.REFUSED after a refused column write");
    add_write(ADDR_STATUS, 32'h2, "STATUS.REFUSED clear");
    add_write(weight_t5 | 16'h100, 32'h7777_7777, "weight write to a table in use, Z basis");
    add_read(ADDR_STATUS, 32'h102, "STATUS.REFUSED after a refused weight write");
    add_write(ADDR_STATUS, 32'h2, "STATUS.REFUSED clear");
    add_write(row_cfg0, 32'h0F0F_0003, "row write to an idle configuration");
    add_write(row_cfg0 | 16'h7, 32'h0, "row write to an idle configuration");
    add_read(row_cfg0, 32'h0F0F_0003, "row word of the idle configuration");
    add_write(weight_t2, 32'h1234_5678, "weight write to an idle table");
    add_read(weight_t2, 32'h1234_5678, "weight word of the idle table");
    add_read(ADDR_STATUS, 32'h100, "STATUS after writes to idle memories");

    // Switch the patch while its round is in flight
    add_write(ADDR_PATCH_CFG + 16'(patch), 32'h20, "PATCH_CFG switch during a frame");
    add_read(ADDR_PATCH_CFG + 16'(patch), 32'h20, "PATCH_CFG after the switch");
    add_zero_beats(patch, 4, 4);
    add_simple(OP_DRAIN, 0, "configuration switch");

    // The next frame of the patch uses configuration 0 and table 2
    add_zero_beats(patch, 0, 1);
    add_write(row_cfg0, 32'h3333_3333, "row write to the new configuration in use");
    add_write(row_cfg0 | 16'h7, 32'h0, "row write to the new configuration in use");
    add_read(row_cfg0, 32'h0F0F_0003, "row word of the new configuration after a refused write");
    add_read(ADDR_STATUS, 32'h102, "STATUS.REFUSED after a write to the new configuration");
    add_write(ADDR_STATUS, 32'h2, "STATUS.REFUSED clear");
    add_write(row_cfg1, 32'h4444_4444, "row write to the old configuration");
    add_write(row_cfg1 | 16'h7, 32'h0, "row write to the old configuration");
    add_read(row_cfg1, 32'h4444_4444, "row word of the old configuration");
    add_write(weight_t5, 32'h5555_5555, "weight write to the old table");
    add_read(weight_t5, 32'h5555_5555, "weight word of the old table");
    add_read(ADDR_STATUS, 32'h100, "STATUS after writes to the old configuration");

    // ENABLE cleared mid-frame: the port closes and the frame completes later
    add_write(ADDR_CTRL, ctrl_value & ~32'h1, "CTRL.ENABLE cleared mid-frame");
    add_offer(patch, 2, 2 * PACING, "beat offered while CTRL.ENABLE is 0");
    add_simple(OP_SYNC, 0, "");
    add_check(CHECK_POSITION, 2, "no beat accepted while CTRL.ENABLE is 0");
    add_check(CHECK_OFFER_REFUSED, offers_refused + 1, "beat refused while CTRL.ENABLE is 0");
    add_write(ADDR_CTRL, ctrl_value | 32'h1, "CTRL.ENABLE set again");
    add_zero_beats(patch, 2, 4);
    add_simple(OP_DRAIN, 0, "ENABLE cleared mid-frame");
    add_read(ADDR_STATUS, 32'h0, "STATUS at the end");
  endfunction

  // Malformed frames use no slot: four good rounds still fit with the output stalled
  function automatic void add_malformed_checks();
    logic [3:0] patch;
    patch = 4'd7;
    add_simple(OP_MARK, 0, "malformed: dropped frames between four rounds of patch 7 with the output stalled");
    add_write(ADDR_STATUS, 32'h3, "STATUS clear");
    add_simple(OP_READY, READY_LOW, "");

    // Beat 4 without rd_last needs a free slot too, so these come first
    for (int extra = 0; extra < 2; extra++) begin
      for (int beat = 0; beat < 5; beat++) add_zero(patch, beat, 1'b0, "beat 4 without rd_last");
      for (int beat = 0; beat < extra; beat++) add_zero(patch, -1, 1'b0, "discarded beat");
      add_zero(patch, -1, 1'b1, "discarded beat with rd_last");
      add_simple(OP_WAIT, 4, "");
      add_read_masked(ADDR_STATUS, 32'h1, ~32'h100, $sformatf("STATUS.FRAME_ERR after beat 4 without rd_last, %0d more beats", extra + 1));
      add_write(ADDR_STATUS, 32'h1, "STATUS.FRAME_ERR clear");
    end
    for (int k = 0; k < 4; k++) begin
      for (int beat = 0; beat <= k; beat++) add_zero(patch, beat, beat == k, "frame ended early");
      add_simple(OP_WAIT, 4, "");
      add_read_masked(ADDR_STATUS, 32'h1, ~32'h100, $sformatf("STATUS.FRAME_ERR after rd_last on beat %0d", k));
      add_write(ADDR_STATUS, 32'h1, "STATUS.FRAME_ERR clear");
      add_zero_beats(patch, 0, 4);
    end
    add_zero_beats(patch, 0, 3);
    add_simple(OP_SYNC, 0, "");
    add_zero_beats(patch, 4, 4);
    add_simple(OP_WAIT, 2 * PACING, "");
    add_check(CHECK_QUEUED, 4, "malformed: four good rounds queued");
    add_check(CHECK_SLOT_WAIT, PACING, "malformed: fifth round waits for its slot");
    add_simple(OP_READY, READY_RANDOM, "");
    add_simple(OP_DRAIN, 0, "malformed");
    add_read(ADDR_STATUS, 32'h0, "STATUS after the good frames");
  endfunction

  // A matrix piece that lands after a core reset would sit in staging; commit it before the case restarts
  function automatic void add_staging_flush();
    if (row_staging_target >= 0 || !row_staging_known) begin
      add_write(16'h1000 | 16'(row_staging_target < 0 ? 0 : row_staging_target) << 3 | 16'h7, 32'h0, "staging flush");
    end
    if (col_staging_target >= 0 || !col_staging_known) begin
      add_write(16'h2000 | 16'(col_staging_target < 0 ? 0 : col_staging_target) << 1 | 16'h1, 32'h0, "staging flush");
    end
  endfunction

  // Core reset while ingest discards the beats after a beat 4 without rd_last
  task automatic reset_while_discarding();
    logic [3:0] patch;
    patch = 4'd2;
    $display("[bench] rst_n while ingest discards beats");
    add_write(ADDR_CTRL, 32'h31, "enable before the malformed frame");
    for (int beat = 0; beat < 5; beat++) add_zero(patch, beat, 1'b0, "beat 4 without rd_last");
    add_zero(patch, -1, 1'b0, "discarded beat");
    add_simple(OP_SYNC, 0, "");
    run_program("malformed frame");
    if (!parse_discarding) fail("reset while discarding: the bench's parser is not discarding");
    reset_pulse(RESET_CORE);
    wait (rst_n === 1'b1);
    repeat (3) @(posedge reg_clk);

    // The next frame after the reset is a frame of its own
    add_read(ADDR_STATUS, 32'h0, "STATUS after rst_n while discarding");
    add_write(ADDR_CTRL, 32'h31, "enable after rst_n");
    add_zero_beats(patch, 0, 4);
    add_simple(OP_DRAIN, 0, "good frame after rst_n while discarding");
    add_read(ADDR_DECODES, 32'd1, "DECODES after the good frame");
    add_read(ADDR_STATUS, 32'h0, "STATUS after the good frame");
    run_program("good frame after rst_n while discarding");
  endtask

  // Case traffic with resets at random points, then a clean pass
  task automatic case_with_resets(input string name, input int kind, input int count);
    load_case(name);
    for (int r = 0; r < count; r++) begin
      case_frames_accepted = 0;
      add_case();
      arm_reset(kind, TRIGGER_FRAMES, random_range(RNG_RESET, 1, case_frames > 3 ? case_frames * 2 / 3 : 1),
                random_range(RNG_RESET, 0, 2 * PACING));
      run_program($sformatf("case %s", name));
      wait (reset_armed == 0);
      if (!reset_hit_traffic || program_completed) fail($sformatf("case %s: the reset came after the traffic", name));
      $display("[bench] %s pulse %0d done at cycle %0d", reset_name(kind), r + 1, cycle);
      wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
      repeat (3) @(posedge reg_clk);
      add_staging_flush();
      run_program("staging flush");
    end
    $display("[bench] case %s: clean pass after the resets", name);
    run_case(name);
  endtask

  // Register-port resets during side accesses while the case runs; decoding goes on
  task automatic case_with_reg_resets(input string name, input int count);
    bit          acked;
    bit          drop;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [15:0] addr;
    realtime     ack_time;
    int          resets_during;
    load_case(name);
    case_frames_accepted = 0;
    add_case();
    programs_started++;
    for (int r = 0; r < count; r++) begin
      wait (case_frames_accepted >= (r + 1) * case_frames / (count + 1) || programs_started == programs_finished);
      if (programs_started == programs_finished) break;
      addr = (r % 2 == 0) ? ADDR_ID : ADDR_PARAM;
      expected = (r % 2 == 0) ? ID_VALUE : PARAM_VALUE;
      drop = r % 2 == 1;
      arm_reset(RESET_REG, TRIGGER_REQUEST, host_requests + 1, random_range(RNG_RESET, 0, 60));
      $display("[bench] reg_rst_n mid-traffic at cycle %0d, %0d results pending", cycle, pending.size());
      host_call(1'b0, addr, 32'h0, drop, "access during reg_rst_n", acked, rdata, ack_time, resets_during);
      wait (reset_armed == 0);
      if (acked && rdata !== expected) fail($sformatf("reg_rst_n during a read of %04h: acknowledged with %08h", addr, rdata));
      if (!acked && !drop) fail("reg_rst_n: a request held through the reset got no acknowledge");
    end
    wait (programs_finished == programs_started);
    if (!program_completed || case_frames_accepted != case_frames) fail($sformatf("case %s did not complete", name));
    else $display("[bench] case %s: complete at cycle %0d", name, cycle);
  endtask

  // One register access with a reset in a chosen clk cycle of its transfer
  logic [7:0] cfg15 = 8'h00;
  logic [7:0] cfg14 = 8'h51;

  task automatic sweep_point(input int kind, input int offset, input int index);
    bit          write;
    logic [15:0] addr;
    logic [7:0]  new15;
    bit          drop;
    bit          acked;
    bit          core_hit;
    bit          acked_before;
    logic [31:0] rdata;
    logic [31:0] value;
    realtime     ack_time;
    realtime     fall_time;
    int          resets_during;
    string       where;
    case (index % 4)
      0: addr = ADDR_ID;
      1: addr = ADDR_PARAM;
      2: addr = ADDR_PATCH_CFG + 16'd15;
      default: addr = ADDR_PATCH_CFG + 16'd14;
    endcase
    write = index % 4 == 2;
    new15 = (cfg15 == 8'h71) ? 8'h50 : 8'h71;
    drop = (kind != RESET_CORE) && ((index / 4) % 2 == 1);
    core_hit = kind != RESET_REG;
    where = $sformatf("%s in clk cycle %0d of a %s of %04h (%s)", reset_name(kind), offset, choose(write, "write", "read"),
                      addr, choose(drop, "request withdrawn", "request held"));
    sweep_points++;

    arm_reset(kind, TRIGGER_REQUEST, host_requests + 1, offset);
    host_call(write, addr, 32'(new15), drop, where, acked, rdata, ack_time, resets_during);
    wait (reset_armed == 0);
    fall_time = kind == RESET_REG ? reg_reset_fall_time : core_reset_fall_time;
    acked_before = acked && ack_time < fall_time;

    // Right data or no acknowledge
    if (acked && !write) begin
      case (index % 4)
        0: if (rdata !== ID_VALUE) fail($sformatf("%s: acknowledged with %08h", where, rdata));
        1: if (rdata !== PARAM_VALUE) fail($sformatf("%s: acknowledged with %08h", where, rdata));
        default: if (rdata !== 32'(cfg14) && !(core_hit && !acked_before && rdata === 32'h0)) begin
          fail($sformatf("%s: acknowledged with %08h, %08h%s expected", where, rdata, 32'(cfg14), choose(core_hit, " or zero", "")));
        end
      endcase
    end
    if (!acked && !drop) fail($sformatf("%s: the held request got no acknowledge", where));

    // Access in the first reg_clk cycle after the reset, then the write's outcome
    if (core_hit) begin
      add_read(ADDR_CTRL, 32'h0, $sformatf("CTRL after %s", where));
      add_read(ADDR_DECODES, 32'h0, $sformatf("DECODES after %s", where));
    end else begin
      add_read(ADDR_ID, ID_VALUE, $sformatf("ID after %s", where));
    end
    add_capture(ADDR_PATCH_CFG + 16'd15, 3, "");
    if (core_hit) begin
      add_write(ADDR_PATCH_CFG + 16'd14, 32'(cfg14), "restore");
      add_write(ADDR_CTRL, 32'h31, "restore");
    end
    run_program("sweep follow-up");
    value = captured[3];
    if (write) begin
      if (core_hit && (acked_before ? value !== 32'h0 : (value !== 32'h0 && value !== 32'(new15)))) begin
        fail($sformatf("%s%s: PATCH_CFG[15] reads %08h", where, choose(acked_before, ", acknowledged before the reset", ""), value));
      end
      if (!core_hit && (acked || !drop) && value !== 32'(new15)) begin
        fail($sformatf("%s: acknowledged write of %02h, PATCH_CFG[15] reads %08h", where, new15, value));
      end
      if (!core_hit && !acked && drop && value !== 32'(new15) && value !== 32'(cfg15)) begin
        fail($sformatf("%s: PATCH_CFG[15] reads %08h, neither %02h nor %02h", where, value, cfg15, new15));
      end
    end else if (value !== 32'(core_hit ? 8'h00 : cfg15)) begin
      fail($sformatf("%s: PATCH_CFG[15] reads %08h, %02h expected", where, value, core_hit ? 8'h00 : cfg15));
    end
    cfg15 = value[7:0];
    patch_cfg_value[15] = cfg15;
    patch_cfg_known[15] = 1'b1;
  endtask

  task automatic reset_sweep(input int kind);
    bit          acked;
    logic [31:0] value;
    realtime     ack_time;
    realtime     start_time;
    int          resets_during;
    int          span;
    $display("[bench] sweep: %s in every clk cycle of a register transfer, zero-syndrome traffic running", reset_name(kind));
    add_write(ADDR_CTRL, 32'h31, "sweep set-up");
    add_write(ADDR_PATCH_CFG + 16'd14, 32'(cfg14), "sweep set-up");
    add_write(ADDR_PATCH_CFG + 16'd15, 32'(cfg15), "sweep set-up");
    run_program("sweep set-up");

    // Length of a clean transfer in clk cycles
    start_time = $realtime;
    host_call(1'b0, ADDR_ID, 32'h0, 1'b0, "transfer length", acked, value, ack_time, resets_during);
    span = $rtoi(($realtime - start_time) * 1000.0) / period_ps;
    $display("[bench] sweep: a register transfer spans %0d clk cycles", span);

    zero_traffic_on = 1'b1;
    ready_mode = READY_RANDOM;
    for (int offset = 0; offset < span + 8; offset++) begin
      sweep_point(kind, offset, offset);
      if (offset % 16 == 15) $display("[bench] sweep: %0d of %0d points done at cycle %0d", offset + 1, span + 8, cycle);
    end
    zero_traffic_on = 1'b0;
    wait (zero_traffic_idle);
    ready_mode = READY_HIGH;
    add_simple(OP_DRAIN, 0, "sweep end");
    run_program("sweep end");
  endtask

  // Runs
  task automatic run_test();
    case (test_name)
      "workload": begin
        run_case(case_for("workload"));
        report_throughput();
      end
      "burst": run_case(case_for("burst"));
      "stall": begin
        ready_mode = READY_UNTIL_FULL;
        run_case(case_for("stall"));
        if (stall_filled == 0) fail("stall: the stalled output never filled a patch's four slots");
        ready_mode = READY_HIGH;
        add_stall_all_slots();
        run_program("stall");
      end
      "array": begin
        readout_gap_percent = 10;
        run_case(case_for("array"));
        if (syndromes_checked == 0) fail("array: no correction was checked against its syndrome");
      end
      "config": begin
        readout_gap_percent = 10;
        run_case(case_for("config"));
        add_config_checks();
        run_program("configuration");
      end
      "dense": begin
        readout_gap_percent = 10;
        run_case(case_for("dense"));
        if (syndromes_checked == 0) fail("dense: no correction was checked against its syndrome");
      end
      "malformed": begin
        readout_gap_percent = 20;
        ready_mode = READY_RANDOM;
        run_case(case_for("malformed"));
        add_malformed_checks();
        run_program("malformed");
      end
      "registers": begin
        readout_gap_percent = 20;
        ready_mode = READY_RANDOM;
        run_case(case_for("registers"));
        add_register_checks();
        run_program("registers");
      end
      "backpressure": begin
        readout_gap_percent = 25;
        readout_gap_max = 12;
        ready_mode = READY_RANDOM;
        run_case(case_for("workload"));
      end
      "reset_core": begin
        readout_gap_percent = 5;
        case_with_resets(case_for("burst"), RESET_CORE, 2);
        reset_while_discarding();
        reset_sweep(RESET_CORE);
      end
      "reset_reg": begin
        readout_gap_percent = 5;
        case_with_reg_resets(case_for("burst"), 4);
        reset_sweep(RESET_REG);
      end
      "reset_both": begin
        readout_gap_percent = 5;
        case_with_resets(case_for("burst"), RESET_BOTH, 2);
        reset_sweep(RESET_BOTH);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 200 || period_ps > 100000) begin
      $display("BENCH FAIL: clock period %0d ps out of range", period_ps);
      $finish;
    end
    rng_state[RNG_READOUT] = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    rng_state[RNG_READY] = 64'hBF58_476D_1CE4_E5B9 ^ 64'(seed) << 8;
    rng_state[RNG_RESET] = 64'h94D0_49BB_1331_11EB ^ 64'(seed) << 16;
    rng_state[RNG_DATA] = 64'hD6E8_FEB8_6659_FD93 ^ 64'(seed) << 24;
    for (int i = 0; i < 4; i++) void'(random_next(i));
    reg_phase_ps = random_range(RNG_RESET, 100, REG_PERIOD_PS - 100);
    for (int p = 0; p < 16; p++) begin
      patch_cfg_value[p] = 8'h00;
      patch_cfg_known[p] = 1'b1;
      round_counter[p] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        slot_busy[s][p] = 1'b0;
        corr_known[0][s][p] = 1'b0;
        corr_known[1][s][p] = 1'b0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      cfg_used_since_drain[c] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 64; r++) row_known[c][b][r] = 1'b0;
        for (int q = 0; q < 256; q++) col_known[c][b][q] = 1'b0;
      end
    end
    for (int t = 0; t < 8; t++) table_used_since_drain[t] = 1'b0;
    for (int i = 0; i < 4; i++) captured[i] = '0;
    $display("[bench] test %s, seed %0d, clk period %0d ps, reg_clk period %0d ps at phase %0d ps",
             test_name, seed, period_ps, REG_PERIOD_PS, reg_phase_ps);

    initial_reset();
    run_test();

    // Nothing may be left over
    repeat (50) @(posedge clk);
    if (pending.size() != 0 || out_beat != 0) fail($sformatf("%0d patch-rounds still undelivered at the end", pending.size()));
    if (parse_position != 0 || parse_discarding) fail("a frame is left unfinished at the end");
    report_latency();
    if (core_resets_applied == 0 && reg_resets_applied == 0 && syndromes_unchecked != 0) begin
      fail($sformatf("%0d corrections could not be checked in full against their syndrome in a run without resets",
                     syndromes_unchecked));
    end
    finish_run();
  end

endmodule

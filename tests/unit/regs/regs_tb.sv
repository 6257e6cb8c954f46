// Register port unit testbench

`timescale 1ns/1ps

module regs_tb;

  localparam int ELIM_ROWS = 48;
  localparam logic [31:0] BLOCK_ID = 32'hB0DC_0A01;
  localparam int WATCHDOG_CYCLES = 4000;

  // PARAM at 48 rows, from the latency table: interval 216, cycle budget 164
  localparam logic [31:0] PARAM_EXPECTED = {16'd216, 8'd164, 8'd48};

  // Addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAM = 16'h0001;
  localparam logic [15:0] ADDR_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_DECODES = 16'h0004;
  localparam logic [15:0] ADDR_FALLBACKS = 16'h0005;
  localparam logic [15:0] ADDR_FLAGGED = 16'h0006;
  localparam logic [15:0] ADDR_PATCH = 16'h0010;

  logic         clk;
  logic         reg_clk;
  logic         reset;
  logic         front_reset;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         host_ack;

  logic         req_async;
  logic         write_async;
  logic [15:0]  addr_async;
  logic [31:0]  wdata_async;
  logic         ack_core;
  logic [31:0]  rdata_core;

  logic         ctrl_enable;
  logic [3:0]   ctrl_cheap_weight;
  logic [15:0]  patch_cfg;
  logic [47:0]  patch_table;
  logic         frame_error;
  logic         inflight_add;
  logic         inflight_drop;
  logic         inflight_cfg;
  logic [2:0]   inflight_table;
  logic         pass_done;
  logic         pass_cfg;
  logic [2:0]   pass_table;
  logic         busy;
  logic [31:0]  count_decodes;
  logic [31:0]  count_fallbacks;
  logic [31:0]  count_flagged;

  logic         mem_req_x;
  logic         mem_req_z;
  logic         mem_write;
  logic [1:0]   mem_select;
  logic         mem_cfg;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic         mem_ack_x;
  logic         mem_ack_z;
  logic [255:0] mem_rdata_x;
  logic [255:0] mem_rdata_z;
  logic         corr_req;
  logic         corr_basis;
  logic [5:0]   corr_addr;
  logic         corr_ack;
  logic [255:0] corr_rdata;

  int           lane_busy_percent;
  logic         lane_hold;
  int           corr_busy_percent;
  logic         corr_hold;
  logic         assembly_write;
  logic         assembly_basis;
  logic [5:0]   assembly_entry;
  logic [255:0] assembly_word;

  // Clocks, asynchronous to each other
  real clk_low_ns = 0.555;
  real clk_high_ns = 0.556;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
    end
  end

  // Units under test
  bodkin_reg_front u_front (
    .reg_clk     (reg_clk),
    .front_reset (front_reset),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .req_async   (req_async),
    .write_async (write_async),
    .addr_async  (addr_async),
    .wdata_async (wdata_async),
    .ack_core    (ack_core),
    .rdata_core  (rdata_core)
  );

  bodkin_regs #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .req_async         (req_async),
    .write_async       (write_async),
    .addr_async        (addr_async),
    .wdata_async       (wdata_async),
    .ack_core          (ack_core),
    .rdata_core        (rdata_core),
    .ctrl_enable       (ctrl_enable),
    .ctrl_cheap_weight (ctrl_cheap_weight),
    .patch_cfg         (patch_cfg),
    .patch_table       (patch_table),
    .frame_error       (frame_error),
    .inflight_add      (inflight_add),
    .inflight_drop     (inflight_drop),
    .inflight_cfg      (inflight_cfg),
    .inflight_table    (inflight_table),
    .pass_done         (pass_done),
    .pass_cfg          (pass_cfg),
    .pass_table        (pass_table),
    .busy              (busy),
    .count_decodes     (count_decodes),
    .count_fallbacks   (count_fallbacks),
    .count_flagged     (count_flagged),
    .mem_req_x         (mem_req_x),
    .mem_req_z         (mem_req_z),
    .mem_write         (mem_write),
    .mem_select        (mem_select),
    .mem_cfg           (mem_cfg),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_ack_x         (mem_ack_x),
    .mem_ack_z         (mem_ack_z),
    .mem_rdata_x       (mem_rdata_x),
    .mem_rdata_z       (mem_rdata_z),
    .corr_req          (corr_req),
    .corr_basis        (corr_basis),
    .corr_addr         (corr_addr),
    .corr_ack          (corr_ack),
    .corr_rdata        (corr_rdata)
  );

  // Stand-ins for both lanes and for assembly
  regs_lane_model #(
    .SEED (11)
  ) u_lane_x (
    .clk          (clk),
    .reset        (reset),
    .mem_req      (mem_req_x),
    .mem_write    (mem_write),
    .mem_select   (mem_select),
    .mem_cfg      (mem_cfg),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (mem_ack_x),
    .mem_rdata    (mem_rdata_x),
    .busy_percent (lane_busy_percent),
    .hold_busy    (lane_hold)
  );

  regs_lane_model #(
    .SEED (23)
  ) u_lane_z (
    .clk          (clk),
    .reset        (reset),
    .mem_req      (mem_req_z),
    .mem_write    (mem_write),
    .mem_select   (mem_select),
    .mem_cfg      (mem_cfg),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (mem_ack_z),
    .mem_rdata    (mem_rdata_z),
    .busy_percent (lane_busy_percent),
    .hold_busy    (lane_hold)
  );

  regs_corr_model #(
    .SEED (37)
  ) u_corr (
    .clk            (clk),
    .reset          (reset),
    .corr_req       (corr_req),
    .corr_basis     (corr_basis),
    .corr_addr      (corr_addr),
    .corr_ack       (corr_ack),
    .corr_rdata     (corr_rdata),
    .busy_percent   (corr_busy_percent),
    .hold_busy      (corr_hold),
    .assembly_write (assembly_write),
    .assembly_basis (assembly_basis),
    .assembly_entry (assembly_entry),
    .assembly_word  (assembly_word)
  );

  // The top level gates the acknowledge with the front-end reset
  assign host_ack = reg_ack & ~front_reset;

  // Result bookkeeping

  int    bench_errors;
  int    passed;
  int    failed;
  int    checks;
  int    test_errors_start;
  string test_name;
  realtime test_start_ns;

  function automatic int total_errors();
    return bench_errors + u_lane_x.errors + u_lane_z.errors + u_corr.errors;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    if (total_errors() - test_errors_start <= 5) begin
      $display("ERROR [%0t] %s: %s", $time, test_name, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors_start = total_errors();
    test_start_ns = $realtime;
    checks = 0;
  endtask

  task automatic end_test();
    if (total_errors() == test_errors_start) begin
      passed++;
      $display("[regs] %-34s ok, %0d checks, %0d us", test_name, checks, int'(($realtime - test_start_ns) / 1000.0));
    end else begin
      failed++;
      $display("[regs] %-34s FAILED, %0d errors", test_name, total_errors() - test_errors_start);
    end
  endtask

  // Expected state

  logic [255:0] row_shadow [2][2][64];
  logic [63:0]  column_shadow [2][2][256];
  logic [31:0]  weight_shadow [2][256];
  logic [255:0] corr_shadow [2][64];
  logic [255:0] row_stage_shadow;
  logic [63:0]  column_stage_shadow;
  logic [7:0]   row_stage_word_shadow;
  logic [9:0]   column_stage_word_shadow;
  logic         enable_shadow;
  logic [3:0]   cheap_shadow;
  logic [15:0]  patch_cfg_shadow;
  logic [47:0]  patch_table_shadow;
  logic         frame_err_shadow;
  logic         refused_shadow;
  int           cfg_count [2];
  int           table_count [8];

  function automatic logic [255:0] lane_row(int basis, int cfg, int check_index);
    return basis != 0 ? u_lane_z.row_word[cfg][check_index] : u_lane_x.row_word[cfg][check_index];
  endfunction

  function automatic logic [63:0] lane_column(int basis, int cfg, int qubit);
    return basis != 0 ? u_lane_z.column_word[cfg][qubit] : u_lane_x.column_word[cfg][qubit];
  endfunction

  function automatic logic [31:0] lane_weight(int basis, int word);
    return basis != 0 ? u_lane_z.weight_word[word] : u_lane_x.weight_word[word];
  endfunction

  function automatic void copy_macros();
    for (int basis = 0; basis < 2; basis++) begin
      for (int cfg = 0; cfg < 2; cfg++) begin
        for (int index = 0; index < 64; index++) begin
          row_shadow[basis][cfg][index] = lane_row(basis, cfg, index);
        end
        for (int index = 0; index < 256; index++) begin
          column_shadow[basis][cfg][index] = lane_column(basis, cfg, index);
        end
      end
      for (int index = 0; index < 256; index++) begin
        weight_shadow[basis][index] = lane_weight(basis, index);
      end
      for (int index = 0; index < 64; index++) begin
        corr_shadow[basis][index] = u_corr.correction[basis][index];
      end
    end
  endfunction

  function automatic void reset_shadow();
    row_stage_shadow = '0;
    column_stage_shadow = '0;
    row_stage_word_shadow = '0;
    column_stage_word_shadow = '0;
    enable_shadow = 1'b0;
    cheap_shadow = 4'd0;
    patch_cfg_shadow = '0;
    patch_table_shadow = '0;
    frame_err_shadow = 1'b0;
    refused_shadow = 1'b0;
    for (int index = 0; index < 2; index++) begin
      cfg_count[index] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      table_count[index] = 0;
    end
  endfunction

  function automatic bit model_busy();
    bit any;
    any = 1'b0;
    for (int index = 0; index < 2; index++) begin
      any |= cfg_count[index] != 0;
    end
    for (int index = 0; index < 8; index++) begin
      any |= table_count[index] != 0;
    end
    return any;
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] addr);
    int basis;
    int cfg;
    int piece;
    int patch;
    logic [255:0] word;
    if (addr[15:5] == 0) begin
      if (addr[4]) begin
        patch = addr[3:0];
        return {25'd0, patch_table_shadow[3 * patch +: 3], 3'd0, patch_cfg_shadow[patch]};
      end
      case (addr[3:0])
        4'h0: return BLOCK_ID;
        4'h1: return PARAM_EXPECTED;
        4'h2: return {24'd0, cheap_shadow, 3'd0, enable_shadow};
        4'h3: return {23'd0, model_busy(), 5'd0, 1'b0, refused_shadow, frame_err_shadow};
        4'h4: return count_decodes;
        4'h5: return count_fallbacks;
        4'h6: return count_flagged;
        default: return 32'd0;
      endcase
    end
    cfg = addr[10];
    basis = addr[9];
    if (addr[15:11] == 5'b00010) begin
      piece = addr[2:0];
      word = row_shadow[basis][cfg][addr[8:3]];
      return word[32 * piece +: 32];
    end
    if (addr[15:11] == 5'b00100) begin
      piece = addr[0];
      return column_shadow[basis][cfg][addr[8:1]][32 * piece +: 32];
    end
    if (addr[15:9] == 7'b0011000) begin
      return weight_shadow[addr[8]][addr[7:0]];
    end
    if (addr[15:10] == 6'b010000) begin
      piece = addr[2:0];
      word = corr_shadow[basis][addr[8:3]];
      return word[32 * piece +: 32];
    end
    return 32'd0;
  endfunction

  // Apply a write to the expected state; returns 1 when it is refused
  function automatic bit expected_write(logic [15:0] addr, logic [31:0] data);
    int basis;
    int cfg;
    int patch;
    int table_index;
    if (addr[15:5] == 0) begin
      if (addr[4]) begin
        patch = addr[3:0];
        patch_cfg_shadow[patch] = data[0];
        patch_table_shadow[3 * patch +: 3] = data[6:4];
      end else if (addr[3:0] == 4'h2) begin
        enable_shadow = data[0];
        cheap_shadow = data[7:4];
      end else if (addr[3:0] == 4'h3) begin
        frame_err_shadow &= ~data[0];
        refused_shadow &= ~data[1];
      end
      return 1'b0;
    end
    cfg = addr[10];
    basis = addr[9];
    if (addr[15:11] == 5'b00010) begin
      if (cfg_count[cfg] != 0) begin
        refused_shadow = 1'b1;
        row_stage_shadow = '0;
        return 1'b1;
      end
      if (addr[10:3] != row_stage_word_shadow) begin
        row_stage_shadow = '0;
      end
      row_stage_word_shadow = addr[10:3];
      row_stage_shadow[32 * addr[2:0] +: 32] = data;
      if (addr[2:0] == 3'd7) begin
        row_shadow[basis][cfg][addr[8:3]] = row_stage_shadow;
        row_stage_shadow = '0;
      end
      return 1'b0;
    end
    if (addr[15:11] == 5'b00100) begin
      if (cfg_count[cfg] != 0) begin
        refused_shadow = 1'b1;
        column_stage_shadow = '0;
        return 1'b1;
      end
      if (addr[10:1] != column_stage_word_shadow) begin
        column_stage_shadow = '0;
      end
      column_stage_word_shadow = addr[10:1];
      column_stage_shadow[32 * addr[0] +: 32] = data;
      if (addr[0]) begin
        column_shadow[basis][cfg][addr[8:1]] = column_stage_shadow;
        column_stage_shadow = '0;
      end
      return 1'b0;
    end
    if (addr[15:9] == 7'b0011000) begin
      table_index = addr[7:5];
      if (table_count[table_index] != 0) begin
        refused_shadow = 1'b1;
        return 1'b1;
      end
      weight_shadow[addr[8]][addr[7:0]] = data;
      return 1'b0;
    end
    return 1'b0;
  endfunction

  // Compare every macro word and register output with the expected state
  function automatic void compare_state(string where);
    int mismatches;
    string first;
    mismatches = 0;
    first = "";
    for (int basis = 0; basis < 2; basis++) begin
      for (int cfg = 0; cfg < 2; cfg++) begin
        for (int index = 0; index < 64; index++) begin
          if (lane_row(basis, cfg, index) != row_shadow[basis][cfg][index]) begin
            mismatches++;
            first = (first == "") ? $sformatf("row basis %0d cfg %0d check %0d", basis, cfg, index) : first;
          end
        end
        for (int index = 0; index < 256; index++) begin
          if (lane_column(basis, cfg, index) != column_shadow[basis][cfg][index]) begin
            mismatches++;
            first = (first == "") ? $sformatf("column basis %0d cfg %0d qubit %0d", basis, cfg, index) : first;
          end
        end
      end
      for (int index = 0; index < 256; index++) begin
        if (lane_weight(basis, index) != weight_shadow[basis][index]) begin
          mismatches++;
          first = (first == "") ? $sformatf("weight basis %0d word %0d", basis, index) : first;
        end
      end
      for (int index = 0; index < 64; index++) begin
        if (u_corr.correction[basis][index] != corr_shadow[basis][index]) begin
          mismatches++;
          first = (first == "") ? $sformatf("correction basis %0d entry %0d", basis, index) : first;
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d macro words differ from the expected contents, first %s", where,
                                     mismatches, first));
    check(ctrl_enable == enable_shadow && ctrl_cheap_weight == cheap_shadow,
          $sformatf("%s: CTRL outputs %0d/%0d, expected %0d/%0d", where, ctrl_enable, ctrl_cheap_weight,
                    enable_shadow, cheap_shadow));
    check(patch_cfg == patch_cfg_shadow && patch_table == patch_table_shadow,
          $sformatf("%s: PATCH_CFG outputs %h/%h, expected %h/%h", where, patch_cfg, patch_table,
                    patch_cfg_shadow, patch_table_shadow));
    check(busy == model_busy(), $sformatf("%s: busy %0d, expected %0d", where, busy, model_busy()));
  endfunction

  // Host side of the register port

  bit host_fast;
  int host_cycles;

  // Access command, served by one host process
  // Every access runs in that one process, so the simulator builds the
  // handshake code once instead of at each of the many call sites.
  int          command_count;
  int          served_count;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  bit          command_abort;
  bit          command_immediate;
  logic [31:0] command_rdata;
  bit          command_acked;
  int          command_mode;
  string       command_what;

  localparam int MODE_PLAIN = 0;
  localparam int MODE_READ_CHECK = 1;
  localparam int MODE_WRITE_MODEL = 2;
  localparam int MODE_STATE = 3;
  localparam int MODE_EXPECT = 4;

  // Run one four-phase access; aborted when the front end is reset and abort is set
  task automatic host_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit acked,
                             input bit abort_on_reset = 1'b0, input bit immediate = 1'b0);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_abort = abort_on_reset;
    command_immediate = immediate;
    command_count++;
    wait (served_count == command_count);
    rdata = command_rdata;
    acked = command_acked;
  endtask

  initial begin : host_process
    logic [31:0] expected;
    command_count = 0;
    served_count = 0;
    command_mode = MODE_PLAIN;
    forever begin
      wait (served_count != command_count);
      if (command_mode == MODE_STATE) begin
        compare_state(command_what);
        command_mode = MODE_PLAIN;
        served_count = command_count;
        continue;
      end
      if (command_mode == MODE_EXPECT) begin
        command_rdata = expected_read(command_addr);
        command_mode = MODE_PLAIN;
        served_count = command_count;
        continue;
      end
      if (command_mode == MODE_WRITE_MODEL) begin
        void'(expected_write(command_addr, command_wdata));
      end
      host_run();
      if (command_mode == MODE_READ_CHECK) begin
        expected = expected_read(command_addr);
        check(command_rdata == expected,
              $sformatf("%s: read %h gave %h, expected %h", command_what, command_addr, command_rdata, expected));
      end
      command_mode = MODE_PLAIN;
      served_count = command_count;
    end
  end

  task automatic host_run();
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          abort_on_reset;
    int          cycles;
    write = command_write;
    addr = command_addr;
    wdata = command_wdata;
    abort_on_reset = command_abort;
    command_acked = 1'b0;
    command_rdata = 32'd0;
    if (!command_immediate) begin
      @(posedge reg_clk);
      #1;
    end
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    cycles    = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (abort_on_reset && front_reset) begin
        reg_req = 1'b0;
        return;
      end
      if (host_ack) begin
        break;
      end
      if (cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("no acknowledge for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end

    command_rdata = reg_rdata;
    command_acked = 1'b1;
    host_cycles = cycles;
    if (write) begin
      check(command_rdata == 32'd0, $sformatf("write to %h returned %h instead of zero", addr, command_rdata));
    end

    // A registered host samples the acknowledge and data, and acts an edge later
    if (!host_fast) begin
      @(posedge reg_clk);
      #1;
      host_cycles++;
    end

    // Release, and scramble the fields so that only held copies can be used
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
    cycles    = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (!host_ack) begin
        break;
      end
      if (cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("acknowledge for address %h never fell", addr));
        return;
      end
    end
    if (!host_fast) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    host_access(1'b0, addr, 32'd0, data, acked);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    host_access(1'b1, addr, data, unused, acked);
  endtask

  // Read an address and compare it with the expected state
  task automatic read_check(input logic [15:0] addr, input string what);
    logic [31:0] data;
    bit acked;
    command_mode = MODE_READ_CHECK;
    command_what = what;
    host_access(1'b0, addr, 32'd0, data, acked);
  endtask

  // Look up the expected read value, in the host process
  task automatic expect_value(input logic [15:0] addr, output logic [31:0] value);
    command_mode = MODE_EXPECT;
    command_addr = addr;
    command_count++;
    wait (served_count == command_count);
    value = command_rdata;
  endtask

  // Compare the whole expected state, in the host process
  task automatic check_state(input string where);
    command_mode = MODE_STATE;
    command_what = where;
    command_count++;
    wait (served_count == command_count);
  endtask

  // Write an address and apply it to the expected state
  task automatic write_check(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    command_mode = MODE_WRITE_MODEL;
    host_access(1'b1, addr, data, unused, acked);
  endtask

  // Core-side stimulus, driven on the falling clock edge

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    reset_shadow();
  endtask

  task automatic front_reset_pulse(input int cycles);
    @(posedge reg_clk);
    #2;
    front_reset = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    #2;
    front_reset = 1'b0;
  endtask

  // Pulse any mix of start, drop and end events in one cycle
  task automatic inflight_event(input bit add, input bit drop, input bit cfg, input logic [2:0] table_index,
                                input bit done, input bit done_cfg, input logic [2:0] done_table);
    @(negedge clk);
    inflight_add   = add;
    inflight_drop  = drop;
    inflight_cfg   = cfg;
    inflight_table = table_index;
    pass_done      = done;
    pass_cfg       = done_cfg;
    pass_table     = done_table;
    @(negedge clk);
    inflight_add  = 1'b0;
    inflight_drop = 1'b0;
    pass_done     = 1'b0;
    cfg_count[cfg] += int'(add) - int'(drop);
    table_count[table_index] += int'(add) - int'(drop);
    cfg_count[done_cfg] -= int'(done);
    table_count[done_table] -= int'(done);
  endtask

  // End every round in flight
  task automatic drain_inflight();
    for (int cfg = 0; cfg < 2; cfg++) begin
      for (int table_index = 0; table_index < 8; table_index++) begin
        while (cfg_count[cfg] > 0 && table_count[table_index] > 0) begin
          inflight_event(1'b0, 1'b0, 1'b0, 3'd0, 1'b1, 1'(cfg), 3'(table_index));
        end
      end
    end
    check(!model_busy(), "in-flight model did not drain");
  endtask

  // Window addresses

  function automatic logic [15:0] row_address(int cfg, int basis, int check_index, int piece);
    return 16'h1000 + 16'(cfg * 'h400 + basis * 'h200 + check_index * 8 + piece);
  endfunction

  function automatic logic [15:0] column_address(int cfg, int basis, int qubit, int piece);
    return 16'h2000 + 16'(cfg * 'h400 + basis * 'h200 + qubit * 2 + piece);
  endfunction

  function automatic logic [15:0] weight_address(int basis, int table_index, int word);
    return 16'h3000 + 16'(basis * 'h100 + table_index * 'h20 + word);
  endfunction

  function automatic logic [15:0] correction_address(int basis, int slot, int patch, int piece);
    return 16'h4000 + 16'(basis * 'h200 + slot * 'h80 + patch * 8 + piece);
  endfunction

  function automatic logic [15:0] random_mapped_address();
    case ($urandom_range(5))
      0: return 16'($urandom_range(6));
      1: return ADDR_PATCH + 16'($urandom_range(15));
      2: return row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7));
      3: return column_address($urandom_range(1), $urandom_range(1), $urandom_range(255), $urandom_range(1));
      4: return weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
      default: return correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7));
    endcase
  endfunction

  function automatic logic [15:0] random_unmapped_address();
    case ($urandom_range(6))
      0: return 16'($urandom_range(15, 7));
      1: return 16'($urandom_range(16'h0FFF, 16'h0020));
      2: return 16'($urandom_range(16'h1FFF, 16'h1800));
      3: return 16'($urandom_range(16'h2FFF, 16'h2800));
      4: return 16'($urandom_range(16'h3FFF, 16'h3200));
      5: return 16'($urandom_range(16'h4FFF, 16'h4400));
      default: return 16'($urandom_range(16'hFFFF, 16'h5000));
    endcase
  endfunction

  // Monitors

  logic [31:0] last_reg_rdata;
  logic        last_reg_ack;
  logic [31:0] last_rdata_core;
  logic        last_ack_core;
  logic        last_reset;
  logic [3:0]  req_async_history;
  bit          monitors_on;

  // Read data holds while the acknowledge is up, on both sides
  always @(posedge reg_clk) begin
    if (monitors_on && last_reg_ack && reg_ack && reg_rdata != last_reg_rdata) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    last_reg_ack <= reg_ack;
    last_reg_rdata <= reg_rdata;
  end

  // The core acknowledge falls only after the request fell, and never rises in reset
  always @(posedge clk) begin
    if (monitors_on && last_ack_core && ack_core && rdata_core != last_rdata_core) begin
      fail("rdata_core changed while ack_core was high");
    end
    if (monitors_on && last_ack_core && !ack_core && req_async_history == 4'b1111) begin
      fail("ack_core fell while the request was still up");
    end
    if (monitors_on && !last_ack_core && ack_core && last_reset) begin
      fail("ack_core rose during core reset");
    end
    last_ack_core <= ack_core;
    last_rdata_core <= rdata_core;
    last_reset <= reset;
    req_async_history <= {req_async_history[2:0], req_async};
  end

  // A withdrawn access releases its macro request in the cycle after the core sees the request fall
  logic last_request_low;
  logic late_release;

  always @(posedge clk) begin
    late_release <= last_request_low && (mem_req_x || mem_req_z || corr_req);
    if (monitors_on && last_request_low && (mem_req_x || mem_req_z || corr_req) && !late_release) begin
      fail("a macro request outlived its withdrawn access");
    end
    last_request_low <= !u_regs.request;
  end

  // The front end forwards a request only once the core acknowledge is low
  always @(posedge req_async) begin
    if (monitors_on && ack_core) begin
      fail("request forwarded while the core acknowledge was high");
    end
  end

  // Count every macro write, to prove that refused and unmapped writes make none
  function automatic int macro_writes();
    return u_lane_x.writes + u_lane_z.writes;
  endfunction

  function automatic int macro_reads();
    return u_lane_x.reads + u_lane_z.reads + u_corr.reads;
  endfunction

  // Tests

  task automatic test_reset_values();
    begin_test("reset values");
    host_write(ADDR_CTRL, 32'hFFFF_FFFF);
    host_write(ADDR_PATCH + 16'd5, 32'hFFFF_FFFF);
    core_reset_pulse(3);
    for (int addr = 0; addr < 7; addr++) begin
      read_check(16'(addr), "after core reset");
    end
    for (int patch = 0; patch < 16; patch++) begin
      read_check(ADDR_PATCH + 16'(patch), "after core reset");
    end
    check_state("after core reset");
    end_test();
  endtask

  task automatic test_identity();
    logic [31:0] data;
    begin_test("ID and PARAM");
    host_read(ADDR_ID, data);
    check(data == 32'hB0DC_0A01, $sformatf("ID reads %h", data));
    host_read(ADDR_PARAM, data);
    check(data == PARAM_EXPECTED, $sformatf("PARAM reads %h, expected %h", data, PARAM_EXPECTED));
    host_write(ADDR_ID, 32'h1234_5678);
    host_write(ADDR_PARAM, 32'h0);
    read_check(ADDR_ID, "ID after write");
    read_check(ADDR_PARAM, "PARAM after write");
    end_test();
  endtask

  task automatic test_ctrl();
    logic [31:0] value;
    begin_test("CTRL");
    for (int round = 0; round < 24; round++) begin
      value = (round < 2) ? {32{round[0]}} : $urandom;
      write_check(ADDR_CTRL, value);
      read_check(ADDR_CTRL, "CTRL");
      check_state("CTRL write");
    end
    end_test();
  endtask

  task automatic test_patch_cfg();
    begin_test("PATCH_CFG");
    for (int patch = 0; patch < 16; patch++) begin
      write_check(ADDR_PATCH + 16'(patch), $urandom);
    end
    check_state("PATCH_CFG writes");
    for (int patch = 0; patch < 16; patch++) begin
      read_check(ADDR_PATCH + 16'(patch), "PATCH_CFG");
    end
    for (int round = 0; round < 16; round++) begin
      write_check(ADDR_PATCH + 16'($urandom_range(15)), $urandom);
      read_check(ADDR_PATCH + 16'($urandom_range(15)), "PATCH_CFG");
    end
    check_state("PATCH_CFG rewrites");
    end_test();
  endtask

  task automatic test_counters();
    begin_test("decode counters");
    for (int round = 0; round < 6; round++) begin
      count_decodes   = $urandom;
      count_fallbacks = $urandom;
      count_flagged   = $urandom;
      read_check(ADDR_DECODES, "DECODES");
      read_check(ADDR_FALLBACKS, "FALLBACKS");
      read_check(ADDR_FLAGGED, "FLAGGED");
      host_write(16'(4 + round % 3), $urandom);
    end
    check_state("counter writes");
    end_test();
  endtask

  task automatic test_status();
    logic [31:0] data;
    begin_test("STATUS write-one-to-clear");

    // Set FRAME_ERR and keep it through writes of zero and of the other bits
    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    frame_err_shadow = 1'b1;
    read_check(ADDR_STATUS, "FRAME_ERR set");
    write_check(ADDR_STATUS, 32'hFFFF_FFFE);
    read_check(ADDR_STATUS, "FRAME_ERR after writing other bits");
    write_check(ADDR_STATUS, 32'h0000_0001);
    read_check(ADDR_STATUS, "FRAME_ERR cleared");

    // Hold the event through a clearing write
    frame_error = 1'b1;
    host_write(ADDR_STATUS, 32'h0000_0001);
    frame_error = 1'b0;
    frame_err_shadow = 1'b1;
    read_check(ADDR_STATUS, "FRAME_ERR held through a clearing write");

    // Pulse the event exactly in the cycle of the clearing write
    fork
      host_write(ADDR_STATUS, 32'h0000_0001);
      begin
        @(negedge clk);
        while (!u_regs.status_write) @(negedge clk);
        frame_error = 1'b1;
        @(negedge clk);
        frame_error = 1'b0;
      end
    join
    read_check(ADDR_STATUS, "FRAME_ERR set in the cycle of its clearing write");
    write_check(ADDR_STATUS, 32'h0000_0001);
    read_check(ADDR_STATUS, "FRAME_ERR cleared again");

    // Set REFUSED, then clear it alone
    inflight_event(1'b1, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0, 3'd0);
    write_check(row_address(0, 0, 0, 0), $urandom);
    @(negedge clk);
    frame_error = 1'b1;
    @(negedge clk);
    frame_error = 1'b0;
    frame_err_shadow = 1'b1;
    read_check(ADDR_STATUS, "REFUSED, FRAME_ERR and BUSY set");
    write_check(ADDR_STATUS, 32'h0000_0002);
    read_check(ADDR_STATUS, "REFUSED cleared alone");
    write_check(ADDR_STATUS, 32'hFFFF_FFFF);
    host_read(ADDR_STATUS, data);
    check(data == 32'h0000_0100, $sformatf("STATUS reads %h with BUSY alone set", data));
    drain_inflight();
    read_check(ADDR_STATUS, "STATUS idle");
    check(data[2] == 1'b0, "reserved bit 2 reads one");
    check(u_regs.status_reserved_bit === 1'b0, "status_reserved_bit is not tied low");
    end_test();
  endtask

  task automatic test_unmapped();
    logic [15:0] addr;
    logic [31:0] data;
    int writes_before;
    begin_test("unmapped addresses");
    writes_before = macro_writes();
    for (int round = 0; round < 60; round++) begin
      addr = random_unmapped_address();
      host_read(addr, data);
      check(data == 32'd0, $sformatf("unmapped %h reads %h", addr, data));
      host_write(addr, $urandom);
    end

    // Writes to the read-only correction window are ignored too
    for (int round = 0; round < 10; round++) begin
      host_write(correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7)),
                 $urandom);
    end
    check(macro_writes() == writes_before, "an unmapped or read-only write reached a macro");
    for (int addr_index = 0; addr_index < 7; addr_index++) begin
      read_check(16'(addr_index), "register after unmapped writes");
    end
    check_state("after unmapped writes");
    end_test();
  endtask

  task automatic test_row_staging();
    int cfg;
    int basis;
    int check_index;
    int order [8];
    int writes_before;
    logic [31:0] data;
    begin_test("row-form staging");
    for (int round = 0; round < 12; round++) begin
      cfg = $urandom_range(1);
      basis = $urandom_range(1);
      check_index = $urandom_range(63);
      for (int piece = 0; piece < 7; piece++) begin
        order[piece] = piece;
      end
      order.shuffle();
      writes_before = macro_writes();

      // Write a random subset of the first seven pieces in random order
      for (int step = 0; step < 7; step++) begin
        if (order[step] != 7 && $urandom_range(2) != 0) begin
          write_check(row_address(cfg, basis, check_index, order[step]), $urandom);
        end
      end
      check(macro_writes() == writes_before, "a staged piece wrote the macro");

      // Reads return the macro word while pieces are staged
      for (int piece = 0; piece < 8; piece++) begin
        read_check(row_address(cfg, basis, check_index, piece), "row read while staging");
      end
      write_check(row_address(cfg, basis, check_index, 7), (round % 3 == 0) ? 32'd0 : $urandom);
      check(macro_writes() == writes_before + 1, "the last piece did not write the word once");
      check_state("row commit");
      for (int piece = 0; piece < 8; piece++) begin
        read_check(row_address(cfg, basis, check_index, piece), "row read after commit");
      end
    end

    // The staging register is clear after a commit
    data = $urandom;
    write_check(row_address(1, 0, 9, 7), data);
    check(row_shadow[0][1][9] == {data, 224'd0}, "row staging was not cleared by the commit");
    check_state("row commit of the last piece alone");
    end_test();
  endtask

  task automatic test_column_staging();
    int cfg;
    int basis;
    int qubit;
    int writes_before;
    logic [31:0] data;
    begin_test("column-form staging");
    for (int round = 0; round < 16; round++) begin
      cfg = $urandom_range(1);
      basis = $urandom_range(1);
      qubit = $urandom_range(255);
      writes_before = macro_writes();
      if (round % 2 == 0) begin
        write_check(column_address(cfg, basis, qubit, 0), $urandom);
      end
      check(macro_writes() == writes_before, "a staged column piece wrote the macro");
      read_check(column_address(cfg, basis, qubit, 0), "column read while staging");
      write_check(column_address(cfg, basis, qubit, 1), (round % 4 == 1) ? 32'd0 : $urandom);
      check(macro_writes() == writes_before + 1, "the last column piece did not write once");
      read_check(column_address(cfg, basis, qubit, 0), "column piece 0");
      read_check(column_address(cfg, basis, qubit, 1), "column piece 1");
    end
    data = $urandom;
    write_check(column_address(0, 1, 200, 1), data);
    check(column_shadow[1][0][200] == {data, 32'd0}, "column staging was not cleared by the commit");
    check_state("column commits");
    end_test();
  endtask

  task automatic test_weights();
    int writes_before;
    begin_test("weight window");
    for (int round = 0; round < 20; round++) begin
      writes_before = macro_writes();
      write_check(weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31)), $urandom);
      check(macro_writes() == writes_before + 1, "a weight write did not reach the macro once");
    end
    for (int round = 0; round < 20; round++) begin
      read_check(weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31)), "weight read");
    end
    check_state("weight writes");
    end_test();
  endtask

  task automatic test_corrections();
    begin_test("correction window");
    corr_busy_percent = 60;
    for (int round = 0; round < 30; round++) begin
      read_check(correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7)),
                 "correction read");
    end
    corr_busy_percent = 0;
    end_test();
  endtask

  task automatic test_correction_race();
    int basis;
    int entry;
    int piece;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [31:0] data;
    begin_test("correction read racing a write");
    for (int round = 0; round < 20; round++) begin
      basis = $urandom_range(1);
      entry = $urandom_range(63);
      piece = $urandom_range(7);
      old_word = corr_shadow[basis][entry];
      for (int index = 0; index < 8; index++) begin
        new_word[32 * index +: 32] = $urandom;
      end
      fork
        host_read(correction_address(basis, entry / 16, entry % 16, piece), data);
        begin
          repeat ($urandom_range(45, 1)) @(negedge clk);
          assembly_write = 1'b1;
          assembly_basis = 1'(basis);
          assembly_entry = 6'(entry);
          assembly_word  = new_word;
          @(negedge clk);
          assembly_write = 1'b0;
        end
      join
      corr_shadow[basis][entry] = new_word;
      check(data == old_word[32 * piece +: 32] || data == new_word[32 * piece +: 32],
            $sformatf("racing correction read gave %h", data));
    end
    check_state("after racing writes");
    end_test();
  endtask

  task automatic test_macro_stall();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    int slowest;
    begin_test("macro busy stalls");
    slowest = 0;
    for (int round = 0; round < 12; round++) begin
      addr = (round % 2 == 0) ? row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), 3)
                              : weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
      lane_hold = 1'b1;
      fork
        host_read(addr, data);
        begin
          repeat ($urandom_range(400, 20)) @(negedge clk);
          lane_hold = 1'b0;
        end
      join
      expect_value(addr, expected);
      check(data == expected, $sformatf("stalled read %h gave %h", addr, data));
      slowest = (host_cycles > slowest) ? host_cycles : slowest;
    end
    check(slowest > 8, "the stall never delayed an acknowledge");
    end_test();
  endtask

  // Probe every configuration and table with a harmless write, expecting refusal where a count is up
  task automatic probe_refusal(string where);
    logic [31:0] data;
    logic [31:0] value;
    int writes_before;
    read_check(ADDR_STATUS, {where, ": BUSY"});
    for (int cfg = 0; cfg < 2; cfg++) begin
      for (int basis = 0; basis < 2; basis++) begin
        writes_before = macro_writes();
        value = $urandom;
        write_check((basis == 0) ? row_address(cfg, basis, $urandom_range(63), $urandom_range(6))
                                 : column_address(cfg, basis, $urandom_range(255), 0), value);
        host_read(ADDR_STATUS, data);
        check(data[1] == (cfg_count[cfg] != 0),
              $sformatf("%s: matrix write to configuration %0d with %0d in flight, REFUSED %0d", where, cfg,
                        cfg_count[cfg], data[1]));
        check(macro_writes() == writes_before, $sformatf("%s: a staged piece wrote a macro", where));
        if (data[1]) begin
          write_check(ADDR_STATUS, 32'h2);
        end
      end
    end
    for (int table_index = 0; table_index < 8; table_index++) begin
      writes_before = macro_writes();
      write_check(weight_address($urandom_range(1), table_index, $urandom_range(31)), $urandom);
      host_read(ADDR_STATUS, data);
      check(data[1] == (table_count[table_index] != 0),
            $sformatf("%s: weight write to table %0d with %0d in flight, REFUSED %0d", where, table_index,
                      table_count[table_index], data[1]));
      check(macro_writes() == writes_before + int'(table_count[table_index] == 0),
            $sformatf("%s: weight write to table %0d made the wrong number of macro writes", where, table_index));
      if (data[1]) begin
        write_check(ADDR_STATUS, 32'h2);
      end
    end
  endtask

  task automatic test_refusal();
    int writes_before;
    logic [31:0] data;
    begin_test("refusal by configuration");

    // A round on configuration 1 and table 5 refuses matrix writes to 1, both bases and forms
    inflight_event(1'b1, 1'b0, 1'b1, 3'd5, 1'b0, 1'b0, 3'd0);
    writes_before = macro_writes();
    write_check(row_address(1, 0, 4, 2), 32'hDEAD_BEEF);
    write_check(row_address(1, 1, 4, 7), 32'h1);
    write_check(column_address(1, 0, 17, 1), 32'h1);
    write_check(column_address(1, 1, 17, 0), 32'h1);
    check(macro_writes() == writes_before, "a refused matrix write reached a macro");
    read_check(ADDR_STATUS, "REFUSED after matrix writes");

    // Reads are never refused, and the other configuration is open
    read_check(row_address(1, 0, 4, 2), "read of a busy configuration");
    write_check(row_address(0, 0, 4, 2), 32'h0000_00F0);
    write_check(row_address(0, 0, 4, 7), 32'h0);
    check(macro_writes() == writes_before + 1, "a matrix write to the idle configuration was not performed");
    check_state("refused matrix writes");
    end_test();

    begin_test("refusal by weight table");
    writes_before = macro_writes();
    write_check(weight_address(0, 5, 3), 32'h1234_5678);
    write_check(weight_address(1, 5, 31), 32'h1234_5678);
    check(macro_writes() == writes_before, "a refused weight write reached a macro");
    write_check(weight_address(1, 4, 31), 32'h8765_4321);
    check(macro_writes() == writes_before + 1, "a weight write to an idle table was not performed");
    read_check(ADDR_STATUS, "REFUSED after weight writes");

    // End the round: the refused piece was never staged
    inflight_event(1'b0, 1'b0, 1'b0, 3'd0, 1'b1, 1'b1, 3'd5);
    write_check(ADDR_STATUS, 32'h2);
    write_check(row_address(1, 0, 4, 7), 32'h0);
    check(row_shadow[0][1][4] == '0, "expected word after the refused staging");
    host_read(row_address(1, 0, 4, 2), data);
    check(data == 32'd0, "a refused piece was staged");
    probe_refusal("after the round ended");
    check_state("refused weight writes");
    end_test();
  endtask

  task automatic test_inflight_counts();
    bit add;
    bit drop;
    bit done;
    bit cfg;
    bit done_cfg;
    logic [2:0] table_index;
    logic [2:0] done_table;
    bit found;
    begin_test("in-flight counts");

    // Probe with a host that releases at once, because the probes make several hundred accesses
    host_fast = 1'b1;

    // Every mix of start, drop and end in one cycle, on one and on different targets
    for (int mix = 0; mix < 8; mix++) begin
      for (int same = 0; same < 2; same++) begin
        add = mix[0];
        drop = mix[1];
        done = mix[2];
        cfg = 1'($urandom);
        table_index = 3'($urandom);
        done_cfg = (same != 0) ? cfg : ~cfg;
        done_table = (same != 0) ? table_index : table_index + 3'd1;

        // Raise the counts first, so that no combination can underflow
        inflight_event(1'b1, 1'b0, cfg, table_index, 1'b0, 1'b0, 3'd0);
        inflight_event(1'b1, 1'b0, done_cfg, done_table, 1'b0, 1'b0, 3'd0);
        if (same != 0) begin
          inflight_event(1'b1, 1'b0, cfg, table_index, 1'b0, 1'b0, 3'd0);
        end
        inflight_event(add, drop, cfg, table_index, done, done_cfg, done_table);
        probe_refusal($sformatf("mix %0d same %0d", mix, same));

        // Step down one round at a time, then check that nothing is left
        while (model_busy()) begin
          found = 1'b0;
          for (int c = 0; c < 2; c++) begin
            for (int t = 0; t < 8; t++) begin
              if (!found && cfg_count[c] > 0 && table_count[t] > 0) begin
                inflight_event(1'b0, 1'b0, 1'b0, 3'd0, 1'b1, 1'(c), 3'(t));
                found = 1'b1;
              end
            end
          end
        end
        probe_refusal($sformatf("mix %0d same %0d drained", mix, same));
      end
    end

    // Random bursts of events, several in a row
    for (int round = 0; round < 8; round++) begin
      for (int step = 0; step < 20; step++) begin
        cfg = 1'($urandom);
        table_index = 3'($urandom);
        done_cfg = 1'($urandom);
        done_table = 3'($urandom);
        add = $urandom_range(99) < 55;
        drop = $urandom_range(99) < 25;
        if (drop && !add && (cfg_count[cfg] == 0 || table_count[table_index] == 0)) begin
          drop = 1'b0;
        end
        done = cfg_count[done_cfg] > int'(done_cfg == cfg && drop && !add)
               && table_count[done_table] > int'(done_table == table_index && drop && !add)
               && $urandom_range(99) < 50;
        inflight_event(add, drop, cfg, table_index, done, done_cfg, done_table);
      end
      probe_refusal($sformatf("burst %0d", round));
      if (round % 2 == 1) begin
        core_reset_pulse(2);
        probe_refusal($sformatf("burst %0d after reset", round));
      end
    end
    drain_inflight();
    host_fast = 1'b0;
    check_state("in-flight counts");
    end_test();
  endtask

  // Core reset in every clk cycle of a transfer: data or no acknowledge, never wrong data
  task automatic test_core_reset_sweep();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] ctrl_value;
    bit acked;
    int kind;
    int length;
    begin_test("core reset in each cycle");
    for (int offset = 0; offset < 56; offset++) begin
      for (kind = 0; kind < 6; kind++) begin
        ctrl_value = 32'h0000_00F1;
        write_check(ADDR_CTRL, ctrl_value);
        length = 1 + (offset + kind) % 4;
        value = $urandom;
        case (kind)
          0: addr = ADDR_ID;
          1: addr = ADDR_CTRL;
          2: addr = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7));
          3: addr = correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7));
          4: addr = weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
          default: addr = ADDR_CTRL;
        endcase
        expect_value(addr, previous);
        lane_busy_percent = (kind == 2) ? 30 : 0;
        fork
          host_access(1'(kind >= 4), addr, value, data, acked);
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge clk);
            #0.2;
            reset = 1'b1;
            repeat (length) @(posedge clk);
            #0.2;
            reset = 1'b0;
          end
        join
        reset_shadow();
        lane_busy_percent = 0;
        check(acked, $sformatf("offset %0d kind %0d: no acknowledge", offset, kind));
        case (kind)
          0, 2, 3: begin
            check(data == previous, $sformatf("offset %0d: read %h gave %h, expected %h", offset, addr, data, previous));
          end
          1: begin
            check(data == ctrl_value || data == 32'd0,
                  $sformatf("offset %0d: CTRL read gave %h, expected %h or zero", offset, data, ctrl_value));
          end
          4: begin
            void'(expected_write(addr, value));
            read_check(addr, $sformatf("offset %0d weight written across reset", offset));
          end
          default: begin
            host_read(ADDR_CTRL, data);
            expected = {24'd0, value[7:4], 3'd0, value[0]};
            check(data == expected || data == 32'd0,
                  $sformatf("offset %0d: CTRL written across reset reads %h", offset, data));
            enable_shadow = data[0];
            cheap_shadow = data[7:4];
          end
        endcase
      end
    end
    check_state("after the core reset sweep");
    end_test();
  endtask

  // A request that reaches the core during reset is performed in the first cycle after it
  task automatic test_core_reset_first_cycle();
    logic [31:0] data;
    bit acked;
    int cycles;
    begin_test("access right after core reset");
    for (int round = 0; round < 8; round++) begin
      fork
        host_access(1'b0, (round % 2 == 0) ? ADDR_ID : ADDR_PARAM, 32'd0, data, acked);
        begin
          @(posedge reg_req);
          @(negedge clk);
          reset = 1'b1;
          while (!u_regs.request) @(negedge clk);
          repeat (round) @(negedge clk);
          check(!ack_core, "acknowledged during reset");
          reset = 1'b0;
          cycles = 0;
          while (!ack_core) begin
            @(negedge clk);
            cycles++;
          end
          check(cycles == 2, $sformatf("held request acknowledged %0d cycles after reset, expected 2", cycles));
        end
      join
      reset_shadow();
      check(acked && data == ((round % 2 == 0) ? BLOCK_ID : PARAM_EXPECTED),
            $sformatf("read after reset gave %h", data));
    end

    // Both resets at once, with the request held through them
    for (int round = 0; round < 6; round++) begin
      fork
        host_access(1'b0, ADDR_ID, 32'd0, data, acked);
        begin
          repeat (round) @(posedge reg_clk);
          fork
            front_reset_pulse(1 + round % 3);
            core_reset_pulse(3 + 5 * round);
          join
        end
      join
      check(acked && data == BLOCK_ID, $sformatf("read across both resets gave %h", data));
    end
    end_test();
  endtask

  // Front-end reset in every reg_clk cycle of a transfer
  task automatic test_front_reset_sweep();
    logic [15:0] addr;
    logic [15:0] second_addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] expected;
    bit acked;
    int kind;
    begin_test("front reset, request held");
    for (int offset = 0; offset < 10; offset++) begin
      for (kind = 0; kind < 4; kind++) begin
        value = $urandom;
        case (kind)
          0: addr = ADDR_ID;
          1: addr = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7));
          2: addr = correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7));
          default: addr = ADDR_CTRL;
        endcase
        if (kind == 3) begin
          void'(expected_write(addr, value));
        end
        expect_value(addr, previous);
        fork
          host_access(1'(kind == 3), addr, value, data, acked);
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge reg_clk);
            #2;
            front_reset = 1'b1;
            repeat (1 + offset % 3) @(posedge reg_clk);
            #2;
            front_reset = 1'b0;
          end
        join
        check(acked, $sformatf("offset %0d kind %0d: no acknowledge", offset, kind));
        if (kind != 3) begin
          check(data == previous, $sformatf("offset %0d: read %h gave %h, expected %h", offset, addr, data, previous));
        end else begin
          read_check(ADDR_CTRL, $sformatf("offset %0d CTRL written across front reset", offset));
        end
      end
    end
    check_state("after the held-request sweep");
    end_test();

    // The host gives up at the reset and raises another access at once, so that
    // the front end can take it in the first cycle after the reset. A short reset
    // after a fast first access leaves its acknowledge in the synchronizer, and
    // a stalled second access shows whether the front end took it as its own.
    begin_test("front reset, request withdrawn");
    for (int offset = 0; offset < 10; offset++) begin
      for (kind = 0; kind < 4; kind++) begin
        value = $urandom;
        case (kind)
          0: addr = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7));
          1: addr = weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
          2: addr = ADDR_CTRL;
          default: addr = ADDR_ID;
        endcase
        second_addr = (offset % 2 == 0 || kind == 3)
                      ? row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7))
                      : ADDR_PARAM;
        expect_value(addr, previous);
        lane_hold = 1'b1;
        fork
          begin
            host_access(1'(kind == 1), addr, value, data, acked, 1'b1);
            host_access(1'b0, second_addr, 32'd0, data, acked, 1'b0, 1'b1);
          end
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge reg_clk);
            #2;
            front_reset = 1'b1;
            repeat ((kind == 3) ? 1 : 1 + offset % 3) @(posedge reg_clk);
            #2;
            front_reset = 1'b0;
            repeat ($urandom_range(300, 5)) @(negedge clk);
            lane_hold = 1'b0;
          end
        join
        expect_value(second_addr, expected);
        check(acked && data == expected,
              $sformatf("offset %0d kind %0d: access after a withdrawn one gave %h, expected %h", offset, kind,
                        data, expected));

        // A withdrawn write may or may not have happened
        if (kind == 2) begin
          host_read(ADDR_CTRL, data);
          check(data == previous || data == {24'd0, value[7:4], 3'd0, value[0]},
                $sformatf("withdrawn CTRL write left %h", data));
          enable_shadow = data[0];
          cheap_shadow = data[7:4];
        end
        if (kind == 1) begin
          check(lane_weight(addr[8], addr[7:0]) == value || lane_weight(addr[8], addr[7:0]) == previous,
                "withdrawn weight write left another value");
          weight_shadow[addr[8]][addr[7:0]] = lane_weight(addr[8], addr[7:0]);
        end
      end
    end
    check_state("after the withdrawn-request sweep");
    end_test();
  endtask

  // A request up when the front-end reset ends is taken after one settling cycle
  task automatic test_front_reset_first_cycle();
    logic [31:0] data;
    bit acked;
    begin_test("access right after front reset");
    for (int round = 0; round < 6; round++) begin
      @(posedge reg_clk);
      #2;
      front_reset = 1'b1;
      @(posedge reg_clk);
      #1;
      fork
        host_access(1'b0, ADDR_PARAM, 32'd0, data, acked, 1'b0, 1'b1);
        begin
          repeat (1 + round % 3) @(posedge reg_clk);
          #2;
          front_reset = 1'b0;
          @(posedge reg_clk);
          #0.5;
          check(!req_async, "request raised before the front end settled");
          @(posedge reg_clk);
          #0.5;
          check(req_async, "request not raised in the second cycle after front reset");
        end
      join
      check(acked && data == PARAM_EXPECTED, $sformatf("read after front reset gave %h", data));
    end
    end_test();
  endtask

  // The handshake alone must hold when the core clock is the slower one
  task automatic test_slow_core_clock();
    begin_test("core clock slower than reg_clk");
    clk_low_ns = 6.5;
    clk_high_ns = 6.5;
    for (int round = 0; round < 40; round++) begin
      host_fast = 1'($urandom);
      if ($urandom_range(3) == 0) begin
        write_check(random_mapped_address(), $urandom);
      end else begin
        read_check(random_mapped_address(), "read with a slow core clock");
      end
    end
    host_fast = 1'b0;
    clk_low_ns = 0.555;
    clk_high_ns = 0.556;
    check_state("after the slow core clock");
    end_test();
  endtask

  // Random accesses of every kind against the expected state
  task automatic test_random_mix();
    logic [15:0] addr;
    logic [31:0] value;
    int kind;
    begin_test("random mix");
    for (int round = 0; round < 500; round++) begin
      host_fast = 1'($urandom);
      lane_busy_percent = $urandom_range(3) * 20;
      corr_busy_percent = $urandom_range(3) * 20;
      kind = $urandom_range(9);
      if (kind < 4) begin
        read_check(random_mapped_address(), "random read");
      end else if (kind < 8) begin
        addr = random_mapped_address();
        value = $urandom;
        write_check(addr, value);
      end else if (kind == 8) begin
        addr = random_unmapped_address();
        if ($urandom_range(1) != 0) begin
          host_write(addr, $urandom);
        end else begin
          read_check(addr, "random unmapped read");
        end
      end else if (cfg_count[0] + cfg_count[1] == 0) begin
        inflight_event(1'b1, 1'b0, 1'($urandom), 3'($urandom), 1'b0, 1'b0, 3'd0);
      end else begin
        drain_inflight();
      end
    end
    drain_inflight();
    lane_busy_percent = 0;
    corr_busy_percent = 0;
    host_fast = 1'b0;
    check_state("after the random mix");
    end_test();
  endtask

  // Access time with idle macros
  task automatic test_access_time();
    logic [31:0] data;
    int register_cycles;
    int macro_cycles;
    begin_test("access time");
    host_fast = 1'b0;
    host_read(ADDR_ID, data);
    register_cycles = host_cycles;
    host_read(row_address(0, 0, 0, 0), data);
    macro_cycles = host_cycles;
    $display("[regs] access time, request to acknowledge seen by a registered host: register %0d, macro %0d reg_clk cycles",
             register_cycles, macro_cycles);
    check(register_cycles <= 6 && macro_cycles <= 6, "access slower than six reg_clk cycles");
    end_test();
  endtask

  // Staged words, read back from the stand-in macros by address
  function automatic logic [255:0] row_at(logic [15:0] addr);
    return lane_row(addr[9], addr[10], addr[8:3]);
  endfunction

  function automatic logic [63:0] column_at(logic [15:0] addr);
    return lane_column(addr[9], addr[10], addr[8:1]);
  endfunction

  function automatic logic [31:0] nonzero_value();
    return $urandom | 32'h0000_0001;
  endfunction

  // A piece of one word, then pieces of another that differs in one address bit
  task automatic test_staging_other_word();
    logic [15:0] first;
    logic [15:0] second;
    logic [31:0] value;
    logic [255:0] row_word;
    logic [63:0] column_word;
    int piece;
    int other_piece;
    begin_test("staging, piece of another word");

    // Row form, each of the eight word bits (configuration, basis, check)
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      first = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), 0);
      second = first ^ (16'h0008 << bit_index);
      piece = $urandom_range(6);
      other_piece = (piece + 1 + $urandom_range(5)) % 7;
      write_check(first + 16'(piece), nonzero_value());
      write_check(second + 16'(other_piece), nonzero_value());
      value = $urandom;
      write_check(second + 16'd7, value);
      row_word = row_at(second);
      check(row_word[32 * piece +: 32] == 32'd0,
            $sformatf("word bit %0d: piece %0d of row %h reached row %h", bit_index, piece, first, second));
      check(row_word == row_shadow[second[9]][second[10]][second[8:3]],
            $sformatf("word bit %0d: row %h holds %h", bit_index, second, row_word));

      // The first word's piece left with the other word
      value = $urandom;
      write_check(first + 16'd7, value);
      check(row_at(first) == {value, 224'd0},
            $sformatf("word bit %0d: row %h kept a piece staged before another word", bit_index, first));
    end

    // Column form, each of the ten word bits (configuration, basis, qubit)
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      first = column_address($urandom_range(1), $urandom_range(1), $urandom_range(255), 0);
      second = first ^ (16'h0002 << bit_index);
      write_check(first, nonzero_value());
      value = $urandom;
      write_check(second + 16'd1, value);
      column_word = column_at(second);
      check(column_word == {value, 32'd0},
            $sformatf("word bit %0d: column %h holds %h after a piece of column %h", bit_index, second,
                      column_word, first));
      value = $urandom;
      write_check(first + 16'd1, value);
      check(column_at(first) == {value, 32'd0},
            $sformatf("word bit %0d: column %h kept a piece staged before another word", bit_index, first));
    end
    check_state("after pieces of other words");
    end_test();
  endtask

  // A refused piece clears its form, so a later sparse write starts clean
  task automatic test_staging_refused();
    logic [15:0] first;
    logic [15:0] second;
    logic [31:0] value;
    logic [255:0] row_word;
    int cfg;
    int writes_before;
    begin_test("staging after a refused piece");
    for (int round = 0; round < 6; round++) begin
      cfg = round % 2;
      first = row_address(cfg, $urandom_range(1), $urandom_range(63), 0);
      second = (round < 2) ? (first ^ 16'h0008) : first;
      write_check(first + 16'd1, nonzero_value());
      write_check(first + 16'd4, nonzero_value());

      // Refuse the last piece, or a piece of another word, while a round uses the configuration
      inflight_event(1'b1, 1'b0, 1'(cfg), 3'($urandom), 1'b0, 1'b0, 3'd0);
      writes_before = macro_writes();
      write_check((round % 3 == 2) ? (first ^ 16'h0010) + 16'd2 : first + 16'd7, $urandom);
      check(macro_writes() == writes_before, "a refused piece wrote a macro");
      read_check(ADDR_STATUS, "REFUSED after a refused piece");
      drain_inflight();
      write_check(ADDR_STATUS, 32'h0000_0002);

      // Sparse write of another word, or of the same word again
      write_check(second + 16'd5, nonzero_value());
      value = $urandom;
      write_check(second + 16'd7, value);
      row_word = row_at(second);
      check(row_word[32 * 1 +: 32] == 32'd0 && row_word[32 * 4 +: 32] == 32'd0,
            $sformatf("round %0d: pieces staged before a refusal reached row %h", round, second));
      check(row_word == row_shadow[second[9]][second[10]][second[8:3]],
            $sformatf("round %0d: row %h holds %h", round, second, row_word));
    end

    // Column form
    for (int round = 0; round < 2; round++) begin
      cfg = 1 - round;
      first = column_address(cfg, $urandom_range(1), $urandom_range(255), 0);
      second = (round == 0) ? (first ^ 16'h0100) : first;
      write_check(first, nonzero_value());
      inflight_event(1'b1, 1'b0, 1'(cfg), 3'($urandom), 1'b0, 1'b0, 3'd0);
      write_check(first + 16'd1, $urandom);
      drain_inflight();
      write_check(ADDR_STATUS, 32'h0000_0002);
      value = $urandom;
      write_check(second + 16'd1, value);
      check(column_at(second) == {value, 32'd0},
            $sformatf("round %0d: a piece staged before a refusal reached column %h", round, second));
    end
    check_state("after refused pieces");
    end_test();
  endtask

  // Start a transfer that a macro holds waiting, withdraw it with a front-end reset, then start another
  bit withdraw_second_done;
  bit withdraw_still_held;

  task automatic withdraw_and_follow(input logic write, input logic [15:0] addr, input logic [31:0] value,
                                     input logic second_write, input logic [15:0] second_addr,
                                     input logic [31:0] second_value, input int wait_cycles, input int reset_cycles,
                                     input bit release_after_second, output logic [31:0] data, output bit acked);
    logic [31:0] first_data;
    bit first_acked;
    withdraw_second_done = 1'b0;
    fork
      begin
        host_access(write, addr, value, first_data, first_acked, 1'b1);
        check(!first_acked, $sformatf("access to %h acknowledged while its macro was held", addr));
        host_access(second_write, second_addr, second_value, data, acked, 1'b0, 1'b1);
        withdraw_still_held = lane_hold | corr_hold;
        withdraw_second_done = 1'b1;
      end
      begin
        wait (mem_req_x || mem_req_z || corr_req);
        repeat (wait_cycles) @(negedge clk);
        front_reset_pulse(reset_cycles);
        if (release_after_second) begin
          for (int cycle = 0; cycle < 800 && !withdraw_second_done; cycle++) begin
            @(negedge clk);
          end
        end else begin
          repeat (60) @(negedge clk);
        end
        lane_hold = 1'b0;
        corr_hold = 1'b0;
      end
    join
  endtask

  // A withdrawn last piece stages nothing for the next word
  task automatic test_staging_withdrawn_commit();
    logic [15:0] first;
    logic [15:0] second;
    logic [31:0] value;
    logic [31:0] data;
    logic [255:0] row_before;
    logic [63:0] column_before;
    bit acked;
    int writes_before;
    begin_test("staging after a withdrawn commit");
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      if (round % 2 == 0) begin
        first = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), 0);
        second = first ^ 16'h0040;
        write_check(first + 16'd2, nonzero_value());
        write_check(first + 16'd6, nonzero_value());
        row_before = row_at(first);
        writes_before = macro_writes();
        lane_hold = 1'b1;
        withdraw_and_follow(1'b1, first + 16'd7, $urandom, 1'b1, second + 16'd3, value, $urandom_range(30, 2),
                            1 + round / 2, 1'b0, data, acked);
        check(acked, "write after a withdrawn commit got no acknowledge");
        check(row_at(first) == row_before, $sformatf("withdrawn commit of row %h reached the macro", first));
        check(macro_writes() == writes_before, "a withdrawn commit wrote a macro");
        void'(expected_write(second + 16'd3, value));
        write_check(second + 16'd7, 32'd0);
        check(row_at(second) == {128'd0, value, 96'd0},
              $sformatf("row %h picked up pieces of a withdrawn commit: %h", second, row_at(second)));
      end else begin
        first = column_address($urandom_range(1), $urandom_range(1), $urandom_range(255), 0);
        second = first ^ 16'h0400;
        write_check(first, nonzero_value());
        column_before = column_at(first);
        lane_hold = 1'b1;
        withdraw_and_follow(1'b1, first + 16'd1, $urandom, 1'b1, second + 16'd1, value, $urandom_range(30, 2),
                            1 + round / 2, 1'b0, data, acked);
        check(acked, "write after a withdrawn commit got no acknowledge");
        check(column_at(first) == column_before, $sformatf("withdrawn commit of column %h reached the macro", first));
        void'(expected_write(second + 16'd1, value));
        check(column_at(second) == {value, 32'd0},
              $sformatf("column %h picked up a piece of a withdrawn commit: %h", second, column_at(second)));
      end
    end
    check_state("after withdrawn commits");
    end_test();
  endtask

  // A withdrawn access that waits for a macro is dropped, and the next one gets its own result
  task automatic test_withdrawn_wait();
    logic [15:0] addr;
    logic [15:0] second_addr;
    logic [31:0] value;
    logic [31:0] second_value;
    logic [31:0] previous;
    logic [31:0] expected;
    logic [31:0] data;
    logic write;
    logic second_write;
    bit acked;
    bit quick;
    int kind;
    int writes_before;
    int withdrawals_before;
    begin_test("withdrawn access waiting for a macro");
    for (int round = 0; round < 15; round++) begin
      kind = round % 5;
      value = $urandom;
      second_value = $urandom;
      write = 1'b0;
      second_write = 1'b0;
      quick = 1'b0;
      case (kind)

        // Row read, then a register read that needs no macro
        0: begin
          addr = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), $urandom_range(7));
          second_addr = ADDR_ID;
          quick = 1'b1;
        end

        // Weight write, then a read of the same word
        1: begin
          write = 1'b1;
          addr = weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
          second_addr = addr;
        end

        // Row commit, then a read of the same word
        2: begin
          write = 1'b1;
          addr = row_address($urandom_range(1), $urandom_range(1), $urandom_range(63), 7);
          second_addr = addr;
        end

        // Correction read, then a CTRL write
        3: begin
          addr = correction_address($urandom_range(1), $urandom_range(3), $urandom_range(15), $urandom_range(7));
          second_write = 1'b1;
          second_addr = ADDR_CTRL;
          quick = 1'b1;
        end

        // Column read, then a read of another column word in the same lane
        default: begin
          addr = column_address($urandom_range(1), $urandom_range(1), $urandom_range(255), $urandom_range(1));
          second_addr = addr ^ 16'h0002;
        end
      endcase
      expect_value(addr, previous);
      expect_value(second_addr, expected);
      if (second_write) begin
        expected = 32'd0;
      end
      writes_before = macro_writes();
      withdrawals_before = u_lane_x.withdrawals + u_lane_z.withdrawals + u_corr.withdrawals;
      lane_hold = kind != 3;
      corr_hold = kind == 3;
      withdraw_and_follow(write, addr, value, second_write, second_addr, second_value, $urandom_range(70, 2),
                          1 + round % 3, quick, data, acked);
      check(acked && data == expected,
            $sformatf("kind %0d: access to %h after a withdrawn access to %h gave %h, expected %h", kind, second_addr,
                      addr, data, expected));
      check(u_lane_x.withdrawals + u_lane_z.withdrawals + u_corr.withdrawals == withdrawals_before + 1,
            $sformatf("kind %0d: the waiting macro request was not withdrawn", kind));
      if (quick) begin
        check(withdraw_still_held, $sformatf("kind %0d: access to %h waited for the withdrawn access to %h", kind,
                                             second_addr, addr));
      end
      if (write) begin
        check(macro_writes() == writes_before, $sformatf("kind %0d: withdrawn write to %h reached a macro", kind, addr));
        read_check(addr, "word after a withdrawn write");
      end
      if (second_write) begin
        void'(expected_write(second_addr, second_value));
        read_check(second_addr, "CTRL written after a withdrawn read");
      end
    end
    check_state("after withdrawn accesses");
    end_test();
  endtask

  // Cycles from a dropped macro request to the next one
  int  drop_gap;
  int  drop_gap_min;
  bit  last_lane_request;

  always @(posedge clk) begin
    if (u_regs.lane_wait && !u_regs.request) begin
      drop_gap <= 0;
    end else if (drop_gap < 1000) begin
      drop_gap <= drop_gap + 1;
    end
    if ((mem_req_x || mem_req_z) && !last_lane_request && drop_gap < drop_gap_min) begin
      drop_gap_min <= drop_gap;
    end
    last_lane_request <= mem_req_x || mem_req_z;
  end

  // The lane grants a withdrawn write before, at or after the drop; the next read agrees with the macro
  task automatic test_withdrawn_race();
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] first_data;
    logic [31:0] data;
    logic [31:0] stored;
    bit first_acked;
    bit acked;
    int performed;
    int dropped;
    int offsets;
    begin_test("withdrawn write racing its grant");
    performed = 0;
    dropped = 0;
    for (int pass = 0; pass < 2; pass++) begin

      // The second pass runs the core clock slower than reg_clk, so that the next request follows the drop
      // within a few core cycles. The lane is released no earlier than the drop there, because an access that
      // completes just before it would raise an acknowledge that such a slow clock can deliver late.
      offsets = (pass == 0) ? 16 : 12;
      drop_gap_min = 1000;
      for (int offset = 0; offset < offsets; offset++) begin
        if (pass == 1) begin
          clk_low_ns = 6.1 + 0.1 * offset;
          clk_high_ns = clk_low_ns;
        end
        addr = weight_address($urandom_range(1), $urandom_range(7), $urandom_range(31));
        value = $urandom;
        expect_value(addr, previous);
        lane_hold = 1'b1;
        fork
          begin
            host_access(1'b1, addr, value, first_data, first_acked, 1'b1);
            host_access(1'b0, addr, 32'd0, data, acked, 1'b0, 1'b1);
          end
          begin
            wait (mem_req_x || mem_req_z);
            @(negedge clk);
            fork
              front_reset_pulse((pass == 0) ? 2 : 1);
              begin
                if (pass == 0) begin
                  @(posedge front_reset);
                  repeat (offset) @(negedge clk);
                end else begin
                  do @(negedge clk); while (u_regs.request);
                  repeat (offset % 3) @(negedge clk);
                end
                lane_hold = 1'b0;
              end
            join
          end
        join
        stored = lane_weight(addr[8], addr[7:0]);
        check(!first_acked, "a withdrawn write was acknowledged");
        check(acked && data == stored, $sformatf("pass %0d offset %0d: read after a withdrawn write gave %h, the macro holds %h",
                                                 pass, offset, data, stored));
        check(stored == previous || stored == value,
              $sformatf("pass %0d offset %0d: withdrawn write left %h, neither %h nor %h", pass, offset, stored,
                        previous, value));
        if (pass == 0) begin
          performed += int'(stored == value && value != previous);
          dropped += int'(stored == previous && value != previous);
        end
        weight_shadow[addr[8]][addr[7:0]] = stored;
      end
      if (pass == 0) begin
        $display("[regs] withdrawn write racing its grant: %0d performed, %0d dropped", performed, dropped);
        check(performed > 0 && dropped > 0, "the sweep did not reach both sides of the drop");
      end else begin
        $display("[regs] withdrawn write racing its grant: next request %0d core cycles after a drop at the least",
                 drop_gap_min);
        check(drop_gap_min <= 3, "no request followed a drop within three core cycles");
      end
    end
    clk_low_ns = 0.555;
    clk_high_ns = 0.556;
    check_state("after the withdrawn-write race");
    end_test();
  endtask

  // Sequence

  initial begin : watchdog
    #4ms;
    $display("ERROR: simulation watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "regs unit test timed out");
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[regs] seed %0d", seed);

    reset = 1'b1;
    front_reset = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    frame_error = 1'b0;
    inflight_add = 1'b0;
    inflight_drop = 1'b0;
    inflight_cfg = 1'b0;
    inflight_table = 3'd0;
    pass_done = 1'b0;
    pass_cfg = 1'b0;
    pass_table = 3'd0;
    count_decodes = 32'h0000_0011;
    count_fallbacks = 32'h0000_0022;
    count_flagged = 32'h0000_0033;
    lane_busy_percent = 0;
    lane_hold = 1'b0;
    corr_busy_percent = 0;
    corr_hold = 1'b0;
    assembly_write = 1'b0;
    assembly_basis = 1'b0;
    assembly_entry = '0;
    assembly_word = '0;
    host_fast = 1'b0;
    monitors_on = 1'b0;
    bench_errors = 0;
    passed = 0;
    failed = 0;
    reset_shadow();

    repeat (4) @(posedge reg_clk);
    #2;
    front_reset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    copy_macros();
    repeat (4) @(posedge clk);
    monitors_on = 1'b1;

    test_reset_values();
    test_identity();
    test_access_time();
    test_ctrl();
    test_patch_cfg();
    test_counters();
    test_status();
    test_unmapped();
    test_row_staging();
    test_column_staging();
    test_weights();
    test_corrections();
    test_correction_race();
    test_macro_stall();
    test_refusal();
    test_inflight_counts();
    test_core_reset_sweep();
    test_core_reset_first_cycle();
    test_front_reset_sweep();
    test_front_reset_first_cycle();
    test_staging_other_word();
    test_staging_refused();
    test_staging_withdrawn_commit();
    test_withdrawn_wait();
    test_withdrawn_race();
    test_slow_core_clock();
    test_random_mix();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "regs unit test failed");
    end
    $finish;
  end

endmodule

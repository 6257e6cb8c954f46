// Lane unit testbench

module tb_lane;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ELIM_ROWS = 48;
  localparam int PORT_TIMEOUT = 400;
  localparam int RESULT_TIMEOUT = 200;

  localparam logic [1:0] SELECT_ROW    = 2'd0;
  localparam logic [1:0] SELECT_COLUMN = 2'd1;
  localparam logic [1:0] SELECT_WEIGHT = 2'd2;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   lane_start = 1'b0;
  logic [63:0]            start_syndrome = '0;
  logic [255:0]           start_erasure = '0;
  logic                   start_cfg = 1'b0;
  logic [2:0]             start_table = '0;
  logic [3:0]             start_cheap_weight = '0;
  logic [1:0]             start_slot = '0;
  logic [3:0]             start_patch = '0;
  logic                   idle;
  logic                   res_valid;
  logic                   res_flag;
  logic [8:0]             res_columns;
  logic [7:0]             res_cycles;
  logic [6:0]             res_rows;
  logic [ELIM_ROWS*6-1:0] res_row_check;
  logic [ELIM_ROWS-1:0]   res_row_residual;
  logic [255:0]           res_peeled;
  logic                   res_cfg;
  logic [2:0]             res_table;
  logic [1:0]             res_slot;
  logic [3:0]             res_patch;
  logic                   release_result = 1'b0;
  logic                   col_start = 1'b0;
  logic                   col_valid;
  logic [7:0]             col_qubit;
  logic [63:0]            col_word;
  logic                   col_end;
  logic                   mem_req = 1'b0;
  logic                   mem_write = 1'b0;
  logic [1:0]             mem_select = '0;
  logic                   mem_cfg = 1'b0;
  logic [7:0]             mem_addr = '0;
  logic [255:0]           mem_wdata = '0;
  logic                   mem_ack;
  logic [255:0]           mem_rdata;

  // Run the clock until the last case ends, so the simulation stops by itself
  bit finished = 1'b0;

  initial begin
    while (!finished) begin
      #0.5 clk = ~clk;
    end
  end

  bodkin_lane #(
    .ELIM_ROWS (ELIM_ROWS)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .lane_start         (lane_start),
    .start_syndrome     (start_syndrome),
    .start_erasure      (start_erasure),
    .start_cfg          (start_cfg),
    .start_table        (start_table),
    .start_cheap_weight (start_cheap_weight),
    .start_slot         (start_slot),
    .start_patch        (start_patch),
    .idle               (idle),
    .res_valid          (res_valid),
    .res_flag           (res_flag),
    .res_columns        (res_columns),
    .res_cycles         (res_cycles),
    .res_rows           (res_rows),
    .res_row_check      (res_row_check),
    .res_row_residual   (res_row_residual),
    .res_peeled         (res_peeled),
    .res_cfg            (res_cfg),
    .res_table          (res_table),
    .res_slot           (res_slot),
    .res_patch          (res_patch),
    .\release           (release_result),
    .col_start          (col_start),
    .col_valid          (col_valid),
    .col_qubit          (col_qubit),
    .col_word           (col_word),
    .col_end            (col_end),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_select         (mem_select),
    .mem_cfg            (mem_cfg),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata)
  );

  // Count cycles; inputs change and outputs are sampled at the falling edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Mirror the macro contents
  logic [255:0] shadow_row    [2][64];
  logic [63:0]  shadow_column [2][256];
  logic [31:0]  shadow_weight [256];

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int port_accesses = 0;
  int port_longest_wait = 0;
  int port_errors = 0;
  bit decoding = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("  error: %s", text);
    end
  endtask

  // Make one register access, holding the request until the acknowledge
  task automatic port_access(input bit write, input logic [1:0] select, input bit cfg,
                             input logic [7:0] addr, input logic [255:0] wdata,
                             output logic [255:0] rdata, output int waited);
    mem_req   = 1'b1;
    mem_write = write;
    mem_select = select;
    mem_cfg   = cfg;
    mem_addr  = addr;
    mem_wdata = wdata;
    waited    = 0;
    @(negedge clk);
    while (!mem_ack) begin
      waited++;
      if (waited > PORT_TIMEOUT) begin
        $fatal(1, "register access not acknowledged after %0d cycles", PORT_TIMEOUT);
      end
      @(negedge clk);
    end
    rdata   = mem_rdata;
    mem_req = 1'b0;
  endtask

  function automatic logic [255:0] shadow_word(input logic [1:0] select, input bit cfg, input logic [7:0] addr);
    case (select)
      SELECT_ROW:    return shadow_row[cfg][addr[5:0]];
      SELECT_COLUMN: return {192'd0, shadow_column[cfg][addr]};
      default:       return {224'd0, shadow_weight[addr]};
    endcase
  endfunction

  // Read every macro and rewrite unchanged words while the lane decodes, so
  // that a misplaced grant corrupts the decode
  task automatic port_traffic();
    logic [255:0] rdata;
    logic [255:0] expected;
    logic [1:0]   select;
    logic [7:0]   addr;
    bit           cfg;
    bit           write;
    int           waited;
    traffic_busy = 1'b1;
    while (decoding) begin
      select = 2'($urandom_range(0, 2));
      cfg    = 1'($urandom_range(0, 1));
      addr   = 8'($urandom_range(0, 255));
      if (select == SELECT_ROW) begin
        addr[7:6] = 2'b00;
      end
      write    = ($urandom_range(0, 3) == 0);
      expected = shadow_word(select, cfg, addr);
      port_access(write, select, cfg, addr, expected, rdata, waited);
      port_accesses++;
      if (waited > port_longest_wait) begin
        port_longest_wait = waited;
      end
      if (!write && rdata !== expected) begin
        port_errors++;
        report_error($sformatf("register read select %0d cfg %0d addr %0d returned a wrong word", select, cfg, addr));
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    traffic_busy = 1'b0;
  endtask

  // Read the vector file
  int    vectors;
  string keyword;

  task automatic read_matrix(output int cfg);
    void'($fscanf(vectors, "%d", cfg));
    for (int check = 0; check < 64; check++) begin
      void'($fscanf(vectors, "%h", shadow_row[cfg][check]));
    end
    for (int qubit = 0; qubit < 256; qubit++) begin
      void'($fscanf(vectors, "%h", shadow_column[cfg][qubit]));
    end
  endtask

  task automatic load_matrix(input int cfg);
    logic [255:0] rdata;
    int           waited;
    $display("load: matrix into configuration %0d", cfg);
    for (int check = 0; check < 64; check++) begin
      port_access(1'b1, SELECT_ROW, 1'(cfg), 8'(check), shadow_row[cfg][check], rdata, waited);
    end
    for (int qubit = 0; qubit < 256; qubit++) begin
      port_access(1'b1, SELECT_COLUMN, 1'(cfg), 8'(qubit), {192'd0, shadow_column[cfg][qubit]}, rdata, waited);
    end

    // Read back a sample of each form
    for (int sample = 0; sample < 16; sample++) begin
      port_access(1'b0, SELECT_ROW, 1'(cfg), 8'(sample * 4 + 3), '0, rdata, waited);
      if (rdata !== shadow_row[cfg][sample * 4 + 3]) begin
        report_error($sformatf("row %0d of configuration %0d reads back wrong", sample * 4 + 3, cfg));
      end
      port_access(1'b0, SELECT_COLUMN, 1'(cfg), 8'(sample * 16 + 5), '0, rdata, waited);
      if (rdata !== {192'd0, shadow_column[cfg][sample * 16 + 5]}) begin
        report_error($sformatf("column %0d of configuration %0d reads back wrong", sample * 16 + 5, cfg));
      end
    end
  endtask

  task automatic load_weights();
    logic [255:0] rdata;
    int           waited;
    $display("load: eight weight tables");
    for (int word = 0; word < 256; word++) begin
      void'($fscanf(vectors, "%h", shadow_weight[word]));
      port_access(1'b1, SELECT_WEIGHT, 1'b0, 8'(word), {224'd0, shadow_weight[word]}, rdata, waited);
    end
    for (int word = 0; word < 256; word += 37) begin
      port_access(1'b0, SELECT_WEIGHT, 1'b0, 8'(word), '0, rdata, waited);
      if (rdata !== {224'd0, shadow_weight[word]}) begin
        report_error($sformatf("weight word %0d reads back wrong", word));
      end
    end
  endtask

  // Run one decode from the start to the release
  int case_number = 0;

  task automatic run_case();
    string                  name;
    int                     cfg;
    int                     table_select;
    int                     cheap_weight;
    int                     slot;
    int                     patch;
    logic [63:0]            syndrome;
    logic [255:0]           erasure;
    int                     flag;
    int                     overflow;
    int                     count;
    int                     cycles;
    int                     latency;
    int                     columns;
    int                     rows;
    logic [255:0]           peeled;
    logic [ELIM_ROWS*6-1:0] row_check;
    logic [ELIM_ROWS-1:0]   row_residual;
    int                     order_length;
    int                     order [256];
    int                     start_cycle;
    int                     result_cycle;
    int                     stream_start;
    int                     seen;
    int                     errors_before;
    int                     stream_delay;
    string                  outcome;

    void'($fscanf(vectors, "%s %d %d %d %d %d", name, cfg, table_select, cheap_weight, slot, patch));
    void'($fscanf(vectors, "%h %h", syndrome, erasure));
    void'($fscanf(vectors, "%d %d %d %d %d %d %d", flag, overflow, count, cycles, latency, columns, rows));
    void'($fscanf(vectors, "%h %h %h %d", peeled, row_check, row_residual, order_length));
    for (int entry = 0; entry < order_length; entry++) begin
      void'($fscanf(vectors, "%h", order[entry]));
    end

    case_number++;
    errors_before = errors;

    // Start while the register port is busy
    while (!idle) begin
      @(negedge clk);
    end
    decoding = 1'b1;
    fork
      port_traffic();
    join_none
    lane_start         = 1'b1;
    start_syndrome     = syndrome;
    start_erasure      = erasure;
    start_cfg          = 1'(cfg);
    start_table        = 3'(table_select);
    start_cheap_weight = 4'(cheap_weight);
    start_slot         = 2'(slot);
    start_patch        = 4'(patch);
    start_cycle        = cycle;
    @(negedge clk);
    lane_start     = 1'b0;
    start_syndrome = 'x;
    start_erasure  = 'x;
    start_table    = 'x;

    // Expect the result exactly when the cycle count says
    while (!res_valid) begin
      if (idle) begin
        report_error("lane went idle without a result");
      end
      if (cycle - start_cycle > RESULT_TIMEOUT) begin
        $fatal(1, "case %0d: no result after %0d cycles", case_number, RESULT_TIMEOUT);
      end
      @(negedge clk);
    end
    result_cycle = cycle - start_cycle;
    if (result_cycle != latency) begin
      report_error($sformatf("result after %0d cycles, expected %0d (count %0d)", result_cycle, latency, count));
    end
    if (res_flag !== 1'(flag)) begin
      report_error($sformatf("flag %0d, expected %0d", res_flag, flag));
    end
    if (res_cycles !== 8'(cycles)) begin
      report_error($sformatf("cycle count %0d, expected %0d", res_cycles, cycles));
    end
    if (res_cfg !== 1'(cfg) || res_table !== 3'(table_select) || res_slot !== 2'(slot) || res_patch !== 4'(patch)) begin
      report_error("configuration, table, slot or patch not carried");
    end

    // Check the rest unless the lane overflowed, which leaves it undefined
    if (!overflow) begin
      if (res_columns !== 9'(columns)) begin
        report_error($sformatf("%0d leftover columns, expected %0d", res_columns, columns));
      end
      if (res_rows !== 7'(rows)) begin
        report_error($sformatf("%0d rows, expected %0d", res_rows, rows));
      end
      if (res_row_check !== row_check || res_row_residual !== row_residual) begin
        report_error("row list differs");
      end
      if (res_peeled !== peeled) begin
        report_error("peeled qubits differ");
      end

      // Stream the columns, from the first cycle of the result on
      stream_delay = case_number % 3;
      repeat (stream_delay) @(negedge clk);
      col_start    = 1'b1;
      stream_start = cycle;
      @(negedge clk);
      col_start = 1'b0;
      repeat (2) begin
        if (col_valid || col_end) begin
          report_error("column stream output before col_start plus three");
        end
        @(negedge clk);
      end
      seen = 0;
      forever begin
        if (cycle - stream_start != seen + 3) begin
          report_error("column stream is not one word a cycle");
        end
        if (seen < order_length) begin
          if (!col_valid || col_qubit !== 8'(order[seen]) || col_word !== shadow_column[cfg][order[seen]]) begin
            report_error($sformatf("column %0d: valid %0d qubit %0d, expected qubit %0d", seen, col_valid,
                                   col_qubit, order[seen]));
          end
          seen++;
        end else if (col_valid) begin
          report_error("column stream has an extra column");
        end
        if (col_end) begin
          break;
        end
        if (cycle - stream_start > order_length + 3) begin
          report_error("column stream has no end");
          break;
        end
        @(negedge clk);
      end
      if (seen != order_length) begin
        report_error($sformatf("column stream ended after %0d of %0d columns", seen, order_length));
      end
    end

    // Release and return to idle
    @(negedge clk);
    if (col_valid || col_end) begin
      report_error("column stream output after col_end");
    end
    if (!res_valid) begin
      report_error("result not held until release");
    end
    release_result = 1'b1;
    @(negedge clk);
    release_result = 1'b0;
    if (!idle || res_valid) begin
      report_error("lane not idle after release");
    end
    decoding = 1'b0;
    while (traffic_busy) begin
      @(negedge clk);
    end

    if (errors == errors_before) begin
      passed++;
      if (overflow) begin
        outcome = "overflow";
      end else begin
        outcome = $sformatf("%0d columns, %0d rows", res_columns, res_rows);
        if (flag) begin
          outcome = {outcome, ", flagged"};
        end
      end
      $display("case %0d %s: pass, cfg %0d, count %0d, result after %0d cycles, %s",
               case_number, name, cfg, count, result_cycle, outcome);
    end else begin
      failed++;
      $display("case %0d %s: FAIL, cfg %0d, count %0d", case_number, name, cfg, count);
    end
  endtask

  // Reset in the middle of a decode, then go on with the next cases
  task automatic reset_during_decode();
    int errors_before;
    errors_before = errors;
    $display("reset: in the middle of a decode");
    lane_start         = 1'b1;
    start_syndrome     = '1;
    start_erasure      = '1;
    start_cfg          = 1'b1;
    start_table        = 3'd0;
    start_cheap_weight = 4'd7;
    @(negedge clk);
    lane_start = 1'b0;
    repeat (12) @(negedge clk);
    if (idle) begin
      report_error("lane idle during a decode");
    end
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    if (!idle || res_valid || col_valid || col_end || mem_ack) begin
      report_error("lane not quiet after reset");
    end
    repeat (3) @(negedge clk);
    if (errors == errors_before) begin
      passed++;
      $display("reset: pass");
    end else begin
      failed++;
      $display("reset: FAIL");
    end
  endtask

  // Stop a hung test
  initial begin
    fork
      #2ms;
      wait (finished);
    join_any
    if (!finished) begin
      $fatal(1, "watchdog: the test did not finish");
    end
  end

  initial begin
    string path;
    int    cfg;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (!idle || res_valid) begin
      $fatal(1, "lane not idle after reset");
    end

    forever begin
      if ($fscanf(vectors, "%s", keyword) != 1) begin
        $fatal(1, "vector file ends without 'end'");
      end
      if (keyword == "end") begin
        break;
      end else if (keyword == "weights") begin
        load_weights();
      end else if (keyword == "matrix") begin
        read_matrix(cfg);
        load_matrix(cfg);
      end else if (keyword == "case") begin
        if (case_number == 20) begin
          reset_during_decode();
        end
        run_case();
      end else begin
        $fatal(1, "unknown vector keyword '%s'", keyword);
      end
    end

    $display("register port: %0d accesses during decodes, longest wait %0d cycles, %0d wrong reads",
             port_accesses, port_longest_wait, port_errors);
    if (errors != 0 && failed == 0) begin
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane unit test failed");
    end
    finished = 1'b1;
  end

endmodule

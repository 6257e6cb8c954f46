// Elimination array

module bodkin_elim #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       res_valid_x,
  input  logic                       res_flag_x,
  input  logic [8:0]                 res_columns_x,
  input  logic [7:0]                 res_cycles_x,
  input  logic [6:0]                 res_rows_x,
  input  logic [ELIM_ROWS*6-1:0]     res_row_check_x,
  input  logic [ELIM_ROWS-1:0]       res_row_residual_x,
  input  logic [255:0]               res_peeled_x,
  output logic                       release_x,
  output logic                       col_start_x,
  input  logic                       col_valid_x,
  input  logic [7:0]                 col_qubit_x,
  input  logic [63:0]                col_word_x,
  input  logic                       col_end_x,

  input  logic                       res_valid_z,
  input  logic                       res_flag_z,
  input  logic [8:0]                 res_columns_z,
  input  logic [7:0]                 res_cycles_z,
  input  logic [6:0]                 res_rows_z,
  input  logic [ELIM_ROWS*6-1:0]     res_row_check_z,
  input  logic [ELIM_ROWS-1:0]       res_row_residual_z,
  input  logic [255:0]               res_peeled_z,
  output logic                       release_z,
  output logic                       col_start_z,
  input  logic                       col_valid_z,
  input  logic [7:0]                 col_qubit_z,
  input  logic [63:0]                col_word_z,
  input  logic                       col_end_z,

  input  logic                       res_cfg,
  input  logic [2:0]                 res_table,
  input  logic [1:0]                 res_slot,
  input  logic [3:0]                 res_patch,

  output logic                       asm_valid,
  output logic                       asm_flag,
  output logic                       asm_fallback,
  output logic [255:0]               asm_peeled_x,
  output logic [255:0]               asm_peeled_z,
  output logic [ELIM_ROWS-1:0]       asm_hit,
  output logic [ELIM_ROWS*9-1:0]     asm_qubit,
  output logic [1:0]                 asm_slot,
  output logic [3:0]                 asm_patch,

  output logic                       pass_done,
  output logic                       pass_cfg,
  output logic [2:0]                 pass_table
);

  localparam int N = ELIM_ROWS;
  localparam int COUNT_BITS = $clog2(ELIM_ROWS + 1);
  localparam int GROW_CAP = 220 - ELIM_ROWS - (ELIM_ROWS + 5) / 6;

  // Decide the hand-over
  logic                  busy;
  logic                  draining_x;
  logic                  draining_z;
  logic                  handover;
  logic [7:0]            row_total;
  logic [9:0]            column_total;
  logic [7:0]            later_cycles;
  logic [10:0]           budget_total;
  logic                  flagged;
  logic                  pass;
  logic                  start_x;
  logic                  start_z;

  assign handover = res_valid_x & res_valid_z & ~busy & ~draining_x & ~draining_z;
  assign row_total = {1'b0, res_rows_x} + {1'b0, res_rows_z};
  assign column_total = {1'b0, res_columns_x} + {1'b0, res_columns_z};
  assign later_cycles = (res_cycles_x > res_cycles_z) ? res_cycles_x : res_cycles_z;
  assign budget_total = {3'b000, later_cycles} + {column_total, 1'b0};

  // Flag a decode whose lanes and array together would pass the cycle budget
  assign flagged = res_flag_x | res_flag_z | (row_total > 8'(N)) | (column_total > 10'(N))
                 | (budget_total > 11'(GROW_CAP));
  assign pass = ~flagged & (column_total != 10'd0);
  assign start_x = pass & (res_columns_x != 9'd0);
  assign start_z = pass & (res_columns_z != 9'd0);

  // Sequence the pass
  logic                  skip_done;
  logic [1:0]            load_wait;
  logic                  load_shift;
  logic [COUNT_BITS-1:0] shifts_left;
  logic                  active;
  logic                  xor_phase;
  logic [COUNT_BITS-1:0] columns_left;
  logic                  columns_pending;
  logic                  step_xor;
  logic                  pass_end;
  logic                  shift_enable;
  logic                  row_enable;
  (* keep *) logic       step_enable;

  // Nothing reads this register in the A stepping. It is kept for the stop term of the B stepping.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic       unpivoted_syndrome_zero;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  unpivoted_syndrome_zero_next;

  assign step_enable = active & columns_pending;
  assign step_xor = xor_phase & step_enable;
  assign pass_end = active & ~step_enable;
  assign shift_enable = load_shift | step_xor;
  assign row_enable = handover | shift_enable;

  // Hold the array from hand-over to result
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (handover) begin
      busy <= 1'b1;
    end else if (asm_valid) begin
      busy <= 1'b0;
    end
  end

  // Finish a skipped pass in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      skip_done <= 1'b0;
    end else begin
      skip_done <= handover & ~pass;
    end
  end

  // Wait out the read latency, then shift in one column a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      load_wait <= 2'b00;
    end else begin
      load_wait <= {load_wait[0], handover & pass};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_shift <= 1'b0;
    end else if (load_wait[1]) begin
      load_shift <= 1'b1;
    end else if (shifts_left == '0) begin
      load_shift <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait[1]) begin
      shifts_left <= COUNT_BITS'(N - 1);
    end else if (load_shift) begin
      shifts_left <= shifts_left - 1'b1;
    end
  end

  // Step through the loaded columns
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load_shift && shifts_left == '0) begin
      active <= 1'b1;
    end else if (pass_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xor_phase <= 1'b0;
    end else begin
      xor_phase <= step_enable & ~xor_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      columns_left <= column_total[COUNT_BITS-1:0];
    end else if (step_xor) begin
      columns_left <= columns_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      columns_pending <= 1'b0;
    end else if (handover) begin
      columns_pending <= pass;
    end else if (step_xor) begin
      columns_pending <= columns_left != COUNT_BITS'(1);
    end
  end

  // Update after every search cycle and after the last XOR cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      unpivoted_syndrome_zero <= 1'b0;
    end else if (handover) begin
      unpivoted_syndrome_zero <= 1'b0;
    end else if (active && (!xor_phase || !step_enable)) begin
      unpivoted_syndrome_zero <= unpivoted_syndrome_zero_next;
    end
  end

  // Start the X stream at once and the Z stream right behind it
  logic                  z_waiting;
  logic [COUNT_BITS-1:0] z_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      z_waiting <= 1'b0;
    end else if (handover) begin
      z_waiting <= start_x & start_z;
    end else if (z_delay == '0) begin
      z_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      z_delay <= res_columns_x[COUNT_BITS-1:0] - 1'b1;
    end else if (z_waiting) begin
      z_delay <= z_delay - 1'b1;
    end
  end

  assign col_start_x = handover & start_x;
  assign col_start_z = (handover & start_z & ~start_x) | (z_waiting & (z_delay == '0));

  // Track each lane from hand-over to release
  logic streaming_x;
  logic streaming_z;
  logic release_next_x;
  logic release_next_z;
  logic pending_x;
  logic pending_z;
  logic pending_next_x;
  logic pending_next_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming_x <= 1'b0;
    end else if (col_start_x) begin
      streaming_x <= 1'b1;
    end else if (col_end_x) begin
      streaming_x <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming_z <= 1'b0;
    end else if (col_start_z) begin
      streaming_z <= 1'b1;
    end else if (col_end_z) begin
      streaming_z <= 1'b0;
    end
  end

  assign release_next_x = (handover & ~start_x) | (streaming_x & col_end_x);
  assign release_next_z = (handover & ~start_z) | (streaming_z & col_end_z);
  assign pending_next_x = (pending_x | handover) & ~release_next_x;
  assign pending_next_z = (pending_z | handover) & ~release_next_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_x <= 1'b0;
      release_z <= 1'b0;
      pending_x <= 1'b0;
      pending_z <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      release_x <= release_next_x;
      release_z <= release_next_z;
      pending_x <= pending_next_x;
      pending_z <= pending_next_z;
      pass_done <= (release_next_x | release_next_z) & ~pending_next_x & ~pending_next_z;
    end
  end

  // Hold off the next hand-over until a released lane drops its result
  always_ff @(posedge clk) begin
    if (reset) begin
      draining_x <= 1'b0;
    end else if (release_x) begin
      draining_x <= 1'b1;
    end else if (!res_valid_x) begin
      draining_x <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      draining_z <= 1'b0;
    end else if (release_z) begin
      draining_z <= 1'b1;
    end else if (!res_valid_z) begin
      draining_z <= 1'b0;
    end
  end

  // Map the lane lists onto array rows
  logic [N-1:0]          from_x;
  logic [N-1:0]          from_z;
  logic [N-1:0][5:0]     check_in;
  logic [N-1:0]          residual_in;

  for (genvar row = 0; row < N; row++) begin : g_map
    assign from_x[row] = res_rows_x > 7'(row);
    assign from_z[row] = res_rows_z > 7'(N - 1 - row);
    assign check_in[row] = from_x[row] ? res_row_check_x[row*6 +: 6] : res_row_check_z[(N-1-row)*6 +: 6];
    assign residual_in[row] = (from_x[row] & res_row_residual_x[row]) | (from_z[row] & res_row_residual_z[N-1-row]);
  end

  // Take the lane results at hand-over
  logic                  result_clk;
  logic                  early_flag;
  logic                  fallback;
  logic [N-1:0]          row_is_x;
  logic [N-1:0]          row_is_z;
  logic [N-1:0][5:0]     row_check;

  bodkin_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    asm_peeled_x <= res_peeled_x;
    asm_peeled_z <= res_peeled_z;
    asm_slot <= res_slot;
    asm_patch <= res_patch;
    pass_cfg <= res_cfg;
    pass_table <= res_table;
    early_flag <= flagged;
    fallback <= pass;
    row_is_x <= from_x;
    row_is_z <= from_z;
    row_check <= check_in;
  end

  // Merge the two column streams
  // The Z stream always follows the X stream, so a register that turns to Z with its first column
  // steers the word. The late col_valid inputs then meet only the last gate before the rows.
  logic [1:0]            z_start_delay;
  logic                  z_selected;
  logic [63:0]           column_word;
  logic [8:0]            column_entry;
  logic [N-1:0]          column_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      z_start_delay <= 2'b00;
      z_selected <= 1'b0;
    end else begin
      z_start_delay <= {z_start_delay[0], col_start_z};
      z_selected <= (z_selected & ~handover) | z_start_delay[1];
    end
  end

  assign column_word = z_selected ? col_word_z : col_word_x;
  assign column_entry = {z_selected, z_selected ? col_qubit_z : col_qubit_x};
  assign column_enable = (row_is_x & {N{col_valid_x}}) | (row_is_z & {N{col_valid_z}});

  // Shift the column qubits with the window
  logic                  list_clk;
  logic [N-1:0][8:0]     column_qubit;

  bodkin_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    column_qubit <= {column_entry, column_qubit[N-1:1]};
  end

  // Build the array rows
  logic [N-1:0][N-1:0]   coefficients;
  logic [N-1:0]          residual;
  logic [N-1:0]          pivoted;
  logic [N-1:0][8:0]     qubit;
  logic [N-1:0]          pivot_select;
  logic [N-1:1]          pivot_coefficients;
  logic                  pivot_residual;
  logic [N-1:0]          candidates;

  for (genvar row = 0; row < N; row++) begin : g_row
    bodkin_elim_row #(
      .ELIM_ROWS (N)
    ) u_row (
      .clk                (clk),
      .scan_en            (scan_en),
      .row_enable         (row_enable),
      .handover           (handover),
      .load_residual      (residual_in[row]),
      .check              (row_check[row]),
      .column_enable      (column_enable[row]),
      .column_word        (column_word),
      .xor_phase          (xor_phase),
      .pivot_select       (pivot_select[row]),
      .pivot_coefficients (pivot_coefficients),
      .pivot_residual     (pivot_residual),
      .head_qubit         (column_qubit[0]),
      .coefficients       (coefficients[row]),
      .residual           (residual[row]),
      .pivoted            (pivoted[row]),
      .qubit              (qubit[row])
    );

    assign candidates[row] = coefficients[row][0] & ~pivoted[row];
  end

  // Search for the pivot
  bodkin_elim_pivot #(
    .ELIM_ROWS (N)
  ) u_pivot (
    .clk                (clk),
    .scan_en            (scan_en),
    .search             (active & ~xor_phase),
    .candidates         (candidates),
    .coefficients       (coefficients),
    .residuals          (residual),
    .pivot_select       (pivot_select),
    .pivot_coefficients (pivot_coefficients),
    .pivot_residual     (pivot_residual)
  );

  // Present the result to assembly
  assign unpivoted_syndrome_zero_next = ~|(residual & ~pivoted);
  assign asm_valid = pass_end | skip_done;
  // Take the flag from the register's last update, which assembly captures at the same edge
  assign asm_flag = early_flag | (fallback & ~unpivoted_syndrome_zero_next);
  assign asm_fallback = fallback;
  assign asm_hit = residual & pivoted;
  assign asm_qubit = qubit;

  // Start the checks once reset has acted, since the state before it is arbitrary
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check the column stream protocol
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(col_valid_x && col_valid_z));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !col_valid_x || (streaming_x && load_shift && !z_selected));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !col_valid_z || (streaming_z && load_shift && z_selected));

endmodule

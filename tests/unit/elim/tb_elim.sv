// Elimination array unit testbench

module tb_elim #(
  parameter int ELIM_ROWS = 48,
  parameter int DECODES = 1500
);

  localparam int N = ELIM_ROWS;
  localparam int RING = 8;
  localparam int STORED_COLUMNS = 64;
  localparam int WATCHDOG = 4 * ELIM_ROWS + 200;

  // Case kinds
  localparam int SMALL_CONSISTENT = 0;
  localparam int SMALL_RANDOM = 1;
  localparam int FULL_CONSISTENT = 2;
  localparam int FULL_RANDOM = 3;
  localparam int FEW_ROWS = 4;
  localparam int ZERO_TAIL = 5;
  localparam int ZERO_COLUMNS = 6;
  localparam int ROW_OVERFLOW = 7;
  localparam int COLUMN_OVERFLOW = 8;
  localparam int LANE_FLAG = 9;
  localparam int MEDIUM = 10;
  localparam int ONE_LANE = 11;
  localparam int KINDS = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  // Lane side of the interface, index 0 for X and 1 for Z
  logic              res_valid [2];
  logic              res_flag [2];
  logic [8:0]        res_columns [2];
  logic [6:0]        res_rows [2];
  logic [N*6-1:0]    res_row_check [2];
  logic [N-1:0]      res_row_residual [2];
  logic [255:0]      res_peeled [2];
  logic              lane_release [2];
  logic              col_start [2];
  logic              col_valid [2];
  logic [7:0]        col_qubit [2];
  logic [63:0]       col_word [2];
  logic              col_end [2];
  logic              res_cfg;
  logic [2:0]        res_table;
  logic [1:0]        res_slot;
  logic [3:0]        res_patch;

  // Assembly side
  logic              asm_valid;
  logic              asm_flag;
  logic              asm_fallback;
  logic [255:0]      asm_peeled_x;
  logic [255:0]      asm_peeled_z;
  logic [N-1:0]      asm_hit;
  logic [N*9-1:0]    asm_qubit;
  logic [1:0]        asm_slot;
  logic [3:0]        asm_patch;
  logic              pass_done;
  logic              pass_cfg;
  logic [2:0]        pass_table;

  bodkin_elim #(
    .ELIM_ROWS (N)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .res_valid_x        (res_valid[0]),
    .res_flag_x         (res_flag[0]),
    .res_columns_x      (res_columns[0]),
    .res_rows_x         (res_rows[0]),
    .res_row_check_x    (res_row_check[0]),
    .res_row_residual_x (res_row_residual[0]),
    .res_peeled_x       (res_peeled[0]),
    .release_x          (lane_release[0]),
    .col_start_x        (col_start[0]),
    .col_valid_x        (col_valid[0]),
    .col_qubit_x        (col_qubit[0]),
    .col_word_x         (col_word[0]),
    .col_end_x          (col_end[0]),
    .res_valid_z        (res_valid[1]),
    .res_flag_z         (res_flag[1]),
    .res_columns_z      (res_columns[1]),
    .res_rows_z         (res_rows[1]),
    .res_row_check_z    (res_row_check[1]),
    .res_row_residual_z (res_row_residual[1]),
    .res_peeled_z       (res_peeled[1]),
    .release_z          (lane_release[1]),
    .col_start_z        (col_start[1]),
    .col_valid_z        (col_valid[1]),
    .col_qubit_z        (col_qubit[1]),
    .col_word_z         (col_word[1]),
    .col_end_z          (col_end[1]),
    .res_cfg            (res_cfg),
    .res_table          (res_table),
    .res_slot           (res_slot),
    .res_patch          (res_patch),
    .asm_valid          (asm_valid),
    .asm_flag           (asm_flag),
    .asm_fallback       (asm_fallback),
    .asm_peeled_x       (asm_peeled_x),
    .asm_peeled_z       (asm_peeled_z),
    .asm_hit            (asm_hit),
    .asm_qubit          (asm_qubit),
    .asm_slot           (asm_slot),
    .asm_patch          (asm_patch),
    .pass_done          (pass_done),
    .pass_cfg           (pass_cfg),
    .pass_table         (pass_table)
  );

  // Random numbers, xorshift64
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  // Density in sixteenths: 1, 2, 4, 8 or 12
  function automatic logic [63:0] random_word(int density);
    logic [63:0] word;
    word = random64();
    case (density)
      0: word = word & random64() & random64() & random64();
      1: word = word & random64() & random64();
      2: word = word & random64();
      4: word = word | random64();
      default: word = word;
    endcase
    return word;
  endfunction

  // Lane contents of each decode in flight
  int                lane_rows [RING][2];
  logic [5:0]        lane_check [RING][2][N];
  logic              lane_residual [RING][2][N];
  int                lane_columns [RING][2];
  logic [7:0]        lane_qubit [RING][2][STORED_COLUMNS];
  logic [63:0]       lane_word [RING][2][STORED_COLUMNS];
  logic [255:0]      lane_peeled [RING][2];
  logic              lane_flag [RING][2];
  int                lane_present [RING][2];
  int                case_kind [RING];
  logic              case_cfg [RING];
  logic [2:0]        case_table [RING];
  logic [1:0]        case_slot [RING];
  logic [3:0]        case_patch [RING];

  // Expected result and the system it came from
  logic              expect_pass [RING];
  logic              expect_flag [RING];
  logic [N-1:0]      expect_pivoted [RING];
  logic [N-1:0]      expect_hit [RING];
  logic [8:0]        expect_qubit [RING][N];
  int                expect_pivots [RING];
  logic [N-1:0]      system_rows [RING][N];
  logic [N-1:0]      system_residual [RING];
  logic [8:0]        system_column [RING][N];
  int                system_columns [RING];

  // Events seen at the lanes
  int                seen_col_start [RING][2];
  int                seen_release [RING][2];
  int                seen_pass_done [RING];
  int                count_col_start [RING][2];
  int                count_pass_done [RING];

  // Lane state
  logic              lane_armed [2];
  int                lane_decode [2];
  int                present_cycle [2];
  logic              streaming [2];
  int                drop_wait [2];
  int                stream_first [2];

  // Score
  int                passed = 0;
  int                failed = 0;
  int                errors = 0;
  int                errors_judged = 0;
  int                reported = 0;
  int                results_seen = 0;
  int                kind_count [KINDS];
  int                count_passes = 0;
  int                count_inconsistent = 0;
  int                count_solved = 0;
  int                count_early_stop = 0;
  int                count_full = 0;
  int                full_occupancy = -1;
  int                longest_occupancy = 0;
  int                last_result_cycle = -1;
  int                step_cycles = 0;
  logic              syndrome_zero_seen = 1'b0;
  logic              previous_step_enable = 1'b0;
  int                final_check_cycle = -1;
  logic              final_register_expect = 1'b0;

  task automatic fail(string message);
    errors++;
    if (reported < 20) begin
      $display("FAIL cycle %0d, result %0d: %s", cycle, results_seen, message);
      reported++;
    end
  endtask

  // Fill the lane tables of one decode
  task automatic make_case(int decode, int kind);
    int slot;
    int rows [2];
    int columns [2];
    int stored_rows;
    int density;
    int zero_from;
    logic consistent;
    logic [5:0] checks [64];
    logic [7:0] qubits [256];
    logic [N-1:0] solution;
    int swap_index;
    logic [7:0] swap_qubit;
    logic [5:0] swap_check;

    slot = decode % RING;
    density = random_range(0, 4);
    consistent = random_range(0, 1) == 1;
    zero_from = N;

    // Choose the sizes of the kind
    case (kind)
      SMALL_CONSISTENT, SMALL_RANDOM: begin
        rows[0] = random_range(0, 6);
        rows[1] = random_range(0, 6);
        columns[0] = random_range(0, 6);
        columns[1] = random_range(columns[0] == 0 ? 1 : 0, 6);
        consistent = kind == SMALL_CONSISTENT;
      end
      FULL_CONSISTENT, FULL_RANDOM: begin
        rows[0] = random_range(0, N);
        rows[1] = N - rows[0];
        columns[0] = random_range(0, N);
        columns[1] = N - columns[0];
        consistent = kind == FULL_CONSISTENT;
        density = random_range(1, 3);
      end
      FEW_ROWS: begin
        rows[0] = random_range(0, 3);
        rows[1] = random_range(rows[0] == 0 ? 1 : 0, 3);
        columns[0] = random_range(N / 4, N / 2);
        columns[1] = random_range(N / 4, N - columns[0]);
      end
      ZERO_TAIL: begin
        rows[0] = random_range(4, N / 2);
        rows[1] = random_range(4, N / 2);
        columns[0] = random_range(2, N / 2);
        columns[1] = random_range(2, N / 2);
        zero_from = random_range(1, columns[0] + columns[1] - 1);
        density = random_range(2, 4);
      end
      ZERO_COLUMNS: begin
        rows[0] = random_range(0, N / 2);
        rows[1] = random_range(0, N / 2);
        columns[0] = 0;
        columns[1] = 0;
      end
      ROW_OVERFLOW: begin
        rows[0] = random_range(0, 64);
        rows[1] = random_range(N + 1 - rows[0] > 0 ? N + 1 - rows[0] : 0, 64);
        columns[0] = random_range(0, N / 2);
        columns[1] = random_range(0, N / 2);
      end
      COLUMN_OVERFLOW: begin
        rows[0] = random_range(0, N / 2);
        rows[1] = random_range(0, N / 2);
        columns[0] = random_range(0, 256);
        columns[1] = random_range(N + 1 - columns[0] > 0 ? N + 1 - columns[0] : 0, 256);
      end
      ONE_LANE: begin
        swap_index = random_range(0, 1);
        rows[swap_index] = random_range(1, N);
        rows[1 - swap_index] = 0;
        columns[swap_index] = random_range(1, N);
        columns[1 - swap_index] = 0;
      end
      default: begin
        rows[0] = random_range(0, N / 2);
        rows[1] = random_range(0, N - rows[0]);
        columns[0] = random_range(0, N / 2);
        columns[1] = random_range(columns[0] == 0 ? 1 : 0, N - columns[0]);
      end
    endcase

    case_kind[slot] = kind;
    case_cfg[slot] = random_range(0, 1) == 1;
    case_table[slot] = 3'(random_range(0, 7));
    case_slot[slot] = 2'(random_range(0, 3));
    case_patch[slot] = 4'(random_range(0, 15));

    for (int lane = 0; lane < 2; lane++) begin
      lane_rows[slot][lane] = rows[lane];
      lane_columns[slot][lane] = columns[lane];
      lane_flag[slot][lane] = 1'b0;
      lane_peeled[slot][lane] = {random64(), random64(), random64(), random64()};

      // Draw distinct checks and qubits
      for (int index = 0; index < 64; index++) begin
        checks[index] = 6'(index);
      end
      for (int index = 0; index < 256; index++) begin
        qubits[index] = 8'(index);
      end
      for (int index = 63; index > 0; index--) begin
        swap_index = random_range(0, index);
        swap_check = checks[index];
        checks[index] = checks[swap_index];
        checks[swap_index] = swap_check;
      end
      for (int index = 255; index > 0; index--) begin
        swap_index = random_range(0, index);
        swap_qubit = qubits[index];
        qubits[index] = qubits[swap_index];
        qubits[swap_index] = swap_qubit;
      end

      stored_rows = rows[lane] < N ? rows[lane] : N;
      for (int row = 0; row < N; row++) begin
        lane_check[slot][lane][row] = row < stored_rows ? checks[row] : 6'd0;
        lane_residual[slot][lane][row] = row < stored_rows ? random_range(0, 1) == 1 : 1'b0;
      end
      for (int column = 0; column < STORED_COLUMNS; column++) begin
        lane_qubit[slot][lane][column] = qubits[column];
        lane_word[slot][lane][column] = random_word(density);
      end
    end

    if (kind == LANE_FLAG) begin
      lane_flag[slot][random_range(0, 1)] = 1'b1;
    end

    // Clear the tail columns at every listed check
    if (kind == ZERO_TAIL) begin
      for (int column = zero_from; column < columns[0] + columns[1]; column++) begin
        for (int row = 0; row < N; row++) begin
          if (column < columns[0]) begin
            if (row < rows[0]) begin
              lane_word[slot][0][column][lane_check[slot][0][row]] = 1'b0;
            end
          end else if (row < rows[1]) begin
            lane_word[slot][1][column - columns[0]][lane_check[slot][1][row]] = 1'b0;
          end
        end
      end
    end

    build_system(slot);

    // Make the residuals a syndrome of some solution
    if (consistent) begin
      for (int column = 0; column < N; column++) begin
        solution[column] = column < system_columns[slot] && random_range(0, 1) == 1;
      end
      for (int row = 0; row < N; row++) begin
        system_residual[slot][row] = ^(system_rows[slot][row] & solution);
        if (row < lane_rows[slot][0]) begin
          lane_residual[slot][0][row] = system_residual[slot][row];
        end else if (N - 1 - row < lane_rows[slot][1]) begin
          lane_residual[slot][1][N - 1 - row] = system_residual[slot][row];
        end
      end
    end

    reference(slot);
  endtask

  // Build the array rows and columns as the specification loads them
  task automatic build_system(int slot);
    int columns_x;
    int total;
    int column_lane;
    int column_index;
    int row_lane;
    int entry;

    columns_x = lane_columns[slot][0];
    total = lane_columns[slot][0] + lane_columns[slot][1];
    system_columns[slot] = total <= N ? total : 0;

    for (int row = 0; row < N; row++) begin
      system_rows[slot][row] = '0;
      system_residual[slot][row] = 1'b0;
      row_lane = -1;
      entry = 0;
      if (row < lane_rows[slot][0]) begin
        row_lane = 0;
        entry = row;
      end else if (N - 1 - row < lane_rows[slot][1]) begin
        row_lane = 1;
        entry = N - 1 - row;
      end
      if (row_lane >= 0) begin
        system_residual[slot][row] = lane_residual[slot][row_lane][entry];
      end
      for (int column = 0; column < system_columns[slot]; column++) begin
        column_lane = column < columns_x ? 0 : 1;
        column_index = column < columns_x ? column : column - columns_x;
        system_column[slot][column] = {column_lane == 1, lane_qubit[slot][column_lane][column_index]};
        if (row_lane == column_lane) begin
          system_rows[slot][row][column] = lane_word[slot][column_lane][column_index][lane_check[slot][row_lane][entry]];
        end
      end
    end
  endtask

  // Eliminate in load order, with the lowest unpivoted row as pivot
  task automatic reference(int slot);
    logic [N-1:0] rows [N];
    logic [N-1:0] residual;
    logic flagged;
    int pivot;

    flagged = lane_flag[slot][0] | lane_flag[slot][1]
            | (lane_rows[slot][0] + lane_rows[slot][1] > N)
            | (lane_columns[slot][0] + lane_columns[slot][1] > N);
    expect_pass[slot] = !flagged && lane_columns[slot][0] + lane_columns[slot][1] != 0;
    expect_pivoted[slot] = '0;
    expect_pivots[slot] = 0;
    rows = system_rows[slot];
    residual = system_residual[slot];

    if (expect_pass[slot]) begin
      for (int column = 0; column < system_columns[slot]; column++) begin
        pivot = -1;
        for (int row = N - 1; row >= 0; row--) begin
          if (!expect_pivoted[slot][row] && rows[row][column]) begin
            pivot = row;
          end
        end
        if (pivot >= 0) begin
          for (int row = 0; row < N; row++) begin
            if (row != pivot && rows[row][column]) begin
              rows[row] = rows[row] ^ rows[pivot];
              residual[row] = residual[row] ^ residual[pivot];
            end
          end
          expect_pivoted[slot][pivot] = 1'b1;
          expect_qubit[slot][pivot] = system_column[slot][column];
          expect_pivots[slot]++;
        end
      end
      flagged = |(residual & ~expect_pivoted[slot]);
    end

    expect_flag[slot] = flagged;
    expect_hit[slot] = expect_pass[slot] ? residual & expect_pivoted[slot] : '0;
  endtask

  // Find the rank over GF(2), eliminating from the highest row down
  function automatic int rank_of(logic [N:0] matrix [N]);
    logic [N:0] rows [N];
    logic [N-1:0] used;
    int rank;
    int pivot;

    rows = matrix;
    used = '0;
    rank = 0;
    for (int column = N; column >= 0; column--) begin
      pivot = -1;
      for (int row = 0; row < N; row++) begin
        if (!used[row] && rows[row][column]) begin
          pivot = row;
        end
      end
      if (pivot >= 0) begin
        used[pivot] = 1'b1;
        rank++;
        for (int row = 0; row < N; row++) begin
          if (row != pivot && rows[row][column]) begin
            rows[row] = rows[row] ^ rows[pivot];
          end
        end
      end
    end
    return rank;
  endfunction

  // Check the array's answer against the system itself
  task automatic check_solution(int slot);
    logic [N-1:0] solution;
    logic [N:0] plain [N];
    logic [N:0] augmented [N];
    int column;

    if (!asm_flag) begin
      solution = '0;
      for (int row = 0; row < N; row++) begin
        if (asm_hit[row]) begin
          column = -1;
          for (int index = 0; index < system_columns[slot]; index++) begin
            if (system_column[slot][index] == asm_qubit[row*9 +: 9]) begin
              column = index;
            end
          end
          if (column < 0) begin
            fail($sformatf("row %0d hits qubit %h, which is no column", row, asm_qubit[row*9 +: 9]));
          end else begin
            solution[column] = 1'b1;
          end
        end
      end
      for (int row = 0; row < N; row++) begin
        if ((^(system_rows[slot][row] & solution)) != system_residual[slot][row]) begin
          fail($sformatf("solution misses the residual of row %0d", row));
        end
      end
      count_solved++;
    end else begin
      for (int row = 0; row < N; row++) begin
        plain[row] = {1'b0, system_rows[slot][row]};
        augmented[row] = {system_residual[slot][row], system_rows[slot][row]};
      end
      if (rank_of(plain) == rank_of(augmented)) begin
        fail("flagged a consistent system");
      end
      count_inconsistent++;
    end
  endtask

  // Present each lane's result and column stream
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(posedge clk) begin
      int slot;
      int index;

      slot = lane_decode[lane] % RING;

      if (lane_armed[lane] && !res_valid[lane] && cycle + 1 == present_cycle[lane]) begin
        res_valid[lane] <= 1'b1;
      end

      // Drop the result one to three cycles after the release
      if (lane_release[lane]) begin
        if (!res_valid[lane] || drop_wait[lane] >= 0) begin
          fail($sformatf("release of lane %0d without a result", lane));
        end
        if (streaming[lane]) begin
          fail($sformatf("lane %0d released during its stream", lane));
        end
        drop_wait[lane] <= random_range(0, 3) == 0 ? random_range(1, 2) : 0;
      end
      if (drop_wait[lane] > 0) begin
        drop_wait[lane] <= drop_wait[lane] - 1;
      end
      if (drop_wait[lane] == 0) begin
        res_valid[lane] <= 1'b0;
        lane_armed[lane] <= 1'b0;
        drop_wait[lane] <= -1;
      end

      if (col_start[lane]) begin
        if (!res_valid[lane]) begin
          fail($sformatf("column start of lane %0d without a result", lane));
        end
        streaming[lane] <= 1'b1;
        stream_first[lane] <= cycle + 3;
      end

      // Drive junk between columns
      col_valid[lane] <= 1'b0;
      col_end[lane] <= 1'b0;
      col_qubit[lane] <= 8'(random64());
      col_word[lane] <= random64();
      if (streaming[lane] && cycle + 1 >= stream_first[lane]) begin
        index = cycle + 1 - stream_first[lane];
        if (lane_columns[slot][lane] == 0) begin
          col_end[lane] <= 1'b1;
          streaming[lane] <= 1'b0;
        end else begin
          col_valid[lane] <= 1'b1;
          col_qubit[lane] <= lane_qubit[slot][lane][index];
          col_word[lane] <= lane_word[slot][lane][index];
          if (index == lane_columns[slot][lane] - 1) begin
            col_end[lane] <= 1'b1;
            streaming[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Drive the result of the decode that each lane holds
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      res_flag[lane] = lane_flag[lane_decode[lane] % RING][lane];
      res_columns[lane] = 9'(lane_columns[lane_decode[lane] % RING][lane]);
      res_rows[lane] = 7'(lane_rows[lane_decode[lane] % RING][lane]);
      res_peeled[lane] = lane_peeled[lane_decode[lane] % RING][lane];
      for (int row = 0; row < N; row++) begin
        res_row_check[lane][row*6 +: 6] = lane_check[lane_decode[lane] % RING][lane][row];
        res_row_residual[lane][row] = lane_residual[lane_decode[lane] % RING][lane][row];
      end
    end
    res_cfg = case_cfg[lane_decode[0] % RING];
    res_table = case_table[lane_decode[0] % RING];
    res_slot = case_slot[lane_decode[0] % RING];
    res_patch = case_patch[lane_decode[0] % RING];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record lane events in the middle of each cycle
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (col_start[lane]) begin
        seen_col_start[lane_decode[lane] % RING][lane] = cycle;
        count_col_start[lane_decode[lane] % RING][lane]++;
      end
      if (lane_release[lane]) begin
        seen_release[lane_decode[lane] % RING][lane] = cycle;
      end
    end

    // Credit pass done to the decode that both lanes still hold
    if (pass_done) begin
      seen_pass_done[lane_decode[0] % RING] = cycle;
      count_pass_done[lane_decode[0] % RING]++;
      if (pass_cfg != case_cfg[lane_decode[0] % RING] || pass_table != case_table[lane_decode[0] % RING]) begin
        fail("pass_cfg or pass_table differs");
      end
    end
  end

  // Watch the two nets that the B stepping taps
  always @(negedge clk) begin
    if (!reset) begin
      if (dut.step_enable) begin
        step_cycles++;
      end
      if (dut.step_enable && !previous_step_enable && dut.unpivoted_syndrome_zero) begin
        fail("unpivoted_syndrome_zero is set when the steps begin");
      end
      if (dut.step_enable && syndrome_zero_seen && !dut.unpivoted_syndrome_zero) begin
        fail("unpivoted_syndrome_zero fell within a pass");
      end
      if (dut.step_enable && dut.unpivoted_syndrome_zero) begin
        syndrome_zero_seen = 1'b1;
      end
      if (cycle == final_check_cycle && dut.unpivoted_syndrome_zero != final_register_expect) begin
        fail("unpivoted_syndrome_zero after the last update differs from the flag");
      end
      previous_step_enable = dut.step_enable;
    end
  end

  // Compare every result with the reference
  always @(negedge clk) begin
    int slot;
    int handover;
    int columns;
    int columns_x;
    int expect_release [2];
    int occupancy;
    int expect_occupancy;
    int expect_steps;

    if (asm_valid) begin
      slot = results_seen % RING;
      columns = lane_columns[slot][0] + lane_columns[slot][1];
      columns_x = lane_columns[slot][0];

      // Compare the flag, the fallback and the copied fields
      if (asm_flag != expect_flag[slot]) begin
        fail($sformatf("flag %0d, expected %0d", asm_flag, expect_flag[slot]));
      end
      if (asm_fallback != expect_pass[slot]) begin
        fail($sformatf("fallback %0d, expected %0d", asm_fallback, expect_pass[slot]));
      end
      if (asm_peeled_x != lane_peeled[slot][0] || asm_peeled_z != lane_peeled[slot][1]) begin
        fail("peeled bits differ");
      end
      if (asm_slot != case_slot[slot] || asm_patch != case_patch[slot]) begin
        fail("slot or patch differs");
      end

      // Compare the rows
      if (asm_hit != expect_hit[slot]) begin
        fail($sformatf("hit %h, expected %h", asm_hit, expect_hit[slot]));
      end
      for (int row = 0; row < N; row++) begin
        if (expect_pivoted[slot][row] && asm_qubit[row*9 +: 9] != expect_qubit[slot][row]) begin
          fail($sformatf("row %0d qubit %h, expected %h", row, asm_qubit[row*9 +: 9], expect_qubit[slot][row]));
        end
      end
      if (expect_pass[slot]) begin
        check_solution(slot);
      end

      // Count the cycles
      handover = lane_present[slot][0] > lane_present[slot][1] ? lane_present[slot][0] : lane_present[slot][1];
      if (last_result_cycle + 1 > handover) begin
        handover = last_result_cycle + 1;
      end
      occupancy = cycle - handover + 1;
      expect_occupancy = expect_pass[slot] ? N + 2 * columns + 4 : 2;
      expect_steps = expect_pass[slot] ? 2 * columns : 0;
      if (occupancy != expect_occupancy) begin
        fail($sformatf("occupancy %0d cycles, expected %0d", occupancy, expect_occupancy));
      end
      if (step_cycles != expect_steps) begin
        fail($sformatf("step_enable high for %0d cycles, expected %0d", step_cycles, expect_steps));
      end
      if (occupancy > longest_occupancy) begin
        longest_occupancy = occupancy;
      end
      if (expect_pass[slot] && columns == N) begin
        full_occupancy = occupancy;
        count_full++;
      end

      // Time the column starts, releases and pass done
      if (expect_pass[slot]) begin
        expect_release[0] = columns_x > 0 ? handover + 3 + columns_x : handover + 1;
        expect_release[1] = lane_columns[slot][1] > 0 ? handover + 3 + columns : handover + 1;
        if (count_col_start[slot][0] != (columns_x > 0 ? 1 : 0)
            || (columns_x > 0 && seen_col_start[slot][0] != handover)) begin
          fail($sformatf("X stream start at %0d, expected at %0d", seen_col_start[slot][0], handover));
        end
        if (count_col_start[slot][1] != (lane_columns[slot][1] > 0 ? 1 : 0)
            || (lane_columns[slot][1] > 0 && seen_col_start[slot][1] != handover + columns_x)) begin
          fail($sformatf("Z stream start at %0d, expected at %0d", seen_col_start[slot][1], handover + columns_x));
        end
      end else begin
        expect_release[0] = handover + 1;
        expect_release[1] = handover + 1;
        if (count_col_start[slot][0] != 0 || count_col_start[slot][1] != 0) begin
          fail("stream started without a pass");
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (seen_release[slot][lane] != expect_release[lane]) begin
          fail($sformatf("lane %0d release at %0d, expected at %0d", lane, seen_release[slot][lane], expect_release[lane]));
        end
      end
      if (count_pass_done[slot] != 1
          || seen_pass_done[slot] != (expect_release[0] > expect_release[1] ? expect_release[0] : expect_release[1])) begin
        fail($sformatf("%0d pass_done pulses, last at %0d", count_pass_done[slot], seen_pass_done[slot]));
      end

      // Coverage
      kind_count[case_kind[slot]]++;
      if (expect_pass[slot]) begin
        count_passes++;
        if (expect_pivots[slot] < columns) begin
          count_early_stop++;
        end
        final_check_cycle = cycle + 1;
        final_register_expect = !expect_flag[slot];
      end

      // Judge the result with every error since the one before
      if (errors == errors_judged) begin
        passed++;
      end else begin
        failed++;
      end
      errors_judged = errors;
      results_seen++;
      last_result_cycle = cycle;
      step_cycles = 0;
      syndrome_zero_seen = 1'b0;

      if (results_seen % 250 == 0) begin
        $display("%0d of %0d decodes checked, %0d failed, cycle %0d", results_seen, DECODES, failed, cycle);
      end
    end
  end

  // Pick the kind of each decode, with every kind once at the start
  function automatic int pick_kind(int decode);
    if (decode < KINDS) begin
      return decode;
    end
    return random_range(0, KINDS - 1);
  endfunction

  initial begin
    int delay;
    int slot;
    int idle_cycles;
    longint unsigned seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 64'hD6E8_FEB8_6659_FD93);
    end
    $display("elimination array test, ELIM_ROWS %0d, %0d decodes", N, DECODES);

    for (int lane = 0; lane < 2; lane++) begin
      res_valid[lane] = 1'b0;
      lane_armed[lane] = 1'b0;
      lane_decode[lane] = 0;
      streaming[lane] = 1'b0;
      drop_wait[lane] = -1;
      col_valid[lane] = 1'b0;
      col_end[lane] = 1'b0;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int decode = 0; decode < DECODES; decode++) begin
      // Wait until both lanes are idle
      idle_cycles = 0;
      @(negedge clk);
      while (lane_armed[0] || lane_armed[1] || res_valid[0] || res_valid[1]) begin
        @(negedge clk);
        idle_cycles++;
        if (idle_cycles > WATCHDOG) begin
          $display("FAIL lanes never released, decode %0d", decode);
          $fatal(1, "elimination array test stalled");
        end
      end
      if (decode - results_seen >= RING - 2) begin
        $fatal(1, "results fall behind the lanes");
      end

      // Hand both lanes a new result
      slot = decode % RING;
      make_case(decode, pick_kind(decode));
      for (int lane = 0; lane < 2; lane++) begin
        count_col_start[slot][lane] = 0;
        seen_col_start[slot][lane] = -1;
        seen_release[slot][lane] = -1;
        delay = random_range(0, 3) == 0 ? random_range(0, 40) : random_range(0, 2);
        lane_present[slot][lane] = cycle + 1 + delay;
        present_cycle[lane] = cycle + 1 + delay;
        lane_decode[lane] = decode;
        lane_armed[lane] = 1'b1;
      end
      count_pass_done[slot] = 0;
      seen_pass_done[slot] = -1;
    end

    // Drain the last results
    idle_cycles = 0;
    while (results_seen < DECODES) begin
      @(negedge clk);
      idle_cycles++;
      if (idle_cycles > 2 * WATCHDOG) begin
        $display("FAIL %0d results missing", DECODES - results_seen);
        failed += DECODES - results_seen;
        break;
      end
    end

    $display("passes %0d (solved %0d, inconsistent %0d, pivoting stopped early %0d, full loads %0d)",
             count_passes, count_solved, count_inconsistent, count_early_stop, count_full);
    $display("kinds: small consistent %0d, small random %0d, full consistent %0d, full random %0d, few rows %0d, zero tail %0d",
             kind_count[SMALL_CONSISTENT], kind_count[SMALL_RANDOM], kind_count[FULL_CONSISTENT],
             kind_count[FULL_RANDOM], kind_count[FEW_ROWS], kind_count[ZERO_TAIL]);
    $display("kinds: zero columns %0d, row overflow %0d, column overflow %0d, lane flag %0d, medium %0d, one lane %0d",
             kind_count[ZERO_COLUMNS], kind_count[ROW_OVERFLOW], kind_count[COLUMN_OVERFLOW],
             kind_count[LANE_FLAG], kind_count[MEDIUM], kind_count[ONE_LANE]);
    $display("occupancy at a full load %0d cycles (limit %0d), longest %0d", full_occupancy, 3 * N + 4, longest_occupancy);

    if (count_full == 0 || full_occupancy > 3 * N + 4 || longest_occupancy > 3 * N + 4) begin
      $display("FAIL occupancy of a full load not measured or over %0d cycles", 3 * N + 4);
      failed++;
    end
    if (count_solved == 0 || count_inconsistent == 0 || count_early_stop == 0) begin
      $display("FAIL a class of pass was never exercised");
      failed++;
    end

    // Count errors after the last result as one more failure
    if (errors != errors_judged) begin
      $display("FAIL %0d errors after the last result", errors - errors_judged);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "elimination array test failed");
    end
    $finish;
  end

endmodule

// Peeling sweeps

module bodkin_peel #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                   clk,
  input  logic                   scan_en,

  // Sequencing
  input  logic                   start,
  input  logic                   sweep_start,

  // Check visit
  input  logic                   visit,
  input  logic [5:0]             visit_check,
  input  logic                   visit_syndrome,
  input  logic [255:0]           row_word,
  input  logic [255:0]           support,
  input  logic [63:0]            touched,

  output logic                   resolve,
  output logic                   progress,
  output logic [63:0]            pending,
  output logic                   pending_any,
  output logic                   inconsistent,
  output logic [255:0]           peeled,
  output logic [6:0]             rows,
  output logic [ELIM_ROWS*6-1:0] row_check,
  output logic [ELIM_ROWS-1:0]   row_residual
);

  logic [255:0] unresolved;
  logic         none_left;
  logic         several_left;
  logic         residual;
  logic [63:0]  done;
  logic         peeled_clk;
  logic         list_clk;

  // Find the check's unresolved support and its residual parity
  assign unresolved = row_word & support;
  assign residual   = visit_syndrome ^ (^(row_word & peeled));

  bodkin_lane_single #(
    .INDEX_BITS (8)
  ) u_single (
    .bits (unresolved),
    .none (none_left),
    .many (several_left)
  );

  assign resolve = visit & ~none_left & ~several_left;
  assign pending = touched & ~done;

  // Clock the resolved ones only on visits
  bodkin_clock_gate u_peeled_gate (
    .clk         (clk),
    .enable      (start | visit),
    .test_enable (scan_en),
    .gated_clk   (peeled_clk)
  );

  // Set the resolved qubit when the check's parity is odd
  always_ff @(posedge peeled_clk) begin
    if (start) begin
      peeled <= '0;
    end else if (resolve && residual) begin
      peeled <= peeled | unresolved;
    end
  end

  // Mark done checks and flag a residual
  logic [63:0] visit_mask;
  logic        others_any;

  always_comb begin
    for (int check = 0; check < 64; check++) begin
      visit_mask[check] = (visit_check == 6'(check));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      done <= '0;
    end else if (visit && none_left) begin
      done <= done | visit_mask;
    end
  end

  // Note checks left for the next sweep. Only the last step waits for the
  // visit, and the flag is read only at a hand-over, so the clear is left out.
  assign others_any = |(pending & ~visit_mask);

  always_ff @(posedge clk) begin
    pending_any <= (visit && none_left) ? others_any : |pending;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      inconsistent <= 1'b0;
    end else if (visit && none_left && residual) begin
      inconsistent <= 1'b1;
    end
  end

  // Note progress in the current sweep
  always_ff @(posedge clk) begin
    if (start || sweep_start) begin
      progress <= 1'b0;
    end else if (resolve) begin
      progress <= 1'b1;
    end
  end

  // Clock the row list only on visits and clears
  bodkin_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (start | sweep_start | visit),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Append in visit order, counting but not keeping entries past ELIM_ROWS
  always_ff @(posedge list_clk) begin
    if (start || sweep_start) begin
      rows         <= '0;
      row_check    <= '0;
      row_residual <= '0;
    end else if (visit && several_left) begin
      rows <= rows + 7'd1;
      for (int entry = 0; entry < ELIM_ROWS; entry++) begin
        if (rows == 7'(entry)) begin
          row_check[entry*6 +: 6] <= visit_check;
          row_residual[entry]     <= residual;
        end
      end
    end
  end

endmodule

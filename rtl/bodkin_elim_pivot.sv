// Elimination pivot search

module bodkin_elim_pivot #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           search,
  input  logic [ELIM_ROWS-1:0]           candidates,
  input  logic [ELIM_ROWS*ELIM_ROWS-1:0] coefficients,
  input  logic [ELIM_ROWS-1:0]           residuals,
  output logic [ELIM_ROWS-1:0]           pivot_select,
  output logic [ELIM_ROWS-1:1]           pivot_coefficients,
  output logic                           pivot_residual
);

  localparam int LEVELS = $clog2(ELIM_ROWS);

  logic                                  pivot_clk;
  logic [LEVELS:0][ELIM_ROWS-1:0]        below;
  logic [ELIM_ROWS-1:0]                  lowest;
  logic [ELIM_ROWS-1:1][ELIM_ROWS-1:0]   column;
  logic [ELIM_ROWS-1:1]                  selected;

  bodkin_clock_gate u_gate (
    .clk         (clk),
    .enable      (search),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  // Find any candidate below each row, in log depth
  assign below[0] = {candidates[ELIM_ROWS-2:0], 1'b0};
  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign below[level + 1] = below[level] | (below[level] << (1 << level));
  end

  assign lowest = candidates & ~below[LEVELS];

  // Select the pivot row
  for (genvar position = 1; position < ELIM_ROWS; position++) begin : g_select
    for (genvar row = 0; row < ELIM_ROWS; row++) begin : g_row
      assign column[position][row] = coefficients[row * ELIM_ROWS + position];
    end
    assign selected[position] = |(lowest & column[position]);
  end

  // Register the pivot and a copy of its row
  always_ff @(posedge pivot_clk) begin
    pivot_select <= lowest;
    pivot_coefficients <= selected;
    pivot_residual <= |(lowest & residuals);
  end

endmodule

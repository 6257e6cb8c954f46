// Elimination array row

module bodkin_elim_row #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 row_enable,
  input  logic                 handover,
  input  logic                 load_residual,
  input  logic [5:0]           check,
  input  logic                 column_enable,
  input  logic [63:0]          column_word,
  input  logic                 xor_phase,
  input  logic                 pivot_select,
  input  logic [ELIM_ROWS-1:1] pivot_coefficients,
  input  logic                 pivot_residual,
  input  logic [8:0]           head_qubit,
  output logic [ELIM_ROWS-1:0] coefficients,
  output logic                 residual,
  output logic                 pivoted,
  output logic [8:0]           qubit
);

  logic row_clk;
  logic eliminate;
  logic column_bit;
  logic take_pivot;

  bodkin_clock_gate u_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  assign eliminate = xor_phase & coefficients[0] & ~pivot_select;
  assign take_pivot = xor_phase & pivot_select;
  assign column_bit = column_enable & column_word[check];

  // Shift the window and fold in the pivot row
  always_ff @(posedge row_clk) begin
    for (int position = 0; position < ELIM_ROWS - 1; position++) begin
      coefficients[position] <= coefficients[position + 1] ^ (eliminate & pivot_coefficients[position + 1]);
    end
    coefficients[ELIM_ROWS - 1] <= column_bit;
  end

  // Update the residual and the pivot mark
  always_ff @(posedge row_clk) begin
    if (handover) begin
      residual <= load_residual;
      pivoted <= 1'b0;
    end else begin
      residual <= residual ^ (eliminate & pivot_residual);
      pivoted <= pivoted | take_pivot;
    end
  end

  // Record the pivot column's qubit
  always_ff @(posedge row_clk) begin
    if (take_pivot) begin
      qubit <= head_qubit;
    end
  end

endmodule

// Decode counter

module bodkin_assemble_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        increment,
  output logic [31:0] count
);

  // Keep the carry into the upper half in a flop, so that no carry runs
  // through all 32 bits in one cycle
  logic low_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      count    <= 32'd0;
      low_full <= 1'b0;
    end else if (increment) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full    <= (count[15:0] == 16'hFFFE);
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule

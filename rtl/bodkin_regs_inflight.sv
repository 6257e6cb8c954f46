// In-flight round count

module bodkin_regs_inflight #(
  parameter int WIDTH = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic add,
  input  logic drop,
  input  logic done,
  output logic active
);

  logic [WIDTH-1:0] count;

  // Count starts less drops and ends, all three in one cycle if they meet
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(add) - WIDTH'(drop) - WIDTH'(done);
    end
  end

  assign active = count != '0;

  // Start the checks once reset has acted, since the state before it is arbitrary
  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check that no round ends without a start
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (count != '0 || !(drop || done) || (add && !(drop && done)));
    end
  end

endmodule

// Lane hold-time property

module job_wait_lane_check #(
  parameter int ELIM_ROWS = 32,
  parameter int HOLD_EXTRA = 0
) (
  input logic       clk,
  input logic       reset,
  input logic       lane_start,
  input logic       idle,
  input logic       res_valid,
  input logic [7:0] res_cycles,
  input logic       col_start,
  input logic       weight_valid1,
  input logic       lane_release
);

  localparam int GROW_CAP = 220 - ELIM_ROWS - (ELIM_ROWS + 5) / 6;
  localparam int HOLD_BY = GROW_CAP - 2 + HOLD_EXTRA;

  // Start from a reset
  logic first = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset) armed <= 1'b1;
  end

  always_comb begin
    if (first) assume (reset);
  end

  // Drive the lane as ingest and the array do
  always_comb begin
    if (!first) begin
      assume (!lane_start || idle);
      assume (!lane_release || res_valid);
      assume (!col_start || (res_valid && !weight_valid1));
    end
  end

  // Count the cycles from the start to the result
  logic       counting = 1'b0;
  logic [8:0] elapsed = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      elapsed  <= '0;
    end else if (lane_start) begin
      counting <= 1'b1;
      elapsed  <= 9'd1;
    end else if (counting && !res_valid) begin
      elapsed  <= elapsed + 9'd1;
    end else begin
      counting <= 1'b0;
    end
  end

  // Hold a result by HOLD_BY cycles after the start. The count that the array's budget check
  // reads is the hold time plus two, except for a lane that waits out the 35-cycle result floor.
  always_comb begin
    if (armed && counting) begin
      result_in_time: assert (res_valid || elapsed < 9'(HOLD_BY));
      if (res_valid) begin
        count_matches: assert (elapsed + 9'd2 == ((res_cycles > 8'd35) ? 9'(res_cycles) : 9'd35));
      end
    end
  end

endmodule

bind bodkin_lane job_wait_lane_check #(
  .ELIM_ROWS  (ELIM_ROWS),
  .HOLD_EXTRA (`JOB_WAIT_HOLD_EXTRA)
) u_job_wait_check (
  .clk           (clk),
  .reset         (reset),
  .lane_start    (lane_start),
  .idle          (idle),
  .res_valid     (res_valid),
  .res_cycles    (res_cycles),
  .col_start     (col_start),
  .weight_valid1 (weight_valid1),
  .lane_release  (\release )
);

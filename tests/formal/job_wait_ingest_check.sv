// Ingest job wait property

module job_wait_ingest_check #(
  parameter int ELIM_ROWS = 32,
  parameter int LANE_EXTRA = 0
) (
  input logic       clk,
  input logic       reset,
  input logic       lane_start,
  input logic       lane_idle_x,
  input logic       lane_idle_z,
  input logic       job_wait
);

  // The specification's lane hold of 223 - S cycles counts from the cycle after the last beat,
  // and the lanes turn busy four cycles after that beat, so each stays busy for at most 220 - S
  // cycles after its start
  localparam int SLICES = (ELIM_ROWS + 5) / 6;
  localparam int LANE_BUSY = 220 - SLICES + LANE_EXTRA;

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

  // Let a lane be busy only after a start, and only for LANE_BUSY cycles
  logic [8:0] busy_left = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_left <= '0;
    end else if (lane_start) begin
      busy_left <= 9'(LANE_BUSY);
    end else if (busy_left != '0) begin
      busy_left <= busy_left - 9'd1;
    end
  end

  always_comb begin
    if (!first) begin
      assume (lane_idle_x || busy_left != '0);
      assume (lane_idle_z || busy_left != '0);
    end
  end

  // Never wait for the lanes
  always_comb begin
    if (armed) begin
      job_wait_low: assert (!job_wait);
    end
  end

endmodule

bind bodkin_ingest job_wait_ingest_check #(
  .ELIM_ROWS  (ELIM_ROWS),
  .LANE_EXTRA (`JOB_WAIT_LANE_EXTRA)
) u_job_wait_check (
  .clk         (clk),
  .reset       (reset),
  .lane_start  (lane_start),
  .lane_idle_x (lane_idle_x),
  .lane_idle_z (lane_idle_z),
  .job_wait    (job_wait)
);

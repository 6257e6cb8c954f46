// Ingest job wait check

module job_wait_check #(
  parameter int ELIM_ROWS = 32,
  parameter int REPORT_LIMIT = 8
) (
  input logic clk,
  input logic reset,
  input logic frame_done,
  input logic job_wait,
  input logic lane_start,
  input logic lane_idle_x,
  input logic lane_idle_z
);

  timeunit 1ns;
  timeprecision 1ps;

  // The specification's lane hold, counted from the cycle after a lane start
  localparam int SLICES = (ELIM_ROWS + 5) / 6;
  localparam int LANE_BUSY = 220 - SLICES;
  localparam int PACING = 224 - SLICES;

  string  path;
  bit     armed = 1'b0;
  longint cycles = 0;
  longint frames = 0;
  longint starts = 0;
  longint wait_cycles = 0;
  longint errors = 0;
  longint busy_x = 0;
  longint busy_z = 0;
  longint busy_max = 0;
  longint since_frame = -1;
  longint gap_min = -1;

  initial begin
    string full;
    int    cut;

    // Name the ingest unit, not the checker inside it
    full = $sformatf("%m");
    cut = full.len();
    for (int i = full.len() - 1; i >= 0; i--) begin
      if (full[i] == ".") begin
        cut = i;
        break;
      end
    end
    path = full.substr(0, cut - 1);
  end

  task automatic report(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) $display("JOB WAIT ERROR %s at %0.3f ns: %s", path, $realtime, what);
    if (errors == REPORT_LIMIT + 1) $display("JOB WAIT ERROR %s: further errors are counted only", path);
  endtask

  // Judge each cycle once reset has acted, since the state before it is unknown
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed = 1'b1;
      busy_x = 0;
      busy_z = 0;
      since_frame = -1;
    end else if (armed) begin
      cycles++;

      if (job_wait !== 1'b0) begin
        wait_cycles++;
        report($sformatf("job_wait is %b", job_wait));
      end

      // Measure the pacing of the last beats
      if (since_frame >= 0) since_frame++;
      if (frame_done === 1'b1) begin
        frames++;
        if (since_frame >= 0 && (gap_min < 0 || since_frame < gap_min)) gap_min = since_frame;
        if (since_frame >= 0 && since_frame < PACING) begin
          report($sformatf("last beats %0d cycles apart, under %0d", since_frame, PACING));
        end
        since_frame = 0;
      end

      // Measure how long each lane stays busy after its start
      if (lane_idle_x !== 1'b1) busy_x++;
      else busy_x = 0;
      if (lane_idle_z !== 1'b1) busy_z++;
      else busy_z = 0;
      if (busy_x > busy_max) busy_max = busy_x;
      if (busy_z > busy_max) busy_max = busy_z;
      if (busy_x == LANE_BUSY + 1 || busy_z == LANE_BUSY + 1) begin
        report($sformatf("a lane is busy for more than %0d cycles", LANE_BUSY));
      end
      if (lane_start === 1'b1) starts++;
    end
  end

  // Close the run with one line
  final begin
    if (!armed) begin
      $display("JOB WAIT ERROR %s: reset never reached the ingest unit", path);
      errors++;
    end
    $display("JOB WAIT CHECK %s cycles %0d frames %0d starts %0d last_beat_gap_min %0d lane_busy_max %0d bound %0d job_wait %0d errors %0d",
             path, cycles, frames, starts, gap_min, busy_max, LANE_BUSY, wait_cycles, errors);
  end

endmodule

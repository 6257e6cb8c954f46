// Job wait check on the ingest unit

bind bodkin_ingest job_wait_check #(
  .ELIM_ROWS (ELIM_ROWS)
) u_job_wait_check (
  .clk         (clk),
  .reset       (reset),
  .frame_done  (frame_done),
  .job_wait    (job_wait),
  .lane_start  (lane_start),
  .lane_idle_x (lane_idle_x),
  .lane_idle_z (lane_idle_z)
);

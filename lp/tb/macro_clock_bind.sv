// Macro clock checks on the wrappers

bind bodkin_ram_64x256 macro_clock_check #(.PIN("clk")) u_clock_check (
  .clk    (clk),
  .access (ce),
  .pin    (u_macro.clk)
);

bind bodkin_ram_256x64 macro_clock_check #(.PIN("clk")) u_clock_check (
  .clk    (clk),
  .access (ce),
  .pin    (u_macro.clk)
);

bind bodkin_ram_256x32 macro_clock_check #(.PIN("clk")) u_clock_check (
  .clk    (clk),
  .access (ce),
  .pin    (u_macro.clk)
);

bind bodkin_regfile_64x64 macro_clock_check #(.PIN("wclk")) u_write_clock_check (
  .clk    (clk),
  .access (wen),
  .pin    (u_macro.wclk)
);

bind bodkin_regfile_64x64 macro_clock_check #(.PIN("rclk")) u_read_clock_check (
  .clk    (clk),
  .access (ren),
  .pin    (u_macro.rclk)
);

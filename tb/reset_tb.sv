// Reset state of the control outputs

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLK_PERIOD_PS = 1111;
  localparam int REG_PERIOD_PS = 10000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 80;
  localparam int REG_CHECK_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rd_ready;
  logic         pf_valid;
  logic [63:0]  pf_data;
  logic [3:0]   pf_patch;
  logic         pf_basis;
  logic         pf_last;
  logic         pf_flag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Idle inputs
  bodkin_dec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rd_valid  (1'b0),
    .rd_ready  (rd_ready),
    .rd_data   (128'd0),
    .rd_patch  (4'd0),
    .rd_last   (1'b0),
    .pf_valid  (pf_valid),
    .pf_ready  (1'b1),
    .pf_data   (pf_data),
    .pf_patch  (pf_patch),
    .pf_basis  (pf_basis),
    .pf_last   (pf_last),
    .pf_flag   (pf_flag),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_PS / 2000.0);
      clk = ~clk;
    end
  end

  // Start reg_clk off the clk grid so the two never share an edge
  initial begin
    #3.7;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS / 2000.0);
    end
  end

  int checks = 0;
  int failures = 0;
  logic core_released = 1'b0;
  logic reg_released = 1'b0;

  // Count a check and report a miss
  task automatic expect_bit(string name, logic value, logic expected, string domain, int cycle);
    checks++;
    if (value !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s cycle %0d: %s is %b, expected %b", domain, cycle, name, value, expected);
      end
    end
  endtask

  task automatic expect_known(string name, logic value, string domain, int cycle);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s cycle %0d: %s is %b, expected 0 or 1", domain, cycle, name, value);
      end
    end
  endtask

  task automatic expect_word(string name, logic [31:0] value, logic [31:0] expected, string domain, int cycle);
    checks++;
    if (value !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s cycle %0d: %s is %h, expected %h", domain, cycle, name, value, expected);
      end
    end
  endtask

  // Sample the clk outputs half a cycle after each rising edge
  // pf_data, pf_patch, pf_basis and pf_flag are loaded only with a beat and
  // have no reset, so they stay unknown here and are not checked. Once the
  // chains are stitched, scan_out is the QN of each chain's last flop, which
  // has no reset, so a routed netlist is run without the scan_out check.
  int core_cycle = 0;

  always @(negedge clk) begin
    if (core_released) begin
      core_cycle++;
      expect_bit("rd_ready", rd_ready, 1'b0, "clk", core_cycle);
      expect_bit("pf_valid", pf_valid, 1'b0, "clk", core_cycle);
      expect_known("pf_last", pf_last, "clk", core_cycle);
`ifndef STITCHED_SCAN
      expect_word("scan_out", {16'd0, scan_out}, 32'd0, "clk", core_cycle);
`endif
    end
  end

  // Sample the reg_clk outputs half a cycle after each rising edge
  int reg_cycle = 0;

  always @(negedge reg_clk) begin
    if (reg_released) begin
      reg_cycle++;
      expect_bit("reg_ack", reg_ack, 1'b0, "reg_clk", reg_cycle);
      expect_word("reg_rdata", reg_rdata, 32'd0, "reg_clk", reg_cycle);
    end
  end

  // Apply both resets with the clocks running
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("[reset] rst_n and reg_rst_n low from time 0");
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    $display("[reset] %0d reg_clk and at least %0d clk cycles in reset at %0t", REG_RESET_CYCLES,
             CORE_RESET_CYCLES, $realtime);

    // Release both away from their clock edges
    // rst_n is held until the register front end has been reset, because a
    // core that leaves reset first takes the front end's unknown request as an
    // access, and the netlist then shows rd_ready unknown.
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("[reset] reg_rst_n released at %0t", $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("[reset] rst_n released at %0t", $realtime);

    // Idle with no traffic
    wait (core_cycle >= CORE_CHECK_CYCLES && reg_cycle >= REG_CHECK_CYCLES);
    $display("[reset] %0d clk and %0d reg_clk cycles checked", core_cycle, reg_cycle);

    if (checks == 0) begin
      $display("RESET FAIL: no check was made");
    end else if (failures > 0) begin
      $display("RESET FAIL: %0d of %0d checks failed", failures, checks);
    end else begin
      $display("RESET PASS: %0d checks", checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $display("RESET FAIL: watchdog at %0t, %0d checks", $realtime, checks);
    $finish;
  end

endmodule

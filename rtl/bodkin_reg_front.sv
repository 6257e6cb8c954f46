// Register port front end

module bodkin_reg_front (
  input  logic        reg_clk,
  input  logic        front_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_async,
  output logic        write_async,
  output logic [15:0] addr_async,
  output logic [31:0] wdata_async,
  input  logic        ack_core,
  input  logic [31:0] rdata_core
);

  logic ack_synced;
  logic reset_settled;
  logic request_start;
  logic request_finish;
  logic ack_release;

  // Synchronize the core acknowledge
  bodkin_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (reg_clk),
    .d   (ack_core),
    .q   (ack_synced)
  );

  // Wait one cycle after reset
  // An acknowledge that the core raised just before it saw the request fall
  // can still be in the first synchronizer stage when a one-cycle reset ends.
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      reset_settled <= 1'b0;
    end else begin
      reset_settled <= 1'b1;
    end
  end

  // Handshake steps
  assign request_start  = reg_req & ~req_async & ~reg_ack & ~ack_synced & reset_settled;
  assign request_finish = req_async & ack_synced;
  assign ack_release    = reg_ack & ~reg_req;

  // Hold the access for the core
  // Nothing is loaded in reset, because the core may still be sampling the
  // previous access in the cycles after the request is withdrawn.
  always_ff @(posedge reg_clk) begin
    if (request_start & ~front_reset) begin
      write_async <= reg_write;
      addr_async  <= reg_addr;
      wdata_async <= reg_wdata;
    end
  end

  // Raise the request until the core acknowledges
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      req_async <= 1'b0;
    end else if (request_start) begin
      req_async <= 1'b1;
    end else if (request_finish) begin
      req_async <= 1'b0;
    end
  end

  // Return the acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (request_finish) begin
      reg_ack   <= 1'b1;
      reg_rdata <= write_async ? '0 : rdata_core;
    end else if (ack_release) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule

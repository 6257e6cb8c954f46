// Correction port stand-in

module regs_corr_model #(
  parameter int SEED = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         corr_req,
  input  logic         corr_basis,
  input  logic [5:0]   corr_addr,
  output logic         corr_ack,
  output logic [255:0] corr_rdata,
  input  int           busy_percent,
  input  logic         hold_busy,
  input  logic         assembly_write,
  input  logic         assembly_basis,
  input  logic [5:0]   assembly_entry,
  input  logic [255:0] assembly_word
);

  // Correction macros of both bases, read by the testbench
  logic [255:0] correction [2][64];

  int           reads;
  int           errors;

  logic [1:0]   stage;
  logic [255:0] macro_out;
  int           burst_left;
  logic         output_use;
  logic         grant;

  logic         held_req;
  logic         held_basis;
  logic [5:0]   held_addr;
  logic         acked;
  logic         owned;
  int           withdrawals;

  // Fill the macros
  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    for (int basis = 0; basis < 2; basis++) begin
      for (int entry = 0; entry < 64; entry++) begin
        for (int piece = 0; piece < 8; piece++) begin
          correction[basis][entry][32 * piece +: 32] = $urandom;
        end
      end
    end
    reads = 0;
    errors = 0;
    withdrawals = 0;
    burst_left = 0;
  end

  // Occupy the macros with output reads in bursts
  always @(posedge clk) begin
    if (burst_left > 0) begin
      burst_left <= burst_left - 1;
    end else if (busy_percent > 0 && int'($urandom_range(99)) < busy_percent) begin
      burst_left <= int'($urandom_range(12, 1));
    end
  end

  // Assembly writes first, then output reads, then the register port
  assign output_use = hold_busy | (burst_left > 0);
  assign grant      = corr_req & (stage == 2'd0) & ~output_use & ~assembly_write & ~reset;

  always @(posedge clk) begin
    if (assembly_write) begin
      correction[assembly_basis][assembly_entry] <= assembly_word;
    end
  end

  // Read the macro, register the word, then acknowledge
  always @(posedge clk) begin
    if (reset) begin
      stage    <= 2'd0;
      corr_ack <= 1'b0;
    end else begin
      corr_ack <= 1'b0;
      if (grant) begin
        stage     <= 2'd1;
        reads     <= reads + 1;
        macro_out <= correction[corr_basis][corr_addr];
      end else if (stage == 2'd1) begin
        stage      <= 2'd2;
        corr_ack   <= 1'b1;
        corr_rdata <= macro_out;
      end else if (stage == 2'd2) begin
        stage <= 2'd0;
      end
    end
  end

  // Check the request protocol
  always @(posedge clk) begin
    held_req <= corr_req & ~reset;
    if (reset) begin
      acked <= 1'b0;
    end else if (corr_req & ~held_req) begin
      held_basis <= corr_basis;
      held_addr  <= corr_addr;
      acked      <= 1'b0;
    end else if (corr_req & held_req) begin
      if (acked) begin
        $display("ERROR %m: request still up a cycle after its acknowledge");
        errors <= errors + 1;
      end
      if (corr_basis != held_basis || corr_addr != held_addr) begin
        $display("ERROR %m: request fields changed while the request was up");
        errors <= errors + 1;
      end
      acked <= acked | corr_ack;
    end else if (~corr_req & held_req & ~acked) begin
      withdrawals <= withdrawals + 1;
    end
  end

  // Check that an acknowledge goes only to the request that was granted
  always @(posedge clk) begin
    if (reset | ~corr_req) begin
      owned <= 1'b0;
    end else if (grant) begin
      owned <= 1'b1;
    end
    if (~reset & corr_req & corr_ack & ~owned) begin
      $display("ERROR %m: acknowledge of a withdrawn request taken by the next one");
      errors <= errors + 1;
    end
  end

endmodule

// Lane request port stand-in

module regs_lane_model #(
  parameter int SEED = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [1:0]   mem_select,
  input  logic         mem_cfg,
  input  logic [7:0]   mem_addr,
  input  logic [255:0] mem_wdata,
  output logic         mem_ack,
  output logic [255:0] mem_rdata,
  input  int           busy_percent,
  input  logic         hold_busy
);

  // Macro contents, read and compared by the testbench
  logic [255:0] row_word [2][64];
  logic [63:0]  column_word [2][256];
  logic [31:0]  weight_word [256];

  int           writes;
  int           reads;
  int           errors;

  logic [1:0]   stage;
  logic [255:0] macro_out;
  int           burst_left;
  logic         decode_use;
  logic         grant;

  logic         held_req;
  logic         held_write;
  logic [1:0]   held_select;
  logic         held_cfg;
  logic [7:0]   held_addr;
  logic [255:0] held_wdata;
  logic         acked;
  logic         owned;
  int           withdrawals;

  // Fill the macros
  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    for (int cfg = 0; cfg < 2; cfg++) begin
      for (int check = 0; check < 64; check++) begin
        for (int piece = 0; piece < 8; piece++) begin
          row_word[cfg][check][32 * piece +: 32] = $urandom;
        end
      end
      for (int qubit = 0; qubit < 256; qubit++) begin
        column_word[cfg][qubit] = {$urandom, $urandom};
      end
    end
    for (int word = 0; word < 256; word++) begin
      weight_word[word] = $urandom;
    end
    writes = 0;
    reads = 0;
    errors = 0;
    withdrawals = 0;
    burst_left = 0;
  end

  // Occupy the macros in bursts, as a decode would
  always @(posedge clk) begin
    if (burst_left > 0) begin
      burst_left <= burst_left - 1;
    end else if (busy_percent > 0 && int'($urandom_range(99)) < busy_percent) begin
      burst_left <= int'($urandom_range(40, 1));
    end
  end

  assign decode_use = hold_busy | (burst_left > 0);
  assign grant      = mem_req & (stage == 2'd0) & ~decode_use & ~reset;

  // Access the macro, register the word at the channel mouth, then acknowledge
  always @(posedge clk) begin
    if (reset) begin
      stage   <= 2'd0;
      mem_ack <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      if (grant) begin
        stage <= 2'd1;
        if (mem_write) begin
          writes <= writes + 1;
          case (mem_select)
            2'd0: row_word[mem_cfg][mem_addr[5:0]] <= mem_wdata;
            2'd1: column_word[mem_cfg][mem_addr] <= mem_wdata[63:0];
            default: weight_word[mem_addr] <= mem_wdata[31:0];
          endcase
        end else begin
          reads <= reads + 1;
          case (mem_select)
            2'd0: macro_out <= row_word[mem_cfg][mem_addr[5:0]];
            2'd1: macro_out <= {192'd0, column_word[mem_cfg][mem_addr]};
            default: macro_out <= {224'd0, weight_word[mem_addr]};
          endcase
        end
      end else if (stage == 2'd1) begin
        stage     <= 2'd2;
        mem_ack   <= 1'b1;
        mem_rdata <= macro_out;
      end else if (stage == 2'd2) begin
        stage <= 2'd0;
      end
    end
  end

  // Check the request protocol
  always @(posedge clk) begin
    held_req <= mem_req & ~reset;
    if (reset) begin
      acked <= 1'b0;
    end else if (mem_req & ~held_req) begin
      held_write  <= mem_write;
      held_select <= mem_select;
      held_cfg    <= mem_cfg;
      held_addr   <= mem_addr;
      held_wdata  <= mem_wdata;
      acked       <= 1'b0;
      if (mem_select == 2'd3 || (mem_select == 2'd0 && mem_addr[7:6] != 2'd0)) begin
        $display("ERROR %m: bad request select %0d address %0d", mem_select, mem_addr);
        errors <= errors + 1;
      end
    end else if (mem_req & held_req) begin
      if (acked) begin
        $display("ERROR %m: request still up a cycle after its acknowledge");
        errors <= errors + 1;
      end
      if (mem_write != held_write || mem_select != held_select || mem_cfg != held_cfg
          || mem_addr != held_addr || (mem_write && mem_wdata != held_wdata)) begin
        $display("ERROR %m: request fields changed while the request was up");
        errors <= errors + 1;
      end
      acked <= acked | mem_ack;
    end else if (~mem_req & held_req & ~acked) begin
      withdrawals <= withdrawals + 1;
    end
  end

  // Check that an acknowledge goes only to the request that was granted
  always @(posedge clk) begin
    if (reset | ~mem_req) begin
      owned <= 1'b0;
    end else if (grant) begin
      owned <= 1'b1;
    end
    if (~reset & mem_req & mem_ack & ~owned) begin
      $display("ERROR %m: acknowledge of a withdrawn request taken by the next one");
      errors <= errors + 1;
    end
  end

endmodule

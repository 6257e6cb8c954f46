// BODKIN-DEC decoder slice

module bodkin_dec #(
  parameter int ELIM_ROWS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Readout input
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic [3:0]   rd_patch,
  input  logic         rd_last,

  // Frame-tracker output
  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [63:0]  pf_data,
  output logic [3:0]   pf_patch,
  output logic         pf_basis,
  output logic         pf_last,
  output logic         pf_flag,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Scan, whose chains are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_reset;
  logic front_reset;

  bodkin_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_reset)
  );

  bodkin_sync #(
    .WIDTH (1)
  ) u_front_reset_sync (
    .clk (reg_clk),
    .d   (~reg_rst_n),
    .q   (front_reset)
  );

  // Registers to the units
  logic         ctrl_enable;
  logic [3:0]   ctrl_cheap_weight;
  logic [15:0]  patch_cfg;
  logic [47:0]  patch_table;

  // Ingest to the registers
  logic         frame_error;
  logic         inflight_add;
  logic         inflight_drop;
  logic         inflight_cfg;
  logic [2:0]   inflight_table;

  // Lane start
  logic         lane_start;
  logic [63:0]  start_syndrome_x;
  logic [63:0]  start_syndrome_z;
  logic [255:0] start_erasure;
  logic         start_cfg;
  logic [2:0]   start_table;
  logic [3:0]   start_cheap_weight;
  logic [1:0]   start_slot;
  logic [3:0]   start_patch;
  logic         lane_idle_x;
  logic         lane_idle_z;

  // Lane results
  logic                   res_valid_x;
  logic                   res_flag_x;
  logic [8:0]             res_columns_x;
  logic [6:0]             res_rows_x;
  logic [ELIM_ROWS*6-1:0] res_row_check_x;
  logic [ELIM_ROWS-1:0]   res_row_residual_x;
  logic [255:0]           res_peeled_x;
  logic [7:0]             res_cycles_x;
  logic                   res_cfg_x;
  logic [2:0]             res_table_x;
  logic [1:0]             res_slot_x;
  logic [3:0]             res_patch_x;
  logic                   release_x;
  logic                   res_valid_z;
  logic                   res_flag_z;
  logic [8:0]             res_columns_z;
  logic [6:0]             res_rows_z;
  logic [ELIM_ROWS*6-1:0] res_row_check_z;
  logic [ELIM_ROWS-1:0]   res_row_residual_z;
  logic [255:0]           res_peeled_z;
  logic [7:0]             res_cycles_z;
  logic                   release_z;

  // Column streams
  logic         col_start_x;
  logic         col_valid_x;
  logic [7:0]   col_qubit_x;
  logic [63:0]  col_word_x;
  logic         col_end_x;
  logic         col_start_z;
  logic         col_valid_z;
  logic [7:0]   col_qubit_z;
  logic [63:0]  col_word_z;
  logic         col_end_z;

  // Array to assembly and the registers
  logic                   asm_valid;
  logic                   asm_flag;
  logic                   asm_fallback;
  logic [255:0]           asm_peeled_x;
  logic [255:0]           asm_peeled_z;
  logic [ELIM_ROWS-1:0]   asm_hit;
  logic [ELIM_ROWS*9-1:0] asm_qubit;
  logic [1:0]             asm_slot;
  logic [3:0]             asm_patch;
  logic                   pass_done;
  logic                   pass_cfg;
  logic [2:0]             pass_table;

  // Assembly to ingest and the registers
  logic         slot_release;
  logic [1:0]   release_slot;
  logic [3:0]   release_patch;
  logic [31:0]  count_decodes;
  logic [31:0]  count_fallbacks;
  logic [31:0]  count_flagged;

  // Register access to the macros
  logic         mem_req_x;
  logic         mem_req_z;
  logic         mem_write;
  logic [1:0]   mem_select;
  logic         mem_cfg;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic         mem_ack_x;
  logic         mem_ack_z;
  logic [255:0] mem_rdata_x;
  logic [255:0] mem_rdata_z;
  logic         corr_req;
  logic         corr_basis;
  logic [5:0]   corr_addr;
  logic         corr_ack;
  logic [255:0] corr_rdata;

  // Register-port crossing
  logic         req_async;
  logic         write_async;
  logic [15:0]  addr_async;
  logic [31:0]  wdata_async;
  logic         ack_core;
  logic [31:0]  rdata_core;

  // Unit outputs before the port gating
  logic         ingest_ready;
  logic         output_valid;
  logic         front_ack;
  logic [31:0]  front_rdata;

  bodkin_ingest #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_ingest (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .rd_valid           (rd_valid),
    .rd_ready           (ingest_ready),
    .rd_data            (rd_data),
    .rd_patch           (rd_patch),
    .rd_last            (rd_last),
    .ctrl_enable        (ctrl_enable),
    .ctrl_cheap_weight  (ctrl_cheap_weight),
    .patch_cfg          (patch_cfg),
    .patch_table        (patch_table),
    .frame_error        (frame_error),
    .inflight_add       (inflight_add),
    .inflight_drop      (inflight_drop),
    .inflight_cfg       (inflight_cfg),
    .inflight_table     (inflight_table),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .release_patch      (release_patch),
    .lane_start         (lane_start),
    .start_syndrome_x   (start_syndrome_x),
    .start_syndrome_z   (start_syndrome_z),
    .start_erasure      (start_erasure),
    .start_cfg          (start_cfg),
    .start_table        (start_table),
    .start_cheap_weight (start_cheap_weight),
    .start_slot         (start_slot),
    .start_patch        (start_patch),
    .lane_idle_x        (lane_idle_x),
    .lane_idle_z        (lane_idle_z)
  );

  bodkin_lane #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_lane_x (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .lane_start         (lane_start),
    .start_syndrome     (start_syndrome_x),
    .start_erasure      (start_erasure),
    .start_cfg          (start_cfg),
    .start_table        (start_table),
    .start_cheap_weight (start_cheap_weight),
    .start_slot         (start_slot),
    .start_patch        (start_patch),
    .idle               (lane_idle_x),
    .res_valid          (res_valid_x),
    .res_flag           (res_flag_x),
    .res_columns        (res_columns_x),
    .res_rows           (res_rows_x),
    .res_row_check      (res_row_check_x),
    .res_row_residual   (res_row_residual_x),
    .res_peeled         (res_peeled_x),
    .res_cycles         (res_cycles_x),
    .res_cfg            (res_cfg_x),
    .res_table          (res_table_x),
    .res_slot           (res_slot_x),
    .res_patch          (res_patch_x),
    .\release           (release_x),
    .col_start          (col_start_x),
    .col_valid          (col_valid_x),
    .col_qubit          (col_qubit_x),
    .col_word           (col_word_x),
    .col_end            (col_end_x),
    .mem_req            (mem_req_x),
    .mem_write          (mem_write),
    .mem_select         (mem_select),
    .mem_cfg            (mem_cfg),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack_x),
    .mem_rdata          (mem_rdata_x)
  );

  // The array takes the round's fields from the X lane alone
  bodkin_lane #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_lane_z (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .lane_start         (lane_start),
    .start_syndrome     (start_syndrome_z),
    .start_erasure      (start_erasure),
    .start_cfg          (start_cfg),
    .start_table        (start_table),
    .start_cheap_weight (start_cheap_weight),
    .start_slot         (start_slot),
    .start_patch        (start_patch),
    .idle               (lane_idle_z),
    .res_valid          (res_valid_z),
    .res_flag           (res_flag_z),
    .res_columns        (res_columns_z),
    .res_rows           (res_rows_z),
    .res_row_check      (res_row_check_z),
    .res_row_residual   (res_row_residual_z),
    .res_peeled         (res_peeled_z),
    .res_cycles         (res_cycles_z),
    .res_cfg            (),
    .res_table          (),
    .res_slot           (),
    .res_patch          (),
    .\release           (release_z),
    .col_start          (col_start_z),
    .col_valid          (col_valid_z),
    .col_qubit          (col_qubit_z),
    .col_word           (col_word_z),
    .col_end            (col_end_z),
    .mem_req            (mem_req_z),
    .mem_write          (mem_write),
    .mem_select         (mem_select),
    .mem_cfg            (mem_cfg),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack_z),
    .mem_rdata          (mem_rdata_z)
  );

  bodkin_elim #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_elim (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .res_valid_x        (res_valid_x),
    .res_flag_x         (res_flag_x),
    .res_columns_x      (res_columns_x),
    .res_rows_x         (res_rows_x),
    .res_row_check_x    (res_row_check_x),
    .res_row_residual_x (res_row_residual_x),
    .res_peeled_x       (res_peeled_x),
    .res_cycles_x       (res_cycles_x),
    .release_x          (release_x),
    .col_start_x        (col_start_x),
    .col_valid_x        (col_valid_x),
    .col_qubit_x        (col_qubit_x),
    .col_word_x         (col_word_x),
    .col_end_x          (col_end_x),
    .res_valid_z        (res_valid_z),
    .res_flag_z         (res_flag_z),
    .res_columns_z      (res_columns_z),
    .res_rows_z         (res_rows_z),
    .res_row_check_z    (res_row_check_z),
    .res_row_residual_z (res_row_residual_z),
    .res_peeled_z       (res_peeled_z),
    .res_cycles_z       (res_cycles_z),
    .release_z          (release_z),
    .col_start_z        (col_start_z),
    .col_valid_z        (col_valid_z),
    .col_qubit_z        (col_qubit_z),
    .col_word_z         (col_word_z),
    .col_end_z          (col_end_z),
    .res_cfg            (res_cfg_x),
    .res_table          (res_table_x),
    .res_slot           (res_slot_x),
    .res_patch          (res_patch_x),
    .asm_valid          (asm_valid),
    .asm_flag           (asm_flag),
    .asm_fallback       (asm_fallback),
    .asm_peeled_x       (asm_peeled_x),
    .asm_peeled_z       (asm_peeled_z),
    .asm_hit            (asm_hit),
    .asm_qubit          (asm_qubit),
    .asm_slot           (asm_slot),
    .asm_patch          (asm_patch),
    .pass_done          (pass_done),
    .pass_cfg           (pass_cfg),
    .pass_table         (pass_table)
  );

  bodkin_assemble #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_assemble (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .asm_valid       (asm_valid),
    .asm_flag        (asm_flag),
    .asm_fallback    (asm_fallback),
    .asm_peeled_x    (asm_peeled_x),
    .asm_peeled_z    (asm_peeled_z),
    .asm_hit         (asm_hit),
    .asm_qubit       (asm_qubit),
    .asm_slot        (asm_slot),
    .asm_patch       (asm_patch),
    .pf_valid        (output_valid),
    .pf_ready        (pf_ready),
    .pf_data         (pf_data),
    .pf_patch        (pf_patch),
    .pf_basis        (pf_basis),
    .pf_last         (pf_last),
    .pf_flag         (pf_flag),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .release_patch   (release_patch),
    .count_decodes   (count_decodes),
    .count_fallbacks (count_fallbacks),
    .count_flagged   (count_flagged),
    .corr_req        (corr_req),
    .corr_basis      (corr_basis),
    .corr_addr       (corr_addr),
    .corr_ack        (corr_ack),
    .corr_rdata      (corr_rdata)
  );

  // STATUS.BUSY is read inside the register block
  bodkin_regs #(
    .ELIM_ROWS (ELIM_ROWS)
  ) u_regs (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .req_async         (req_async),
    .write_async       (write_async),
    .addr_async        (addr_async),
    .wdata_async       (wdata_async),
    .ack_core          (ack_core),
    .rdata_core        (rdata_core),
    .ctrl_enable       (ctrl_enable),
    .ctrl_cheap_weight (ctrl_cheap_weight),
    .patch_cfg         (patch_cfg),
    .patch_table       (patch_table),
    .frame_error       (frame_error),
    .inflight_add      (inflight_add),
    .inflight_drop     (inflight_drop),
    .inflight_cfg      (inflight_cfg),
    .inflight_table    (inflight_table),
    .pass_done         (pass_done),
    .pass_cfg          (pass_cfg),
    .pass_table        (pass_table),
    .busy              (),
    .count_decodes     (count_decodes),
    .count_fallbacks   (count_fallbacks),
    .count_flagged     (count_flagged),
    .mem_req_x         (mem_req_x),
    .mem_req_z         (mem_req_z),
    .mem_write         (mem_write),
    .mem_select        (mem_select),
    .mem_cfg           (mem_cfg),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_ack_x         (mem_ack_x),
    .mem_ack_z         (mem_ack_z),
    .mem_rdata_x       (mem_rdata_x),
    .mem_rdata_z       (mem_rdata_z),
    .corr_req          (corr_req),
    .corr_basis        (corr_basis),
    .corr_addr         (corr_addr),
    .corr_ack          (corr_ack),
    .corr_rdata        (corr_rdata)
  );

  bodkin_reg_front u_reg_front (
    .reg_clk     (reg_clk),
    .front_reset (front_reset),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (front_ack),
    .reg_rdata   (front_rdata),
    .req_async   (req_async),
    .write_async (write_async),
    .addr_async  (addr_async),
    .wdata_async (wdata_async),
    .ack_core    (ack_core),
    .rdata_core  (rdata_core)
  );

  // Close the ports while their domain is in reset
  assign rd_ready  = ingest_ready & ~core_reset;
  assign pf_valid  = output_valid & ~core_reset;
  assign reg_ack   = front_ack & ~front_reset;
  assign reg_rdata = front_rdata & {32{~front_reset}};

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 16'd0;

endmodule

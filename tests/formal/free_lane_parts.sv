// Free stand-ins for the lane's datapath and macros

module bodkin_grow (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  syndrome,
  input  logic         bank_enable,
  input  logic         row_phase_start,
  input  logic         column_phase_start,
  input  logic [255:0] erasure,
  input  logic         row_visit,
  input  logic         peel_resolve,
  input  logic [255:0] row_word,
  input  logic         column_visit,
  input  logic         column_erased,
  input  logic [63:0]  column_word,
  output logic [255:0] support,
  output logic [63:0]  touched,
  output logic [63:0]  frontier,
  output logic [255:0] joined,
  output logic         joined_any,
  output logic         frontier_any,
  output logic         touched_any
);

  (* anyseq *) logic [255:0] free_support;
  (* anyseq *) logic [63:0]  free_touched;
  (* anyseq *) logic [63:0]  free_frontier;
  (* anyseq *) logic [255:0] free_joined;
  (* anyseq *) logic [2:0]   free_flags;

  assign support      = free_support;
  assign touched      = free_touched;
  assign frontier     = free_frontier;
  assign joined       = free_joined;
  assign joined_any   = free_flags[0];
  assign frontier_any = free_flags[1];
  assign touched_any  = free_flags[2];

endmodule

module bodkin_peel #(
  parameter int ELIM_ROWS = 48
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   sweep_start,
  input  logic                   visit,
  input  logic [5:0]             visit_check,
  input  logic                   visit_syndrome,
  input  logic [255:0]           row_word,
  input  logic [255:0]           support,
  input  logic [63:0]            touched,
  output logic                   resolve,
  output logic                   progress,
  output logic [63:0]            pending,
  output logic                   pending_any,
  output logic                   inconsistent,
  output logic [255:0]           peeled,
  output logic [6:0]             rows,
  output logic [ELIM_ROWS*6-1:0] row_check,
  output logic [ELIM_ROWS-1:0]   row_residual
);

  (* anyseq *) logic [3:0]             free_flags;
  (* anyseq *) logic [63:0]            free_pending;
  (* anyseq *) logic [255:0]           free_peeled;
  (* anyseq *) logic [6:0]             free_rows;
  (* anyseq *) logic [ELIM_ROWS*6-1:0] free_row_check;
  (* anyseq *) logic [ELIM_ROWS-1:0]   free_row_residual;

  assign resolve      = free_flags[0];
  assign progress     = free_flags[1];
  assign pending_any  = free_flags[2];
  assign inconsistent = free_flags[3];
  assign pending      = free_pending;
  assign peeled       = free_peeled;
  assign rows         = free_rows;
  assign row_check    = free_row_check;
  assign row_residual = free_row_residual;

endmodule

module bodkin_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  (* anyseq *) logic [255:0] free;

  assign rdata = free;

endmodule

module bodkin_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] free;

  assign rdata = free;

endmodule

module bodkin_ram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  (* anyseq *) logic [31:0] free;

  assign rdata = free;

endmodule

// Cluster growth

module bodkin_grow (
  input  logic         clk,
  input  logic         scan_en,

  // Sequencing
  input  logic         start,
  input  logic [63:0]  syndrome,
  input  logic         bank_enable,
  input  logic         row_phase_start,
  input  logic         column_phase_start,
  input  logic [255:0] erasure,

  // Row visit, growth or peel
  input  logic         row_visit,
  input  logic         peel_resolve,
  input  logic [255:0] row_word,

  // Column visit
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

  logic [63:0]  visited;
  logic [63:0]  reached;
  logic         first_round;
  logic [255:0] take;
  logic         support_clk;

  // Take whole rows in round 0, only erased qubits later
  assign take     = first_round ? row_word : (row_word & erasure);
  assign joined   = take & ~support;
  assign frontier = reached & ~visited;

  // Clock the support bank only while the lane runs
  bodkin_clock_gate u_support_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (support_clk)
  );

  // Add taken qubits, or drop the qubit that a check resolves
  always_ff @(posedge support_clk) begin
    if (start) begin
      support <= '0;
    end else if (row_visit) begin
      support <= support | take;
    end else if (peel_resolve) begin
      support <= support & ~row_word;
    end
  end

  // Track the touched checks and the next frontier
  logic [63:0] touched_next;
  logic [63:0] reached_next;
  logic [63:0] visited_next;
  logic        first_round_next;

  always_comb begin
    touched_next     = touched;
    reached_next     = reached;
    visited_next     = visited;
    first_round_next = first_round;
    if (row_phase_start) begin
      visited_next = visited | reached;
    end else if (column_phase_start) begin
      reached_next     = '0;
      first_round_next = 1'b0;
    end else if (column_visit) begin
      touched_next = touched | column_word;
      if (column_erased) begin
        reached_next = reached | column_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      touched     <= '0;
      reached     <= '0;
      visited     <= syndrome;
      first_round <= 1'b1;
    end else begin
      touched     <= touched_next;
      reached     <= reached_next;
      visited     <= visited_next;
      first_round <= first_round_next;
    end
  end

  // Keep emptiness flags for the phase decisions. They are recomputed every
  // cycle and read only at a hand-over, never right after the start, so the
  // clear is left out of them.
  always_ff @(posedge clk) begin
    touched_any  <= |touched_next;
    frontier_any <= |(reached_next & ~visited_next);
  end

  // Note a qubit that joins in this row phase, so a column phase follows
  always_ff @(posedge clk) begin
    if (start || row_phase_start) begin
      joined_any <= 1'b0;
    end else if (row_visit && |joined) begin
      joined_any <= 1'b1;
    end
  end

endmodule

// Zero, one or several set bits

module bodkin_lane_single #(
  parameter int INDEX_BITS = 8,
  localparam int WIDTH = 1 << INDEX_BITS
) (
  input  logic [WIDTH-1:0] bits,
  output logic             none,
  output logic             many
);

  // Binary tree of (any, several) pairs
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0] node_any;
    logic [NODES-1:0] node_many;

    if (level == 0) begin : g_leaf
      assign node_any  = bits;
      assign node_many = '0;
    end else begin : g_join
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_any;
        logic high_any;

        assign low_any  = g_level[level-1].node_any[2*node];
        assign high_any = g_level[level-1].node_any[2*node+1];

        assign node_any[node]  = low_any | high_any;
        assign node_many[node] = g_level[level-1].node_many[2*node]
                               | g_level[level-1].node_many[2*node+1]
                               | (low_any & high_any);
      end
    end
  end

  assign none = ~g_level[INDEX_BITS].node_any[0];
  assign many = g_level[INDEX_BITS].node_many[0];

endmodule

// Lowest set bit

module bodkin_lane_first #(
  parameter int INDEX_BITS = 8,
  localparam int WIDTH = 1 << INDEX_BITS
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic                  several,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      lowest
);

  // Binary tree, the lower half wins at every node
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]      node_found;
    logic [NODES-1:0]      node_several;
    logic [INDEX_BITS-1:0] node_index [NODES];
    logic [NODES-1:0]      node_grant;

    if (level == 0) begin : g_leaf
      assign node_found   = bits;
      assign node_several = '0;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign node_index[node] = '0;
      end
    end else begin : g_join
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                  low_found;
        logic                  high_found;
        logic [INDEX_BITS-1:0] low_index;
        logic [INDEX_BITS-1:0] high_index;

        assign low_found  = g_level[level-1].node_found[2*node];
        assign high_found = g_level[level-1].node_found[2*node+1];
        assign low_index  = g_level[level-1].node_index[2*node];
        assign high_index = g_level[level-1].node_index[2*node+1];

        assign node_found[node]   = low_found | high_found;
        assign node_several[node] = g_level[level-1].node_several[2*node]
                                  | g_level[level-1].node_several[2*node+1]
                                  | (low_found & high_found);
        assign node_index[node] = low_found ? low_index : (high_index | (INDEX_BITS'(1) << (level - 1)));
      end
    end

    // Grants run back down, so the one-hot result needs no decoder
    if (level == INDEX_BITS) begin : g_root
      assign node_grant = 1'b1;
    end else begin : g_pass
      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (node % 2 == 0) begin : g_low
          assign node_grant[node] = g_level[level+1].node_grant[node/2];
        end else begin : g_high
          assign node_grant[node] = g_level[level+1].node_grant[node/2] & ~node_found[node-1];
        end
      end
    end
  end

  assign found   = g_level[INDEX_BITS].node_found[0];
  assign several = g_level[INDEX_BITS].node_several[0];
  assign index   = g_level[INDEX_BITS].node_index[0];
  assign lowest  = bits & g_level[0].node_grant;

endmodule

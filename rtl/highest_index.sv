module highest_index #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH),
  parameter int DATA_BITS = 1
) (
  input  logic [WIDTH-1:0]      bits,
  input  logic [DATA_BITS-1:0]  data [WIDTH],
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic [DATA_BITS-1:0]  selected
);

  localparam int PADDED = 1 << INDEX_BITS;

  // binary tree, the upper half wins, and each node carries the winner's data beside its position
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : tree
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]      valid;
    logic [INDEX_BITS-1:0] position [NODES];
    logic [DATA_BITS-1:0]  value [NODES];

    if (level == 0) begin : leaves
      assign valid = PADDED'(bits);

      for (genvar node = 0; node < NODES; node++) begin : leaf
        assign position[node] = INDEX_BITS'(node);
        if (node < WIDTH) begin : used
          assign value[node] = data[node];
        end else begin : padding
          assign value[node] = '0;
        end
      end
    end else begin : pairs
      for (genvar node = 0; node < NODES; node++) begin : pair
        assign valid[node] = tree[level-1].valid[2*node+1] || tree[level-1].valid[2*node];
        assign position[node] = tree[level-1].valid[2*node+1] ? tree[level-1].position[2*node+1]
                                                               : tree[level-1].position[2*node];
        assign value[node] = tree[level-1].valid[2*node+1] ? tree[level-1].value[2*node+1]
                                                            : tree[level-1].value[2*node];
      end
    end
  end

  assign found = tree[INDEX_BITS].valid[0];
  assign index = tree[INDEX_BITS].position[0];
  assign selected = tree[INDEX_BITS].value[0];

endmodule

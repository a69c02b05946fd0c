// Lowest set bit of a vector.
module ha_slice_first_set #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // A tree of pairs keeps the depth at the logarithm of the width. Each node holds whether its
  // span has a set bit and the offset of the lowest one, and takes the lower half when it has one.
  logic [SPAN-1:0]   node_found [LEVELS+1];
  logic [LEVELS-1:0] node_index [LEVELS+1][SPAN];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      node_found[level] = '0;
      for (int node = 0; node < SPAN; node++) begin
        node_index[level][node] = '0;
      end
    end

    node_found[0] = SPAN'(bits);

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] || node_found[level-1][2*node+1];
        if (node_found[level-1][2*node]) begin
          node_index[level][node] = node_index[level-1][2*node];
        end else begin
          node_index[level][node] = node_index[level-1][2*node+1] | LEVELS'(1 << (level - 1));
        end
      end
    end
  end

  // An empty vector gives index 0.
  assign found = node_found[LEVELS][0];
  assign index = found ? node_index[LEVELS][0] : '0;

endmodule

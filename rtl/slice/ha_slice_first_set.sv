// Lowest set bit of a vector.
module ha_slice_first_set #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = ($clog2(WIDTH))'(i);
      end
    end
  end

  assign found = |bits;

endmodule

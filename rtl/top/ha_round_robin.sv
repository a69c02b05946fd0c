// Round-robin arbiter; the requester after the last winner goes first.
module ha_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,                          // the grant is taken this cycle
  output logic [COUNT-1:0] grant
);

  localparam int INDEX_W = $clog2(COUNT);

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] grant_index;
  logic               found;

  // Requesters above the last winner first, then the rest from 0.
  always_comb begin
    grant = '0;
    grant_index = last;
    found = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      if (!found && request[i] && INDEX_W'(i) > last) begin
        grant[i] = 1'b1;
        grant_index = INDEX_W'(i);
        found = 1'b1;
      end
    end
    for (int i = 0; i < COUNT; i++) begin
      if (!found && request[i] && INDEX_W'(i) <= last) begin
        grant[i] = 1'b1;
        grant_index = INDEX_W'(i);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(COUNT - 1);
    end else if (advance && found) begin
      last <= grant_index;
    end
  end

endmodule

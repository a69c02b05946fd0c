// Two-flop synchronizer for signals from another clock domain.
module ha_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // The stages take no reset, so that the first one samples the foreign
  // signal alone and the output always follows the other domain's state.
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule

// Request FIFO at the ingress of a slice.
module ha_slice_ingress
  import ha_pkg::*;
#(
  parameter int DEPTH = REQ_CREDITS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [1:0]        push_opcode,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [SRC_W-1:0]  push_src,
  input  logic [TXN_W-1:0]  push_txn,
  input  logic              pop,
  output logic              head_valid,
  output logic [1:0]        head_opcode,
  output logic [ADDR_W-1:0] head_addr,
  output logic [SRC_W-1:0]  head_src,
  output logic [TXN_W-1:0]  head_txn,
  output logic              credit
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FIELDS_W = 2 + ADDR_W + SRC_W + TXN_W;

  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      count;
  logic [FIELDS_W-1:0] store [DEPTH];

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                load;
    logic                gated_clk;
    logic [FIELDS_W-1:0] fields;

    assign load = (push && write_ptr == PTR_W'(e)) || !rst_n;

    ha_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= {push_opcode, push_addr, push_src, push_txn};
    end

    assign store[e] = fields;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
      credit <= pop;
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign {head_opcode, head_addr, head_src, head_txn} = store[read_ptr];

endmodule

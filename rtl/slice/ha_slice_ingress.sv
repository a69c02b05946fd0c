// Request FIFO at the ingress of a slice, with its head in a register of its own.
module ha_slice_ingress
  import ha_pkg::*;
#(
  parameter int DEPTH = REQ_CREDITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [1:0]          push_opcode,
  input  logic [ADDR_W-1:0]   push_addr,
  input  logic [SRC_W-1:0]    push_src,
  input  logic [TXN_W-1:0]    push_txn,
  input  logic                pop,
  output logic                head_valid,
  output logic [1:0]          head_opcode,
  output logic [ADDR_W-1:0]   head_addr,
  output logic [SRC_W-1:0]    head_src,
  output logic [TXN_W-1:0]    head_txn,
  output logic [BUCKET_W-1:0] head_bucket,
  output logic                credit
);

  localparam int QUEUE = DEPTH - 1;
  localparam int PTR_W = $clog2(QUEUE);
  localparam int FIELDS_W = 2 + ADDR_W + SRC_W + TXN_W + BUCKET_W;

  // The bucket hash is taken on the way in, so the bucket pipeline starts from a register.
  logic [FIELDS_W-1:0] incoming;

  assign incoming = {push_opcode, push_addr, push_src, push_txn, bucket_of(push_addr)};

  // QUEUE BEHIND THE HEAD
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      count;
  logic [FIELDS_W-1:0] store [QUEUE];
  logic                head_free;
  logic                queue_pop;
  logic                queue_push;

  assign head_free = !head_valid || pop;
  assign queue_pop = head_free && count != '0;
  assign queue_push = push && !(head_free && count == '0);

  for (genvar e = 0; e < QUEUE; e++) begin : g_entry
    logic                load;
    logic                gated_clk;
    logic [FIELDS_W-1:0] fields;

    assign load = (queue_push && write_ptr == PTR_W'(e)) || !rst_n;

    ha_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fields <= incoming;
    end

    assign store[e] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (queue_push) begin
        write_ptr <= (write_ptr == PTR_W'(QUEUE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= (read_ptr == PTR_W'(QUEUE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(queue_push) - (PTR_W + 1)'(queue_pop);
      credit <= pop;
    end
  end

  // HEAD
  logic [FIELDS_W-1:0] queue_front;
  logic                head_load;
  logic                head_gated_clk;
  logic [FIELDS_W-1:0] head_fields;

  always_comb begin
    queue_front = store[0];
    for (int e = 1; e < QUEUE; e++) begin
      if (read_ptr == PTR_W'(e)) begin
        queue_front = store[e];
      end
    end
  end

  assign head_load = (head_free && (count != '0 || push)) || !rst_n;

  ha_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_fields <= (count != '0) ? queue_front : incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= count != '0 || push;
    end
  end

  assign {head_opcode, head_addr, head_src, head_txn, head_bucket} = head_fields;

endmodule

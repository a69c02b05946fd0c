// Small queue in flops; a pushed entry is visible from the next cycle.
module ha_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0                                // clock gate on each entry
) (
  input  logic                     clk,
  input  logic                     rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_enable,             // read only by gated entries
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = INDEX_W + 1;
  localparam bit WRAPS = (DEPTH & (DEPTH - 1)) == 0;        // a power of two wraps by itself

  function automatic logic [INDEX_W-1:0] after(input logic [INDEX_W-1:0] index);
    if (!WRAPS && index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + INDEX_W'(1);
  endfunction

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [WIDTH-1:0]   entry [DEPTH];

  // POINTERS
  // Push and pop can come late from the ports, so they only select among counts made from the flops.
  assign count_up = count + COUNT_W'(1);
  assign count_down = count - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= after(write_index);
      end
      if (pop) begin
        read_index <= after(read_index);
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (pop && !push) begin
        count <= count_down;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;

    assign load = push && write_index == INDEX_W'(i);

    logic [WIDTH-1:0] value;

    assign entry[i] = value;

    if (GATED) begin : g_gated
      logic gated_clk;

      ha_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= push_data;
        end
      end
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule

// Clock-crossing FIFO in flops with Gray-coded pointers.
module ha_crossing_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  function automatic logic [POINTER_W-1:0] gray_of(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // WRITE POINTER
  // The write pointer takes no reset. It is cleared only after the read side has stopped
  // reading, so the read side never sees it jump.
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] read_gray_synced;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic                 write_take;

  assign write_full = write_gray == {~read_gray_synced[POINTER_W-1 -: 2], read_gray_synced[POINTER_W-3:0]};
  assign write_take = write_enable && !write_full;
  assign write_next = write_clear ? '0 : write_pointer + POINTER_W'(write_take);

  always_ff @(posedge write_clk) begin
    write_pointer <= write_next;
    write_gray <= gray_of(write_next);
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      entry[write_pointer[INDEX_W-1:0]] <= write_data;
    end
  end

  // READ POINTER
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_next;
  logic [POINTER_W-1:0] write_gray_synced;

  assign read_valid = read_gray != write_gray_synced;
  assign read_next = read_pointer + POINTER_W'(read_enable && read_valid);
  assign read_data = entry[read_pointer[INDEX_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= gray_of(read_next);
    end
  end

  // SYNCHRONIZERS
  ha_sync #(
    .WIDTH (POINTER_W)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  ha_sync #(
    .WIDTH (POINTER_W)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

endmodule

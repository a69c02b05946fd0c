// Write-data beats of the four slices into the write-data buffer, one slice a cycle in turn.
module ha_write_data_intake
  import ha_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // SLICES
  input  logic [SLICES-1:0]             slice_valid,
  input  logic [SLICES-1:0]             slice_last,
  input  logic [SLICES-1:0][DATA_W-1:0] slice_data,

  // WRITE-DATA BUFFER
  output logic                          buffer_write,
  output logic [SLOT_W-1:0]             buffer_addr,        // {slice, line, beat}
  output logic [DATA_W-1:0]             buffer_data,
  output logic [SLICES-1:0]             line_complete
);

  localparam int BEAT_W = 1 + DATA_W;
  localparam int LINE_W = $clog2(SLICE_WDB_LINES);

  // STAGING
  // Each slice has a turn every fourth cycle and sends at most two beats in any
  // WD_WINDOW cycles, so two entries a slice never overflow.
  logic [SLICES-1:0] head_valid;
  logic [BEAT_W-1:0] head_data [SLICES];
  logic [SLICES-1:0] pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_staging
    ha_fifo #(
      .WIDTH (BEAT_W),
      .DEPTH (2),
      .GATED (1'b1)
    ) u_staging (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (slice_valid[s]),
      .push_data   ({slice_last[s], slice_data[s]}),
      .pop         (pop[s]),
      .head_valid  (head_valid[s]),
      .head_data   (head_data[s])
    );
  end

  // TURNS
  // Slices 0 and 1 are far from the buffer, so their beats wait one cycle in a bus register
  // half way. Turn t: slice 0 enters the bus register at turn 0 and is written at turn 1,
  // slice 1 enters at turn 1 and is written at turn 2, slice 2 is written at turn 3 and
  // slice 3 at turn 0.
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign pop[0] = head_valid[0] && turn == 2'd0;
  assign pop[1] = head_valid[1] && turn == 2'd1;
  assign pop[2] = head_valid[2] && turn == 2'd3;
  assign pop[3] = head_valid[3] && turn == 2'd0;

  // BUS REGISTER
  logic              bus_valid;
  logic              bus_slice;                             // slice 0 or 1
  logic              bus_last;
  logic [DATA_W-1:0] bus_data;
  logic              bus_gated_clk;
  logic              bus_load;

  assign bus_load = pop[0] || pop[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= bus_load;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_load) begin
      bus_slice <= pop[1];
      bus_last <= pop[1] ? head_data[1][DATA_W] : head_data[0][DATA_W];
    end
  end

  ha_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (bus_gated_clk)
  );

  always_ff @(posedge bus_gated_clk) begin
    bus_data <= pop[1] ? head_data[1][DATA_W-1:0] : head_data[0][DATA_W-1:0];
  end

  // DATA SELECT
  // Each macro of the buffer gets its own copy of the turn's data select, made a cycle ahead,
  // because one select flop for all 256 data pins needs a deep buffer tree in front of the macros.
  localparam int GROUPS = DATA_W / 64;

  logic [1:0]        turn_next;
  logic [GROUPS-1:0] select_bus;                            // slices 0 and 1 through the bus register
  logic [GROUPS-1:0] select_lower;                          // slice 2

  assign turn_next = turn + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bus <= '0;
      select_lower <= '0;
    end else begin
      select_bus <= {GROUPS{turn_next == 2'd1 || turn_next == 2'd2}};
      select_lower <= {GROUPS{turn_next == 2'd3}};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_data
    always_comb begin
      if (select_bus[g]) begin
        buffer_data[g*64 +: 64] = bus_data[g*64 +: 64];
      end else if (select_lower[g]) begin
        buffer_data[g*64 +: 64] = head_data[2][g*64 +: 64];
      end else begin
        buffer_data[g*64 +: 64] = head_data[3][g*64 +: 64];
      end
    end
  end

  // BUFFER WRITE
  logic [SLICE_W-1:0] slice;
  logic               last;
  logic [LINE_W-1:0]  line [SLICES];

  always_comb begin
    buffer_write = 1'b0;
    slice = '0;
    last = 1'b0;
    if (turn == 2'd1 || turn == 2'd2) begin
      buffer_write = bus_valid;
      slice = {1'b0, bus_slice};
      last = bus_last;
    end else if (turn == 2'd3) begin
      buffer_write = pop[2];
      slice = 2'd2;
      last = head_data[2][DATA_W];
    end else begin
      buffer_write = pop[3];
      slice = 2'd3;
      last = head_data[3][DATA_W];
    end
  end

  assign buffer_addr = {slice, line[slice], last};

  for (genvar s = 0; s < SLICES; s++) begin : g_line
    assign line_complete[s] = buffer_write && last && slice == SLICE_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line[s] <= '0;
      end else if (line_complete[s]) begin
        line[s] <= line[s] + LINE_W'(1);
      end
    end
  end

endmodule

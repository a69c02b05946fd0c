// Memory-controller side of the write-data buffer: lines of accepted WRITEs out on mcwd_.
module ha_write_data_sender
  import ha_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     clear,                   // the freed-line counters restart from 0

  // ACCEPTED WRITES
  input  logic                     write_accepted,
  input  logic [SLOT_W-2:0]        write_line,

  // WRITE-DATA BUFFER
  output logic                     buffer_read,
  output logic [SLOT_W-1:0]        buffer_addr,             // {slice, line, beat}
  input  logic [DATA_W-1:0]        buffer_data,

  // PINS
  output logic                     mcwd_valid,
  input  logic                     mcwd_ready,
  output logic                     mcwd_last,
  output logic [DATA_W-1:0]        mcwd_data,

  // FREED LINES
  output logic [SLICES-1:0][3:0]   freed_gray,
  output logic                     busy
);

  localparam int LINE_ID_W = SLOT_W - 1;

  // LINE QUEUE
  logic                 line_valid;
  logic [LINE_ID_W-1:0] line;
  logic                 second_beat;
  logic                 issue;

  ha_fifo #(
    .WIDTH (LINE_ID_W),
    .DEPTH (WDB_LINES)
  ) u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (write_accepted),
    .push_data   (write_line),
    .pop         (issue && second_beat),
    .head_valid  (line_valid),
    .head_data   (line)
  );

  // BUFFER READ
  // A beat waits in the read port of the buffer until the output register takes it.
  logic                 beat_valid;
  logic                 beat_last;
  logic [SLICE_W-1:0]   beat_slice;
  logic                 out_load;
  logic                 beat_advance;

  assign out_load = !mcwd_valid || mcwd_ready;
  assign beat_advance = beat_valid && out_load;
  assign issue = line_valid && (!beat_valid || out_load);
  assign buffer_read = issue;
  assign buffer_addr = {line, second_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      if (!beat_valid || out_load) begin
        beat_valid <= issue;
      end
      if (issue) begin
        second_beat <= !second_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_last <= second_beat;
      beat_slice <= line[LINE_ID_W-1 -: SLICE_W];
    end
  end

  // OUTPUT REGISTER
  logic                 out_gated_clk;
  logic [SLICE_W-1:0]   out_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcwd_valid <= 1'b0;
    end else if (out_load) begin
      mcwd_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_advance) begin
      mcwd_last <= beat_last;
      out_slice <= beat_slice;
    end
  end

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat_advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    mcwd_data <= buffer_data;
  end

  assign busy = line_valid || beat_valid || mcwd_valid;

  // FREED LINES
  // The counters take no reset: after a reset of this side the core side still reads the
  // lines that left before it, and only the handshake clears them.
  logic sent;

  assign sent = mcwd_valid && mcwd_ready && mcwd_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_freed
    logic [3:0] freed;
    logic [3:0] freed_next;

    always_comb begin
      freed_next = freed;
      if (clear) begin
        freed_next = '0;
      end else if (sent && rst_n && out_slice == SLICE_W'(s)) begin
        freed_next = freed + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      freed <= freed_next;
      freed_gray[s] <= freed_next ^ (freed_next >> 1);
    end
  end

endmodule

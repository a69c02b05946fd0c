// Response mux: one queue per slice and the configuration queue, merged onto rsp_ with data beats kept together.
module ha_response_mux
  import ha_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // SLICES
  input  logic [SLICES-1:0]                 slice_valid,
  input  logic [SLICES-1:0][1:0]            slice_kind,
  input  logic [SLICES-1:0][2:0]            slice_opcode,
  input  logic [SLICES-1:0][SRC_W-1:0]      slice_dst,
  input  logic [SLICES-1:0][TXN_W-1:0]      slice_txn,
  input  logic [SLICES-1:0][INDEX_W-1:0]    slice_index,
  input  logic [SLICES-1:0][SLICE_SLOT_W-1:0] slice_slot,
  input  logic [SLICES-1:0]                 slice_last,
  input  logic [SLICES-1:0][DATA_W-1:0]     slice_data,
  output logic [SLICES-1:0]                 slice_credit,

  // CONFIGURATION UNIT
  input  logic                              config_valid,
  input  logic [2:0]                        config_opcode,
  input  logic [SRC_W-1:0]                  config_dst,
  input  logic [TXN_W-1:0]                  config_txn,
  input  logic [CFG_W-1:0]                  config_data,
  output logic                              config_pop,

  // READ-DATA BUFFER
  output logic                              buffer_read,
  output logic [SLOT_W:0]                   buffer_addr,    // {tag, beat}
  input  logic [DATA_W-1:0]                 buffer_data,

  // PINS
  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [2:0]                        rsp_opcode,
  output logic [SRC_W-1:0]                  rsp_dst,
  output logic [TXN_W-1:0]                  rsp_txn,
  output logic [HTID_W-1:0]                 rsp_htid,
  output logic                              rsp_last,
  output logic [DATA_W-1:0]                 rsp_data
);

  localparam int SOURCES = SLICES + 1;                      // the configuration unit is the last
  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int ENTRY_W = 2 + 3 + SRC_W + TXN_W + INDEX_W + SLICE_SLOT_W + 1 + DATA_W;

  // QUEUES
  logic [SOURCES-1:0] head_valid;
  logic [ENTRY_W-1:0] head_data [SLICES];
  logic [SLICES-1:0]  pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    ha_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (RSP_CREDITS),
      .GATED (1'b1)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (slice_valid[s]),
      .push_data   ({slice_kind[s], slice_opcode[s], slice_dst[s], slice_txn[s], slice_index[s],
                     slice_slot[s], slice_last[s], slice_data[s]}),
      .pop         (pop[s]),
      .head_valid  (head_valid[s]),
      .head_data   (head_data[s])
    );
  end

  assign head_valid[SLICES] = config_valid;

  // STAGES
  // Issue picks a beat and starts its buffer read; the beat then waits in the beat
  // register, whose data comes from the buffer's read port for a slot.
  logic                beat_valid;
  logic [2:0]          beat_opcode;
  logic [SRC_W-1:0]    beat_dst;
  logic [TXN_W-1:0]    beat_txn;
  logic [HTID_W-1:0]   beat_htid;
  logic                beat_last;
  logic [DATA_W-1:0]   beat_data;
  logic                beat_east;                          // the data comes on the east bus
  logic                out_load;
  logic                beat_advance;
  logic                issue_allowed;

  assign out_load = !rsp_valid || rsp_ready;
  assign beat_advance = beat_valid && out_load;
  assign issue_allowed = !beat_valid || out_load;

  // ARBITER
  // The two beats of a data response leave back to back: the source stays locked until its last beat.
  logic                locked;
  logic [SOURCE_W-1:0] lock_source;
  logic                second_beat;                       // beat 1 of a slot transfer is next
  logic [SOURCES-1:0]  fair_grant;
  logic [SOURCES-1:0]  grant;
  logic                issue;

  always_comb begin
    grant = fair_grant;
    if (locked) begin
      for (int i = 0; i < SOURCES; i++) begin
        grant[i] = head_valid[i] && SOURCE_W'(i) == lock_source;
      end
    end
  end

  assign issue = issue_allowed && grant != '0;

  ha_round_robin #(
    .COUNT (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (issue && !locked),
    .grant   (fair_grant)
  );

  // SELECTED BEAT
  // Line data of slices 0 and 1 is selected here, that of slices 2 and 3 in the east line register,
  // so only one 256-bit bus runs west past the read-data buffer.
  localparam int EAST_FIRST = SLICES / 2;

  logic [SOURCE_W-1:0]     source;
  logic [1:0]              kind;
  logic [2:0]              opcode;
  logic [SRC_W-1:0]        dst;
  logic [TXN_W-1:0]        txn;
  logic [INDEX_W-1:0]      index;
  logic [SLICE_SLOT_W-1:0] slot;
  logic                    entry_last;
  logic [DATA_W-1:0]       entry_data;
  logic                    from_config;
  logic                    is_slot;
  logic                    is_line;
  logic                    last;
  logic                    east_line;
  logic                    west_line;
  logic [DATA_W-1:0]       east_bus;

  always_comb begin
    source = SOURCE_W'(SLICES);
    {kind, opcode, dst, txn, index, slot, entry_last} = '0;
    entry_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        source = SOURCE_W'(s);
        {kind, opcode, dst, txn, index, slot, entry_last} = head_data[s][ENTRY_W-1:DATA_W];
      end
    end
    for (int s = 0; s < EAST_FIRST; s++) begin
      if (grant[s]) begin
        entry_data = head_data[s][DATA_W-1:0];
      end
    end
  end

  assign from_config = grant[SLICES];
  assign is_slot = !from_config && kind == KIND_SLOT;
  assign is_line = !from_config && kind == KIND_LINE;
  assign last = is_slot ? second_beat : (from_config || entry_last);
  assign east_line = is_line && source >= SOURCE_W'(EAST_FIRST);
  assign west_line = is_line && !east_line;

  // EAST BUS
  // The east line register and its copy of the slot flag are placed beside the read-data buffer,
  // so the slot beat and the line beats of slices 2 and 3 share one bus to the output register.
  logic              east_load;
  logic              east_gated_clk;
  logic [DATA_W-1:0] east_line_data;
  logic              east_slot;

  assign east_load = issue && east_line;

  ha_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (east_gated_clk)
  );

  always_ff @(posedge east_gated_clk) begin
    east_line_data <= grant[SLICES-1] ? head_data[SLICES-1][DATA_W-1:0] : head_data[EAST_FIRST][DATA_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_slot <= 1'b0;
    end else if (issue) begin
      east_slot <= is_slot;
    end
  end

  assign east_bus = east_slot ? buffer_data : east_line_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign pop[s] = issue && grant[s] && (!is_slot || second_beat);
  end

  assign config_pop = issue && from_config;
  assign buffer_read = issue && is_slot;
  assign buffer_addr = {source[SLICE_W-1:0], slot, second_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_source <= '0;
      second_beat <= 1'b0;
      slice_credit <= '0;
    end else begin
      if (issue) begin
        locked <= !last;
        lock_source <= source;
        second_beat <= is_slot && !second_beat;
      end
      slice_credit <= pop;
    end
  end

  // BEAT REGISTER
  logic beat_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (issue_allowed) begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_east <= is_slot || east_line;
      beat_opcode <= from_config ? config_opcode : opcode;
      beat_dst <= from_config ? config_dst : dst;
      beat_txn <= from_config ? config_txn : txn;
      beat_htid <= from_config ? HTID_W'(0) : {source[SLICE_W-1:0], index};
      beat_last <= last;
    end
  end

  ha_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    if (from_config) begin
      beat_data <= DATA_W'(config_data);
    end else if (west_line) begin
      beat_data <= entry_data;
    end else begin
      beat_data <= '0;
    end
  end

  // OUTPUT REGISTER
  logic out_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_load) begin
      rsp_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_advance) begin
      rsp_opcode <= beat_opcode;
      rsp_dst <= beat_dst;
      rsp_txn <= beat_txn;
      rsp_htid <= beat_htid;
      rsp_last <= beat_last;
    end
  end

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat_advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    rsp_data <= beat_east ? east_bus : beat_data;
  end

endmodule

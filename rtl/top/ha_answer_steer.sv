// Core side of the answer records: each goes to the slice that owns the tag.
module ha_answer_steer
  import ha_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,                     // records may be read

  // RECORD CROSSING
  input  logic                     record_valid,
  input  logic [SLOT_W+1:0]        record_data,             // {tag, status}
  output logic                     record_read,

  // SLICES
  output logic [SLICES-1:0]        slice_valid,
  output logic [SLICE_SLOT_W-1:0]  out_slot,
  output logic [1:0]               out_status,

  output logic                     mc_error
);

  logic [SLOT_W-1:0] tag;
  logic [1:0]        status;

  assign {tag, status} = record_data;
  assign record_read = record_valid && run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      mc_error <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= record_read && tag[SLOT_W-1 -: SLICE_W] == SLICE_W'(s);
      end
      mc_error <= record_read && status != MC_OK;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= tag[SLICE_SLOT_W-1:0];
    out_status <= status;
  end

endmodule

// Memory-controller side of the read-data buffer: mcrd_ beats into the buffer, answer records out.
module ha_read_data_receiver
  import ha_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 run,                         // records may be sent

  // PINS
  input  logic                 mcrd_valid,
  input  logic [SLOT_W-1:0]    mcrd_tag,
  input  logic [1:0]           mcrd_status,
  input  logic [DATA_W-1:0]    mcrd_data,

  // READ-DATA BUFFER
  output logic                 buffer_write,
  output logic [SLOT_W:0]      buffer_addr,                 // {tag, beat}
  output logic [DATA_W-1:0]    buffer_data,

  // ANSWER RECORDS
  output logic                 record_write,
  output logic [SLOT_W+1:0]    record_data,                 // {tag, status}

  // OUTSTANDING READS
  input  logic                 read_accepted,
  output logic                 idle
);

  // INPUT REGISTER
  logic              valid;
  logic [SLOT_W-1:0] tag;
  logic [1:0]        status;
  logic              in_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= mcrd_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag <= mcrd_tag;
    status <= mcrd_status;
  end

  ha_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (mcrd_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    buffer_data <= mcrd_data;
  end

  // BEATS
  // The two beats of an answer are never split by another tag, so one flag tells the beat.
  logic       ok;
  logic       second_beat;
  logic       complete;
  logic [1:0] record_status;

  assign ok = status == MC_OK;
  assign complete = valid && (!ok || second_beat);
  assign buffer_write = valid && ok;
  assign buffer_addr = {tag, second_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (valid) begin
      second_beat <= ok && !second_beat;
    end
  end

  // The reserved status value counts as ERROR.
  always_comb begin
    if (ok) begin
      record_status = MC_OK;
    end else if (status == MC_CANCELLED) begin
      record_status = MC_CANCELLED;
    end else begin
      record_status = MC_ERROR;
    end
  end

  assign record_write = complete && run;
  assign record_data = {tag, record_status};

  // OUTSTANDING READS
  // Only this side's reset clears the count, so reads sent before a core reset are
  // still waited for.
  // A READ accepted on mcreq_ comes late from mcreq_ready, so it only selects between two counts.
  logic [SLOT_W:0] outstanding;
  logic [SLOT_W:0] outstanding_left;
  logic [SLOT_W:0] outstanding_added;

  assign outstanding_left = outstanding - (SLOT_W+1)'(complete && outstanding != '0);
  assign outstanding_added = outstanding_left + (SLOT_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= read_accepted ? outstanding_added : outstanding_left;
    end
  end

  assign idle = outstanding == '0;

endmodule

// Memory-controller side of the request crossing: the mcreq_ flops.
module ha_mc_request_sender
  import ha_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 run,                         // the crossing may be read

  // REQUEST CROSSING
  input  logic                 crossing_valid,
  input  logic [1+1+ADDR_W+SLOT_W-1:0] crossing_data,       // {opcode, addr, tag}
  output logic                 crossing_read,

  // PINS
  output logic                 mcreq_valid,
  input  logic                 mcreq_ready,
  output logic [1:0]           mcreq_opcode,
  output logic [ADDR_W-1:0]    mcreq_addr,
  output logic [SLOT_W-1:0]    mcreq_tag,

  // ACCEPTED
  output logic                 read_accepted,
  output logic                 write_accepted,
  output logic [SLOT_W-2:0]    write_line,                  // {slice, line}
  output logic                 busy
);

  logic [1:0]          opcode;
  logic [ADDR_W-1:0]   addr;
  logic [SLOT_W-1:0]   tag;
  logic                load;
  logic                accepted;

  assign {opcode, addr, tag} = crossing_data;
  assign load = !mcreq_valid || mcreq_ready;
  assign crossing_read = load && crossing_valid && run;
  assign accepted = mcreq_valid && mcreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mcreq_valid <= 1'b0;
    end else if (load) begin
      mcreq_valid <= crossing_read;
    end
  end

  // A WRITE goes out with tag 0; its line is kept for the write-data side. A gate instead
  // of a load mux keeps mcreq_ready off the enables of the payload flops.
  logic out_gated_clk;

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (crossing_read || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    mcreq_opcode <= opcode;
    mcreq_addr <= addr;
    mcreq_tag <= opcode == MC_WRITE ? '0 : tag;
    write_line <= tag[SLOT_W-2:0];
  end

  assign read_accepted = accepted && mcreq_opcode == MC_READ;
  assign write_accepted = accepted && mcreq_opcode == MC_WRITE;
  assign busy = mcreq_valid;

endmodule

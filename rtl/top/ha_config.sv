// Configuration registers and their response queue.
module ha_config
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // REQUESTS
  input  logic                request_valid,
  input  logic [3:0]          request_opcode,
  input  logic [3:0]          request_index,
  input  logic [SRC_W-1:0]    request_src,
  input  logic [TXN_W-1:0]    request_txn,
  input  logic [CFG_W-1:0]    request_data,

  // EVENTS
  input  logic                request_counted,
  input  logic                mc_error,
  input  logic [5:0]          lost_writes,                  // lines lost this cycle

  // RESPONSES
  output logic                response_valid,
  output logic [2:0]          response_opcode,
  output logic [SRC_W-1:0]    response_dst,
  output logic [TXN_W-1:0]    response_txn,
  output logic [CFG_W-1:0]    response_data,
  input  logic                response_pop
);

  localparam int RESPONSE_W = 3 + SRC_W + TXN_W + CFG_W;

  logic [CFG_W-1:0] scratch;
  logic [CFG_W-1:0] mc_errors;
  logic [CFG_W-1:0] lost_write_count;
  logic [CFG_W-1:0] requests;
  logic             write;
  logic             read;
  logic             clear_mc_errors;
  logic             clear_lost_writes;
  logic             clear_requests;
  logic [CFG_W:0]   lost_sum;

  assign write = request_valid && request_opcode == REQ_CFG_WR;
  assign read = request_valid && request_opcode == REQ_CFG_RD;
  assign clear_mc_errors = write && request_index == CFG_MC_ERRORS;
  assign clear_lost_writes = write && request_index == CFG_LOST_WRITES;
  assign clear_requests = write && request_index == CFG_REQUESTS;
  assign lost_sum = {1'b0, lost_write_count} + (CFG_W+1)'(lost_writes);

  // REGISTERS
  // A clearing write wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      mc_errors <= '0;
      lost_write_count <= '0;
      requests <= '0;
    end else begin
      if (write && request_index == CFG_SCRATCH) begin
        scratch <= request_data;
      end

      if (clear_mc_errors) begin
        mc_errors <= '0;
      end else if (mc_error && mc_errors != '1) begin
        mc_errors <= mc_errors + CFG_W'(1);
      end

      if (clear_lost_writes) begin
        lost_write_count <= '0;
      end else if (lost_sum[CFG_W]) begin
        lost_write_count <= '1;
      end else begin
        lost_write_count <= lost_sum[CFG_W-1:0];
      end

      if (clear_requests) begin
        requests <= '0;
      end else if (request_counted) begin
        requests <= requests + CFG_W'(1);
      end
    end
  end

  // RESPONSE
  logic [2:0]       opcode;
  logic [CFG_W-1:0] value;

  always_comb begin
    case (request_index)
      CFG_ID:          value = ID_VALUE;
      CFG_SCRATCH:     value = scratch;
      CFG_MC_ERRORS:   value = mc_errors;
      CFG_LOST_WRITES: value = lost_write_count;
      CFG_REQUESTS:    value = requests;
      default:         value = '0;
    endcase
  end

  always_comb begin
    if (read) begin
      opcode = RSP_CFG_DATA;
    end else if (write) begin
      opcode = RSP_CFG_ACK;
    end else begin
      opcode = RSP_REJECT;
    end
  end

  ha_fifo #(
    .WIDTH (RESPONSE_W),
    .DEPTH (CFG_CREDITS)
  ) u_responses (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (request_valid),
    .push_data   ({opcode, request_src, request_txn, read ? value : CFG_W'(0)}),
    .pop         (response_pop),
    .head_valid  (response_valid),
    .head_data   ({response_opcode, response_dst, response_txn, response_data})
  );

endmodule

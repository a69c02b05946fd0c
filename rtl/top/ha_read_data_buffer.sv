// Read-data buffer: 64 lines of two beats across four register files, written on mc_clk, read on core_clk.
module ha_read_data_buffer
  import ha_pkg::*;
(
  input  logic                mc_clk,
  input  logic                write_enable,
  input  logic [SLOT_W:0]     write_addr,
  input  logic [DATA_W-1:0]   write_data,
  input  logic                core_clk,
  input  logic                read_enable,
  input  logic [SLOT_W:0]     read_addr,
  output logic [DATA_W-1:0]   read_data
);

  for (genvar i = 0; i < DATA_W / 64; i++) begin : g_macro
    ha_regfile_128x64_dual_clock u_regfile (
      .read_clk     (core_clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[i*64 +: 64]),
      .write_clk    (mc_clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data[i*64 +: 64]),
      .write_mask   ('1)
    );
  end

endmodule

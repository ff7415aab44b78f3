// Single-port RAM wrapper, 64 x 256

module jsu_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // block the port during scan shift
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

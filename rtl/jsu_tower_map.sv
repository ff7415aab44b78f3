// Tower map

module jsu_tower_map (
  input  logic         clk,
  input  logic         scan_en,

  // block writes from the loader, one a bank
  input  logic [3:0]   write_enable,
  input  logic [27:0]  write_address,
  input  logic [255:0] write_data,

  // neighbourhood reads from the fill engine
  input  logic         read_enable,
  input  logic [27:0]  read_address,
  output logic [255:0] read_data
);

  // bank {eta block parity, column block parity}
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    jsu_regfile_128x64 u_blocks (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[7*bank +: 7]),
      .write_data    (write_data[64*bank +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (read_enable),
      .read_address  (read_address[7*bank +: 7]),
      .read_data     (read_data[64*bank +: 64])
    );
  end

endmodule

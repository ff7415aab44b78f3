// Track bus pass-through

module jsu_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] south_data;
  logic [255:0] middle_data;
  logic         south_valid;
  logic         middle_valid;
  logic         north_valid;

  // three stages, data without reset
  always_ff @(posedge clk) begin
    south_data <= in_data;
    middle_data <= south_data;
    out_data <= middle_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      middle_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= in_valid;
      middle_valid <= south_valid;
      north_valid <= middle_valid;
    end
  end

  // The reset reaches the flops one edge late, so also hold the output low
  // from the moment it is asserted.
  assign out_valid = north_valid && rst_n;

endmodule

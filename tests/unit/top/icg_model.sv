// Clock gate cell model for simulation

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule

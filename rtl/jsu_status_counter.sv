// Saturating status counter

module jsu_status_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  // Register the step beside the counter, because it comes from another unit
  // and the 32-bit increment leaves no time for the wire.
  logic [STEP_BITS-1:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step;
  end

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step_q);

  // stop at the maximum
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (sum[32])
      count <= '1;
    else
      count <= sum[31:0];
  end

endmodule

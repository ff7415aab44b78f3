// Register bus bridge, core side

module jsu_reg_bridge
  import jsu_reg_pkg::*;
(
  input  logic        clk,
  input  logic        config_rst_n,

  // request and answer, crossing from and to axi_clk
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        answer_toggle,
  output logic [31:0] answer_rdata,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [5:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  logic       seen;
  logic       busy;
  logic [1:0] wait_count;
  logic       start;
  logic       answer;

  // The request holds for two core edges, so a toggle acts exactly once.
  assign start = request_toggle != seen;
  assign answer = busy && wait_count == 2'(READ_EDGE - 1);

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      seen <= 1'b0;
      busy <= 1'b0;
      wait_count <= '0;
      bus_valid <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      bus_valid <= start;
      if (start) begin
        seen <= request_toggle;
        busy <= 1'b1;
        wait_count <= '0;
      end else if (answer) begin
        busy <= 1'b0;
        answer_toggle <= !answer_toggle;
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= request_write;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  // Hold the read data with the answer until the next request.
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      answer_rdata <= '0;
    else if (answer)
      answer_rdata <= bus_rdata;
  end

endmodule

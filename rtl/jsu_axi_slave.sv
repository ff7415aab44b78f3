// AXI4-Lite slave

module jsu_axi_slave
  import jsu_reg_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  // request and answer, crossing to and from clk
  output logic        request_toggle,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic [31:0] answer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   write_accept;
  logic   read_accept;
  logic   answer_seen;
  logic   response_valid;
  logic   write_error;
  logic   read_error;
  logic   read_id;

  // mapped registers
  function automatic logic mapped(input logic [11:0] address);
    logic [5:0] word;
    word = address[7:2];
    if (address[11:8] != 4'd0 || address[1:0] != 2'd0)
      return 1'b0;
    return word <= REG_COMMIT ||
           (word >= REG_NOISE_THRESHOLD && word <= REG_NOISE_THRESHOLD + 6'd7) ||
           (word >= REG_EVENTS_DONE && word <= REG_JET_EVENTS_LOST);
  endfunction

  function automatic logic read_only(input logic [11:0] address);
    return address[7:2] == REG_ID || address[7:2] >= REG_EVENTS_DONE;
  endfunction

  assign write_error = !mapped(awaddr) || read_only(awaddr);
  assign read_error = !mapped(araddr);
  assign read_id = araddr[7:2] == REG_ID;

  // Ready and valid leave from flops, and a domain in reset offers none of them.
  assign awready = write_ready && rst_n;
  assign wready = write_ready && rst_n;
  assign arready = read_ready && rst_n;
  assign bvalid = response_valid && request_write && rst_n;
  assign rvalid = response_valid && !request_write && rst_n;

  assign write_accept = awready && awvalid && wvalid;
  assign read_accept = arready && arvalid;

  // Offer ready one edge after both write channels are valid, or after a read
  // is valid and no write is, but never at the edge that accepts the other
  // kind, which leaves IDLE. These flops have no reset term, so that the first
  // offer after reset falls on edge A+2.
  always_ff @(posedge axi_clk) begin
    write_ready <= state == IDLE && awvalid && wvalid && !write_accept && !read_accept;
    read_ready <= state == IDLE && arvalid && !(awvalid && wvalid) && !read_accept && !write_ready;
  end

  // transaction
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      answer_seen <= 1'b0;
      response_valid <= 1'b0;
      bresp <= RESP_OKAY;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept) begin
            request_write <= 1'b1;
            if (write_error) begin
              state <= RESPOND;
              response_valid <= 1'b1;
              bresp <= RESP_SLVERR;
            end else begin
              state <= WAIT;
              request_toggle <= !request_toggle;
            end
          end else if (read_accept) begin
            request_write <= 1'b0;
            if (read_error || read_id) begin
              state <= RESPOND;
              response_valid <= 1'b1;
              rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
              rdata <= read_error ? 32'd0 : ID_VALUE;
            end else begin
              state <= WAIT;
              request_toggle <= !request_toggle;
            end
          end
        end
        WAIT: begin
          if (answer_toggle != answer_seen) begin
            answer_seen <= answer_toggle;
            state <= RESPOND;
            response_valid <= 1'b1;
            bresp <= RESP_OKAY;
            rresp <= RESP_OKAY;
            rdata <= answer_rdata;
          end
        end
        default: begin
          if ((bvalid && bready) || (rvalid && rready)) begin
            state <= IDLE;
            response_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      request_addr <= awaddr[7:2];
      request_wdata <= wdata;
    end else if (read_accept) begin
      request_addr <= araddr[7:2];
    end
  end

endmodule

// Jet seed registers

module jsu_seed_regs
  import jsu_reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_rst_n,

  // register bus, one stage behind the tower distribution's
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  // admitted first words
  input  logic        event_start,
  input  logic        event_take,
  input  logic        event_parity,

  output logic [19:0] threshold_in_use,
  output logic [23:0] radius_by_parity
);

  logic        local_valid;
  logic        local_write;
  logic [5:0]  local_addr;
  logic [31:0] local_wdata;
  logic [19:0] threshold_staged;
  logic [11:0] radius_staged;
  logic [11:0] radius_in_use;
  logic [11:0] radius_next;
  logic [31:0] read_value;
  logic        local_rst_n;

  // Delay the configuration reset by one edge, as the bus and the take are
  // delayed, so that a reset at a take clears both halves of the snapshot
  // before it or after it.
  always_ff @(posedge clk) begin
    local_rst_n <= config_rst_n;
  end

  // register the bus at this block
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      local_valid <= 1'b0;
    else
      local_valid <= bus_valid;
  end

  always_ff @(posedge clk) begin
    local_write <= bus_write;
    local_addr <= bus_addr;
    local_wdata <= bus_wdata;
  end

  // staged values
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      threshold_staged <= JET_THRESHOLD_RESET;
      radius_staged <= JET_RADIUS_RESET;
    end else if (local_valid && local_write) begin
      if (local_addr == REG_JET_THRESHOLD)
        threshold_staged <= local_wdata[19:0];
      if (local_addr == REG_JET_RADIUS)
        radius_staged <= local_wdata[11:0];
    end
  end

  // The take comes one edge after the tower distribution's, as the bus does,
  // so that writes and takes keep their order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_in_use <= JET_THRESHOLD_RESET;
      radius_in_use <= JET_RADIUS_RESET;
    end else if (event_take) begin
      threshold_in_use <= threshold_staged;
      radius_in_use <= radius_staged;
    end
  end

  // Keep each event's radius by parity, raised to the minimum, because
  // association runs past the next event's first word.
  assign radius_next = event_take ? radius_staged : radius_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n)
      radius_by_parity <= {2{JET_RADIUS_RESET}};
    else if (event_start) begin
      if (event_parity)
        radius_by_parity[23:12] <= radius_next < JET_RADIUS_MIN ? JET_RADIUS_MIN : radius_next;
      else
        radius_by_parity[11:0] <= radius_next < JET_RADIUS_MIN ? JET_RADIUS_MIN : radius_next;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (local_addr == REG_JET_THRESHOLD)
      read_value[19:0] = threshold_staged;
    if (local_addr == REG_JET_RADIUS)
      read_value[11:0] = radius_staged;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      bus_rdata <= '0;
    else if (local_valid)
      bus_rdata <= local_write ? '0 : read_value;
  end

endmodule

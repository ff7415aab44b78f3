// Collection and jet status registers

module jsu_status_regs
  import jsu_reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_rst_n,

  // register bus from the bridge
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [5:0]  bus_addr,
  output logic [31:0] bus_rdata,

  // counter steps
  input  logic [3:0]  records_dropped,
  input  logic        records_unassociated,
  input  logic        events_truncated,
  input  logic        jet_events_lost
);

  logic        local_valid;
  logic        local_write;
  logic [5:0]  local_addr;
  logic [31:0] dropped_count;
  logic [31:0] unassociated_count;
  logic [31:0] truncated_count;
  logic [31:0] lost_count;
  logic [31:0] read_value;

  // register the bus at this block
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      local_valid <= 1'b0;
    else
      local_valid <= bus_valid;
  end

  always_ff @(posedge clk) begin
    local_write <= bus_write;
    local_addr <= bus_addr;
  end

  // counters
  jsu_status_counter #(.STEP_BITS(4)) u_records_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (records_dropped),
    .count (dropped_count)
  );

  jsu_status_counter u_records_unassociated (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (records_unassociated),
    .count (unassociated_count)
  );

  jsu_status_counter u_events_truncated (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (events_truncated),
    .count (truncated_count)
  );

  jsu_status_counter u_jet_events_lost (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (jet_events_lost),
    .count (lost_count)
  );

  // read mux
  always_comb begin
    case (local_addr)
      REG_RECORDS_DROPPED: read_value = dropped_count;
      REG_RECORDS_UNASSOCIATED: read_value = unassociated_count;
      REG_EVENTS_TRUNCATED: read_value = truncated_count;
      REG_JET_EVENTS_LOST: read_value = lost_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!config_rst_n)
      bus_rdata <= '0;
    else if (local_valid)
      bus_rdata <= local_write ? '0 : read_value;
  end

endmodule

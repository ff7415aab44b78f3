// Tower distribution registers

module jsu_dist_regs
  import jsu_reg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_rst_n,
  input  logic         scan_en,

  // register bus from the bridge
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [5:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,

  // register bus, one stage on
  output logic         next_valid,
  output logic         next_write,
  output logic [5:0]   next_addr,
  output logic [31:0]  next_wdata,

  // settings
  input  logic         take,
  output logic         commit_pending,
  output logic [3:0]   class_next,
  output logic [29:0]  noise_first_next,
  output logic [239:0] noise_in_use,

  // counter steps
  input  logic         event_done,
  input  logic         event_malformed,
  input  logic         event_overrun
);

  logic [3:0]   class_staged;
  logic [3:0]   class_in_use;
  logic [239:0] noise_staged;
  logic         write_class;
  logic         write_commit;
  logic [7:0]   write_noise;
  logic [31:0]  events_done;
  logic [31:0]  events_malformed;
  logic [31:0]  events_overrun;
  logic [31:0]  read_value;
  logic         in_use_clk;

  // register the bus at this block
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= bus_valid;
  end

  always_ff @(posedge clk) begin
    next_write <= bus_write;
    next_addr <= bus_addr;
    next_wdata <= bus_wdata;
  end

  // decode writes
  assign write_class = next_valid && next_write && next_addr == REG_CLASS;
  assign write_commit = next_valid && next_write && next_addr == REG_COMMIT && next_wdata[0];
  for (genvar g = 0; g < 8; g++) begin : gen_noise_write
    assign write_noise[g] = next_valid && next_write && next_addr == REG_NOISE_THRESHOLD + 6'(g);
  end

  // staged class
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      class_staged <= CLASS_RESET;
    else if (write_class)
      class_staged <= next_wdata[3:0];
  end

  // staged noise thresholds, one gated group a register
  for (genvar g = 0; g < 8; g++) begin : gen_noise_staged
    logic        gated_clk;
    logic [29:0] staged;

    jsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_noise[g] || !config_rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!config_rst_n)
        staged <= NOISE_THRESHOLD_RESET;
      else
        staged <= next_wdata[29:0];
    end

    assign noise_staged[30*g +: 30] = staged;
  end

  // A commit written in the edge of a take stays pending for the next event.
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      commit_pending <= 1'b0;
    else if (write_commit)
      commit_pending <= 1'b1;
    else if (take)
      commit_pending <= 1'b0;
  end

  // settings for a first word admitted now
  assign class_next = commit_pending ? class_staged : class_in_use;
  assign noise_first_next = commit_pending ? noise_staged[29:0] : noise_in_use[29:0];

  // settings in use
  jsu_clock_gate u_in_use_gate (
    .clk       (clk),
    .enable    (take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (in_use_clk)
  );

  always_ff @(posedge in_use_clk) begin
    if (!rst_n) begin
      class_in_use <= CLASS_RESET;
      noise_in_use <= {8{NOISE_THRESHOLD_RESET}};
    end else begin
      class_in_use <= class_staged;
      noise_in_use <= noise_staged;
    end
  end

  // event counters
  jsu_status_counter u_events_done (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (event_done),
    .count (events_done)
  );

  jsu_status_counter u_events_malformed (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (event_malformed),
    .count (events_malformed)
  );

  jsu_status_counter u_events_overrun (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (event_overrun),
    .count (events_overrun)
  );

  // read mux
  always_comb begin
    read_value = '0;
    case (next_addr)
      REG_CLASS: read_value[3:0] = class_staged;
      REG_COMMIT: read_value[0] = commit_pending;
      REG_EVENTS_DONE: read_value = events_done;
      REG_EVENTS_MALFORMED: read_value = events_malformed;
      REG_EVENTS_OVERRUN: read_value = events_overrun;
      default: begin
        if (next_addr[5:3] == REG_NOISE_THRESHOLD[5:3])
          read_value[29:0] = noise_staged[30*next_addr[2:0] +: 30];
      end
    endcase
  end

  // Load the read data on every access, so that other blocks' registers answer zero.
  always_ff @(posedge clk) begin
    if (!config_rst_n)
      bus_rdata <= '0;
    else if (next_valid)
      bus_rdata <= next_write ? '0 : read_value;
  end

endmodule

// Jet path unit testbench

`timescale 1ns/1ps

module tb_jsu_jet_path;

  parameter int N_JETS = 8;

  localparam int WATCHDOG_CYCLES = 400000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                rec_valid = 1'b0;
  logic [159:0]        rec_data = '0;
  logic [2:0]          rec_link = '0;
  logic [N_JETS-1:0]   axis_valid = '0;
  logic [3*N_JETS-1:0] axis_eta = '0;
  logic [3*N_JETS-1:0] axis_phi = '0;
  logic [11:0]         radius_sq = '0;
  logic                event_close = 1'b0;
  logic                event_truncated = 1'b0;
  logic                event_incomplete = 1'b0;
  logic [63:0]         jet_data;
  logic                jet_valid;
  logic                jet_last;
  logic                jet_ready = 1'b0;
  logic                unassociated_pulse;
  logic                events_lost_pulse;

  jsu_jet_path #(.N_JETS(N_JETS)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_link           (rec_link),
    .axis_valid         (axis_valid),
    .axis_eta           (axis_eta),
    .axis_phi           (axis_phi),
    .radius_sq          (radius_sq),
    .event_close        (event_close),
    .event_truncated    (event_truncated),
    .event_incomplete   (event_incomplete),
    .jet_data           (jet_data),
    .jet_valid          (jet_valid),
    .jet_last           (jet_last),
    .jet_ready          (jet_ready),
    .unassociated_pulse (unassociated_pulse),
    .events_lost_pulse  (events_lost_pulse)
  );

  always #0.5 clk = ~clk;

  // stimulus, one line a cycle, applied after the falling edge
  string  stimulus_path;
  string  log_path;
  int     stimulus;
  int     log_file;
  int     cycle = -1;
  int     errors = 0;
  bit     done = 1'b0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("BENCH FAIL: +stimulus= and +log= are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus == 0 || log_file == 0) begin
      $display("BENCH FAIL: cannot open %s or %s", stimulus_path, log_path);
      $finish;
    end
    $display("bench: %0d jets, stimulus %s", N_JETS, stimulus_path);
  end

  always @(negedge clk) begin
    int        fields;
    bit        line_rst_n;
    bit        line_valid;
    bit [159:0] line_data;
    bit [2:0]  line_link;
    bit        line_close;
    bit        line_truncated;
    bit        line_incomplete;
    bit [11:0] line_axis_valid;
    bit [35:0] line_axis_eta;
    bit [35:0] line_axis_phi;
    bit [11:0] line_radius;
    bit        line_ready;
    if (!done) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n", line_rst_n, line_valid,
                       line_data, line_link, line_close, line_truncated, line_incomplete,
                       line_axis_valid, line_axis_eta, line_axis_phi, line_radius, line_ready);
      if (fields != 12) begin
        done = 1'b1;
        rec_valid <= 1'b0;
        event_close <= 1'b0;
        jet_ready <= 1'b1;
      end else begin
        rst_n <= line_rst_n;
        rec_valid <= line_valid;
        rec_data <= line_data;
        rec_link <= line_link;
        event_close <= line_close;
        event_truncated <= line_truncated;
        event_incomplete <= line_incomplete;
        axis_valid <= line_axis_valid[N_JETS-1:0];
        axis_eta <= line_axis_eta[3*N_JETS-1:0];
        axis_phi <= line_axis_phi[3*N_JETS-1:0];
        radius_sq <= line_radius;
        jet_ready <= line_ready;
      end
    end
  end

  // log of the outputs, by the edge that samples them
  logic [63:0] held_data;
  logic        held_last;
  logic        offered = 1'b0;

  always @(posedge clk) begin
    if (jet_valid && !offered)
      $fdisplay(log_file, "offer %0d %0d", cycle, jet_last);
    if (jet_valid && offered && (jet_data != held_data || jet_last != held_last)) begin
      $display("BENCH ERROR: jet_data changed while held, cycle %0d", cycle);
      errors++;
    end
    if (!rst_n && jet_valid) begin
      $display("BENCH ERROR: jet_valid high in reset, cycle %0d", cycle);
      errors++;
    end
    if (jet_valid && jet_ready)
      $fdisplay(log_file, "take %0d %016x %0d", cycle, jet_data, jet_last);
    if (events_lost_pulse)
      $fdisplay(log_file, "lost %0d", cycle);
    if (unassociated_pulse)
      $fdisplay(log_file, "unassociated %0d", cycle);
    offered <= jet_valid && !jet_ready;
    held_data <= jet_data;
    held_last <= jet_last;
    cycle <= cycle + 1;
  end

  // end after the stimulus and the drain
  int drain = 0;

  always @(posedge clk) begin
    if (done)
      drain <= drain + 1;
    if (drain == 200 || cycle == WATCHDOG_CYCLES) begin
      if (cycle == WATCHDOG_CYCLES) begin
        $display("BENCH ERROR: watchdog");
        errors++;
      end
      $fdisplay(log_file, "end %0d", cycle);
      $fclose(log_file);
      $display("bench: %0d cycles, %0d errors", cycle, errors);
      if (errors == 0)
        $display("BENCH DONE");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

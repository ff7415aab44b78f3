// Sector unit testbench

`timescale 1ns/1ps

module tb_jsu_sector;
  import jsu_pkg::*;

  localparam int MAX_EVENTS = 128;
  localparam int MAX_EXPECTED = 8192;
  localparam int MAX_RECEIVED = 64;
  localparam int LATE_READY_DELAY = 20;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESET_DELAY = 190;

  // descriptor fields
  function automatic int field(input logic [63:0] descriptor, input int lsb, input int width);
    return int'((descriptor >> lsb) & ((64'd1 << width) - 1));
  endfunction

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [95:0]  tower_data = '0;
  logic         tower_valid = 1'b0;
  logic         tower_first = 1'b0;
  logic [1:0]   cfg_seed_class = '0;
  logic [1:0]   cfg_grow_class = '0;
  logic [159:0] cluster_data;
  logic         cluster_valid;
  logic         cluster_ready = 1'b0;
  logic         cluster_end;
  logic [7:0]   cluster_status;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  jsu_sector dut (.*);

  real period_ns = 1.0396;
  always #(period_ns / 2.0) clk = ~clk;

  // vectors
  string        vectors;
  logic [95:0]  words [MAX_EVENTS * 128];
  logic [63:0]  events [MAX_EVENTS + 1];
  logic [159:0] expected [MAX_EXPECTED];
  int           event_count;

  // what came out
  int           cycle = 0;
  int           ends_seen = 0;
  int           first_cycle [MAX_EVENTS];
  int           end_cycle [MAX_EVENTS];
  int           last_record_cycle [MAX_EVENTS];
  logic [7:0]   status [MAX_EVENTS];
  int           received_count [MAX_EVENTS];
  logic [159:0] received [MAX_EVENTS][MAX_RECEIVED];
  int           errors = 0;
  logic         skipped [MAX_EVENTS];

  always @(posedge clk) cycle <= cycle + 1;

  // drive the stream
  // The word after a reset comes with the first edge at which rst_n is high.
  logic release_reset = 1'b0;

  task automatic send(input logic [95:0] data, input logic first, input logic [1:0] seed_class,
                      input logic [1:0] grow_class);
    @(negedge clk);
    if (release_reset) begin
      rst_n <= 1'b1;
      release_reset = 1'b0;
    end
    tower_data <= data;
    tower_valid <= 1'b1;
    tower_first <= first;
    cfg_seed_class <= seed_class;
    cfg_grow_class <= grow_class;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tower_valid <= 1'b0;
      tower_first <= 1'b0;
      tower_data <= {$urandom, $urandom, $urandom};
      cfg_seed_class <= 2'($urandom);
      cfg_grow_class <= 2'($urandom);
    end
  endtask

  task automatic run_stream();
    int next_start;
    next_start = 0;
    for (int number = 0; number < event_count; number++) begin
      logic [63:0] descriptor;
      logic [1:0]  seed_class;
      logic [1:0]  grow_class;
      int          prefix;
      int          prefix_words;
      descriptor = events[number + 1];
      seed_class = 2'(field(descriptor, 0, 2));
      grow_class = 2'(field(descriptor, 2, 2));
      prefix = field(descriptor, 13, 2);
      prefix_words = field(descriptor, 16, 7);
      // a core reset while the event before fills; what was in flight is lost
      if (field(descriptor, 26, 1) != 0) begin
        while (cycle < first_cycle[number - 1] + RESET_DELAY) idle(1);
        @(negedge clk);
        rst_n <= 1'b0;
        for (int index = drain_event; index < number; index++) skipped[index] = 1'b1;
        idle(4);
        ends_seen = number;
        drain_event = number;
        restart_event = number;
        release_reset = 1'b1;
      end else begin
        while (cycle < next_start) idle(1);
      end

      // words with no event open are ignored
      if (field(descriptor, 25, 1) != 0) begin
        for (int index = 0; index < 3; index++) begin
          send({$urandom, $urandom, $urandom}, 1'b0, ~seed_class, ~grow_class);
        end
        idle(1);
      end

      // an event that is aborted, by a gap or by a new first word
      if (prefix != 0) begin
        for (int index = 0; index < prefix_words; index++) begin
          send({$urandom, $urandom, $urandom}, index == 0, ~seed_class, ~grow_class);
        end
        if (prefix == 1) idle(1 + int'($urandom_range(3)));
      end

      first_cycle[number] = cycle + 1;
      for (int index = 0; index < 128; index++) begin
        send(words[128 * number + index], index == 0,
             index == 0 ? seed_class : ~seed_class, index == 0 ? grow_class : ~grow_class);
      end
      idle(1);
      next_start = first_cycle[number] + EVENT_SPACING;
      if ((number % 8) == 7) next_start += 200;
    end
  endtask

  // Records of event X come after the end of X-1 and before the end of X+1,
  // and events alternate in parity, so the parity tells X-1 from X. A reset
  // restarts the parity, and no record crosses it.
  int drain_event = 0;
  int restart_event = 0;
  int late_cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cluster_valid && cluster_ready) begin
        int number;
        number = ends_seen;
        if (ends_seen > restart_event && ends_seen <= event_count
            && cluster_data[159] == 1'(field(events[ends_seen], 27, 1))) number = ends_seen - 1;
        if (number >= event_count || received_count[number] >= MAX_RECEIVED) begin
          $display("ERROR: record with no event: %h", cluster_data);
          errors++;
        end else begin
          received[number][received_count[number]] = cluster_data;
          received_count[number]++;
          last_record_cycle[number] = cycle;
        end
      end
      if (cluster_end) begin
        if (ends_seen < event_count) begin
          status[ends_seen] = cluster_status;
          end_cycle[ends_seen] = cycle;
          $display("event %0d: end at %0d cycles, count %0d, truncated %0d, limit %0d", ends_seen,
                   cycle - first_cycle[ends_seen], cluster_status[5:0], cluster_status[6],
                   cluster_status[7]);
        end
        ends_seen++;
      end
    end
  end

  // ready by the draining event's mode
  always @(negedge clk) begin
    int mode;
    while (drain_event < event_count && drain_event < ends_seen
           && (received_count[drain_event] == int'(status[drain_event][5:0]) || skipped[drain_event])) begin
      drain_event++;
      late_cycle = -1;
    end
    mode = drain_event < event_count ? field(events[drain_event + 1], 23, 2) : 0;
    if (mode == 2 && drain_event < ends_seen && late_cycle < 0) late_cycle = cycle + LATE_READY_DELAY;
    case (mode)
      1: cluster_ready <= ($urandom % 4) != 0;
      2: cluster_ready <= late_cycle >= 0 && cycle >= late_cycle;
      default: cluster_ready <= 1'b1;
    endcase
  end

  // a record is held until taken
  logic         held_valid = 1'b0;
  logic [159:0] held_data;
  always @(posedge clk) begin
    if (rst_n && held_valid && (!cluster_valid || cluster_data != held_data)) begin
      $display("ERROR: record %h dropped before it was taken", held_data);
      errors++;
    end
    held_valid <= rst_n && cluster_valid && !cluster_ready;
    held_data <= cluster_data;
  end

  // compare one event
  function automatic int check_event(input int number);
    logic [63:0] descriptor;
    int complete;
    int offset;
    int entries;
    logic partial;
    logic [159:0] cut;
    logic found [MAX_RECEIVED];
    int bad;
    int extra;
    descriptor = events[number + 1];
    complete = field(descriptor, 4, 6);
    partial = field(descriptor, 12, 1) != 0;
    offset = field(descriptor, 32, 16);
    entries = field(descriptor, 48, 8);
    cut = partial ? expected[offset + entries - 1] : '0;
    bad = 0;
    extra = 0;
    for (int index = 0; index < MAX_RECEIVED; index++) found[index] = 1'b0;
    if (skipped[number]) begin
      $display("event %0d: reset in its fill, not checked", number);
      return 0;
    end
    if (number >= ends_seen) begin
      $display("event %0d: FAIL, no end", number);
      return 1;
    end
    if (status[number][6] != field(descriptor, 10, 1) || status[number][7] != field(descriptor, 11, 1)) begin
      $display("event %0d: FAIL, flags %b, expected truncated %0d limit %0d", number,
               status[number][7:6], field(descriptor, 10, 1), field(descriptor, 11, 1));
      bad++;
    end
    if (int'(status[number][5:0]) != received_count[number]) begin
      $display("event %0d: FAIL, status count %0d, %0d records came", number,
               status[number][5:0], received_count[number]);
      bad++;
    end
    for (int want = 0; want < complete; want++) begin
      int hit;
      hit = -1;
      for (int index = 0; index < received_count[number]; index++) begin
        if (!found[index] && hit < 0 && received[number][index] == expected[offset + want]) hit = index;
      end
      if (hit < 0) begin
        $display("event %0d: FAIL, missing record %h", number, expected[offset + want]);
        bad++;
      end else begin
        found[hit] = 1'b1;
      end
    end
    for (int index = 0; index < received_count[number]; index++) begin
      if (!found[index]) begin
        cluster_record_t got;
        cluster_record_t full;
        got = received[number][index];
        full = cut;
        // The cluster cut by the pop limit holds some of its towers only.
        if (partial && extra == 0 && got.parity == full.parity && got.seed_eta == full.seed_eta
            && got.seed_col == full.seed_col && got.e <= full.e && got.e_halo <= full.e_halo
            && got.em <= full.em && got.e != 0) begin
          extra++;
        end else begin
          $display("event %0d: FAIL, unexpected record %h", number, received[number][index]);
          bad++;
        end
      end
    end
    return bad;
  endfunction

  initial begin
    int passed;
    int failed;
    int worst_end;
    int worst_record;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/sector_unit/vectors";
    $readmemh({vectors, "/events.hex"}, events);
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/records.hex"}, expected);
    event_count = int'(events[0]);
    if (event_count <= 0 || event_count > MAX_EVENTS) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $fatal(1);
    end
    $display("bench: %0d events from %s", event_count, vectors);
    for (int number = 0; number < MAX_EVENTS; number++) begin
      received_count[number] = 0;
      last_record_cycle[number] = -1;
      skipped[number] = 1'b0;
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    run_stream();

    // wait for the last event to drain
    while (!(drain_event >= event_count) && cycle < WATCHDOG_CYCLES) @(posedge clk);
    repeat (20) @(posedge clk);
    if (cycle >= WATCHDOG_CYCLES) $display("ERROR: watchdog at %0d cycles", cycle);

    passed = 0;
    failed = 0;
    worst_end = 0;
    worst_record = 0;
    for (int number = 0; number < event_count; number++) begin
      if (check_event(number) == 0) passed++;
      else failed++;
      if (number < ends_seen) begin
        worst_end = end_cycle[number] - first_cycle[number] > worst_end
                  ? end_cycle[number] - first_cycle[number] : worst_end;
        if (last_record_cycle[number] - first_cycle[number] > worst_record
            && field(events[number + 1], 23, 2) == 0) begin
          worst_record = last_record_cycle[number] - first_cycle[number];
        end
      end
    end
    if (ends_seen != event_count) begin
      $display("ERROR: %0d ends for %0d events", ends_seen, event_count);
      errors++;
    end
    $display("FIGURE end_cycles %0d", worst_end);
    $display("FIGURE last_record_cycles %0d", worst_record);
    $display("%0d passed, %0d failed", passed, failed + errors);
    if (failed == 0 && errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL");
    $finish;
  end

endmodule

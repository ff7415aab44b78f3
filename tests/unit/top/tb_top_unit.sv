// Top level unit test
`timescale 1ps / 1ps

module tb_top_unit;

  localparam int N_JETS = 8;
  localparam int HALF_PERIOD = 520;

  // clocks with aligned rising edges
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(HALF_PERIOD) begin
    clk = !clk;
    if (clk)
      axi_clk = !axi_clk;
  end

  longint edge_count = 0;
  int     errors = 0;

  always @(posedge clk) edge_count++;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL at edge %0d: %s", edge_count, message);
  endtask

  // unit under test
  logic         rst_n;
  logic         axi_rst_n;
  logic [511:0] tower_data;
  logic         tower_valid;
  logic         tower_first;
  logic [63:0]  jet_data;
  logic         jet_valid;
  logic         jet_last;
  logic         jet_ready;
  logic [11:0]  awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;
  logic [255:0] trk_in_data;
  logic         trk_in_valid;
  logic [255:0] trk_out_data;
  logic         trk_out_valid;
  logic [11:0]  scan_out;

  jsu_top #(.N_JETS(N_JETS)) dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tower_data    (tower_data),
    .tower_valid   (tower_valid),
    .tower_first   (tower_first),
    .jet_data      (jet_data),
    .jet_valid     (jet_valid),
    .jet_last      (jet_last),
    .jet_ready     (jet_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .trk_in_data   (trk_in_data),
    .trk_in_valid  (trk_in_valid),
    .trk_out_data  (trk_out_data),
    .trk_out_valid (trk_out_valid),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- AXI

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [1:0] expected = 2'b00, input logic [3:0] strobe = 4'hF);
    @(negedge axi_clk);
    awaddr = address;
    wdata = value;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) @(negedge axi_clk);
    if (bresp !== expected)
      fail($sformatf("write of 0x%03h: bresp %b, expected %b", address, bresp, expected));
    @(posedge axi_clk);
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value,
                          input logic [1:0] expected = 2'b00);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge axi_clk);
    value = rdata;
    if (rresp !== expected)
      fail($sformatf("read of 0x%03h: rresp %b, expected %b", address, rresp, expected));
    @(posedge axi_clk);
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_value;
    axi_read(address, read_value);
    if (read_value !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, read_value, expected));
  endtask

  // ---------------------------------------------------------------- events

  typedef logic [15:0] grid_t [64][64];

  logic [29:0] noise_in_use [8];
  logic [29:0] noise_staged [8];
  logic [3:0]  class_in_use;
  logic [3:0]  class_staged;
  logic [19:0] threshold_in_use;
  logic [19:0] threshold_staged;
  logic [11:0] radius_in_use;
  logic [11:0] radius_staged;
  bit          commit_waiting;

  function automatic logic [1:0] noise_class(logic [9:0] et, logic [29:0] thresholds);
    return 2'(et >= thresholds[9:0]) + 2'(et >= thresholds[19:10]) + 2'(et >= thresholds[29:20]);
  endfunction

  // expected partition words
  logic [100:0] expected_words [8][$];
  int           stream_words = 0;

  function automatic void expect_streams(const ref grid_t grid, input int words);
    for (int k = 0; k < 8; k++) begin
      for (int word = 0; word < words; word++) begin
        logic [95:0] data;
        for (int t = 0; t < 6; t++) begin
          int column;
          int phi;
          logic [15:0] tower;
          column = 6 * (word % 2) + t;
          phi = (8 * k - 2 + column + 64) % 64;
          tower = grid[word / 2][phi];
          data[16*t +: 16] = {noise_class(tower[9:0], noise_in_use[word / 16]), tower[13:0]};
        end
        expected_words[k].push_back({word == 0, class_in_use, data});
      end
    end
  endfunction

  // axes by the specification's rule
  typedef struct {
    int count;
    int region [N_JETS];
  } axes_t;

  function automatic axes_t expected_axes(const ref grid_t grid);
    longint sums [8][8];
    longint totals [64];
    bit     peak;
    int     order [$];
    axes_t  axes;
    for (int re = 0; re < 8; re++)
      for (int rp = 0; rp < 8; rp++)
        sums[re][rp] = 0;
    for (int eta = 0; eta < 64; eta++)
      for (int phi = 0; phi < 64; phi++)
        if (noise_class(grid[eta][phi][9:0], noise_in_use[eta / 8]) != 0)
          sums[eta / 8][phi / 8] += grid[eta][phi][9:0];
    for (int re = 0; re < 8; re++) begin
      for (int rp = 0; rp < 8; rp++) begin
        int index;
        index = 8 * re + rp;
        peak = 1;
        totals[index] = 0;
        for (int d_re = -1; d_re <= 1; d_re++) begin
          for (int d_rp = -1; d_rp <= 1; d_rp++) begin
            int n_re;
            int n_rp;
            n_re = re + d_re;
            n_rp = (rp + d_rp + 8) % 8;
            if (n_re < 0 || n_re > 7)
              continue;
            totals[index] += sums[n_re][n_rp];
            if (d_re == 0 && d_rp == 0)
              continue;
            if (!(sums[re][rp] > sums[n_re][n_rp] ||
                  (sums[re][rp] == sums[n_re][n_rp] && index < 8 * n_re + n_rp)))
              peak = 0;
          end
        end
        if (peak && totals[index] >= threshold_in_use) begin
          int position;
          position = order.size();
          for (int j = 0; j < order.size(); j++) begin
            if (totals[index] > totals[order[j]]) begin
              position = j;
              break;
            end
          end
          order.insert(position, index);
        end
      end
    end
    axes.count = order.size() < N_JETS ? order.size() : N_JETS;
    for (int j = 0; j < axes.count; j++)
      axes.region[j] = order[j];
    return axes;
  endfunction

  // what each completed event should give
  typedef struct {
    longint      start;
    int          number;
    int          count [8];
    int          start_delay [8];
    int          end_delay [8];
    int          flags [8];
    axes_t       axes;
    logic [11:0] radius;
  } event_t;

  event_t completed [$];
  int     events_done = 0;
  int     events_malformed = 0;
  int     events_overrun = 0;
  longint last_done_start = -100000;
  longint event_start_by_number [int];

  // Build a grid of noise with a few energetic clusters and the partition
  // controls in ring 0.
  function automatic void make_grid(ref grid_t grid, input int seed, input int count [8],
                                    input int start_delay [8], input int end_delay [8], input int flags [8]);
    int unsigned state;
    state = seed;
    for (int eta = 0; eta < 64; eta++)
      for (int phi = 0; phi < 64; phi++) begin
        state = state * 1103515245 + 12345;
        grid[eta][phi] = {2'b11, 4'(state >> 20), 10'((state >> 8) % 6)};
      end
    for (int blob = 0; blob < 6; blob++) begin
      int eta;
      int phi;
      state = state * 1103515245 + 12345;
      eta = 1 + ((state >> 8) % 62);
      phi = (state >> 16) % 64;
      for (int d_eta = -1; d_eta <= 1; d_eta++)
        for (int d_phi = -1; d_phi <= 1; d_phi++) begin
          state = state * 1103515245 + 12345;
          grid[eta + d_eta][(phi + d_phi + 64) % 64][9:0] = 10'(40 + ((state >> 8) % 900));
        end
    end
    for (int k = 0; k < 8; k++) begin
      grid[0][8 * k][9:0] = 10'(count[k]);
      grid[0][8 * k + 1][9:0] = 10'(start_delay[k]);
      grid[0][8 * k + 2][9:0] = 10'(end_delay[k]);
      grid[0][8 * k + 3][9:0] = 10'(flags[k]);
    end
  endfunction

  // Send one event from the next edge on, starting at a falling edge of clk.
  // gap_at and first_at cut it short.
  task automatic send_event(const ref grid_t grid, input int gap_at = 999, input int first_at = 999);
    longint start;
    bit     admitted;
    int     words;
    event_t info;
    start = edge_count + 1;
    admitted = start - last_done_start >= 432;
    words = gap_at < first_at ? gap_at : first_at;
    if (words > 128)
      words = 128;
    if (!admitted)
      events_overrun++;
    else begin
      if (commit_waiting) begin
        noise_in_use = noise_staged;
        class_in_use = class_staged;
        threshold_in_use = threshold_staged;
        radius_in_use = radius_staged;
        commit_waiting = 0;
      end
      expect_streams(grid, words);
      if (words < 128)
        events_malformed++;
    end
    for (int word = 0; word < words; word++) begin
      for (int k = 0; k < 8; k++)
        for (int t = 0; t < 4; t++)
          tower_data[64*k + 16*t +: 16] = grid[word / 2][8 * k + 4 * (word % 2) + t];
      tower_valid = 1'b1;
      tower_first = word == 0;
      @(negedge clk);
    end
    tower_valid = 1'b0;
    tower_first = 1'b0;
    if (admitted && words == 128) begin
      info.number = events_done;
      event_start_by_number[events_done] = start;
      events_done++;
      last_done_start = start;
      info.start = start;
      info.axes = expected_axes(grid);
      info.radius = radius_in_use < 64 ? 12'd64 : radius_in_use;
      for (int k = 0; k < 8; k++) begin
        info.count[k] = grid[0][8 * k][5:0];
        info.start_delay[k] = grid[0][8 * k + 1][9:0];
        info.end_delay[k] = grid[0][8 * k + 2][9:0];
        info.flags[k] = grid[0][8 * k + 3][1:0];
      end
      completed.push_back(info);
    end
  endtask

  // Send an event whose first word is taken a given number of edges after a
  // staged write lands in the tower distribution's block. A write that lands
  // at that edge (0 edges before) is not taken by the event.
  task automatic send_beside_write(const ref grid_t grid, input logic [11:0] address,
                                   input logic [31:0] value, input int edges_before);
    fork
      axi_write(address, value);
    join_none
    do @(negedge clk); while (dut.bus_valid !== 1'b1);
    // the block writes two edges after the bridge, the take comes one edge after the pins
    repeat (edges_before) @(negedge clk);
    if (edges_before == 0)
      send_event(grid);
    else begin
      stage_write(address, value);
      send_event(grid);
    end
    if (edges_before == 0)
      stage_write(address, value);
    wait fork;
  endtask

  function automatic void stage_write(input logic [11:0] address, input logic [31:0] value);
    if (address == 12'h008)
      threshold_staged = value[19:0];
    else if (address >= 12'h040 && address < 12'h060)
      noise_staged[(address - 12'h040) / 4] = value[29:0];
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_spacing(input int cycles);
    while (edge_count + 1 < last_done_start + cycles)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------- stream checker

  for (genvar k = 0; k < 8; k++) begin : gen_stream_check
    logic [95:0] data;
    logic        valid;
    logic        first;
    logic [1:0]  seed_class;
    logic [1:0]  grow_class;
    int          position;

    assign data = dut.sector_data[96*k +: 96];
    assign valid = dut.sector_valid[k];
    assign first = dut.sector_first[k];
    assign seed_class = dut.sector_seed_class[2*k +: 2];
    assign grow_class = dut.sector_grow_class[2*k +: 2];

    initial position = 0;

    always @(negedge clk) begin
      if (valid === 1'b1) begin
        if (first)
          position = 0;
        if (expected_words[k].size() == 0) begin
          fail($sformatf("sector %0d got a word of no admitted event", k));
        end else begin
          logic [100:0] expected;
          expected = expected_words[k].pop_front();
          if (first !== expected[100] || data !== expected[95:0])
            fail($sformatf("sector %0d word %0d: first %b data %h, expected %b %h",
                           k, position, first, data, expected[100], expected[95:0]));
          if (first && {grow_class, seed_class} !== expected[99:96])
            fail($sformatf("sector %0d classes %b, expected %b", k, {grow_class, seed_class}, expected[99:96]));
          stream_words++;
        end
        position++;
      end
    end
  end

  // ---------------------------------------------------------------- pass-through

  logic [256:0] track_sent [longint];
  int           track_checked = 0;
  bit           track_on = 0;

  // compare after each edge what went in three edges before
  always @(negedge clk) begin
    if (track_on) begin
      track_sent[edge_count + 1] = {trk_in_valid, trk_in_data};
      if (track_sent.exists(edge_count - 2)) begin
        logic [256:0] sent;
        sent = track_sent[edge_count - 2];
        if (trk_out_valid !== sent[256] || (sent[256] && trk_out_data !== sent[255:0]))
          fail($sformatf("track word of edge %0d: valid %b, expected %b", edge_count - 2, trk_out_valid, sent[256]));
        track_checked++;
      end
    end
  end

  // ---------------------------------------------------------------- collection results

  // Count the records taken at the partition pins up to event cycle 536, by
  // the event number that the partition model writes into each record.
  int     takes_in_time [8][int];

  always @(posedge clk) begin
    longint this_edge;
    this_edge = ($time - HALF_PERIOD) / (2 * HALF_PERIOD) + 1;
    for (int k = 0; k < 8; k++) begin
      if (dut.cluster_valid[k] === 1'b1 && dut.cluster_ready[k] === 1'b1) begin
        int number;
        number = dut.cluster_data[160*k + 7 +: 8];
        if (event_start_by_number.exists(number) && this_edge <= event_start_by_number[number] + 536) begin
          if (!takes_in_time[k].exists(number))
            takes_in_time[k][number] = 0;
          takes_in_time[k][number]++;
        end
      end
    end
  end

  int total_sent = 0;
  int total_received = 0;
  int total_truncated = 0;

  task automatic check_collection();
    while (dut.u_jet_path.closed.size() > 0 && completed.size() > 0) begin
      event_t info;
      bit     late;
      bit     flagged;
      int     received;
      int     sent;
      info = completed.pop_front();
      received = dut.u_jet_path.closed[0].records;
      if (dut.u_jet_path.closed[0].close_cycle - info.start > 538)
        fail($sformatf("event of edge %0d closed at event cycle %0d", info.start,
                       dut.u_jet_path.closed[0].close_cycle - info.start));
      late = 0;
      flagged = 0;
      sent = 0;
      for (int k = 0; k < 8; k++) begin
        sent += info.count[k];
        if (info.flags[k] != 0)
          flagged = 1;
        // the partition's last word reaches it at event cycle 132
        if (132 + info.end_delay[k] > 530 || 132 + info.start_delay[k] + info.count[k] > 530)
          late = 1;
      end
      for (int k = 0; k < 8; k++) begin
        int in_time;
        in_time = takes_in_time[k].exists(info.number) ? takes_in_time[k][info.number] : 0;
        if (!late && dut.u_jet_path.closed[0].per_link[k] != info.count[k])
          fail($sformatf("event of edge %0d, link %0d: %0d records, expected %0d", info.start, k,
                         dut.u_jet_path.closed[0].per_link[k], info.count[k]));
        if (dut.u_jet_path.closed[0].per_link[k] != in_time)
          fail($sformatf("event of edge %0d, link %0d: %0d records used, %0d taken by event cycle 536",
                         info.start, k, dut.u_jet_path.closed[0].per_link[k], in_time));
      end
      if (dut.u_jet_path.closed[0].incomplete !== late)
        fail($sformatf("event of edge %0d: incomplete %b, expected %b", info.start,
                       dut.u_jet_path.closed[0].incomplete, late));
      if (dut.u_jet_path.closed[0].truncated !== flagged)
        fail($sformatf("event of edge %0d: truncated %b, expected %b", info.start,
                       dut.u_jet_path.closed[0].truncated, flagged));
      if (dut.u_jet_path.closed[0].radius_sq !== info.radius)
        fail($sformatf("event of edge %0d: radius %0d, expected %0d", info.start,
                       dut.u_jet_path.closed[0].radius_sq, info.radius));
      for (int j = 0; j < N_JETS; j++) begin
        bit         valid;
        logic [5:0] region;
        valid = dut.u_jet_path.closed[0].axis_valid[j];
        region = {dut.u_jet_path.closed[0].axis_eta[3*j +: 3], dut.u_jet_path.closed[0].axis_phi[3*j +: 3]};
        if (valid !== (j < info.axes.count) || (valid && region != 6'(info.axes.region[j])))
          fail($sformatf("event of edge %0d, jet %0d: axis %b/%0d, expected %b/%0d", info.start, j,
                         valid, region, j < info.axes.count, info.axes.region[j]));
      end
      $display("  event of edge %0d: %0d of %0d records, first at event cycle %0d, closed at %0d%s%s, %0d axes",
               info.start, received, sent,
               received > 0 ? dut.u_jet_path.closed[0].first_record - info.start : 0,
               dut.u_jet_path.closed[0].close_cycle - info.start,
               dut.u_jet_path.closed[0].incomplete ? ", incomplete" : "",
               dut.u_jet_path.closed[0].truncated ? ", truncated" : "",
               info.axes.count);
      total_sent += sent;
      total_received += received;
      total_truncated += flagged;
      dut.u_jet_path.closed.pop_front();
    end
  endtask

  // ---------------------------------------------------------------- reset

  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trk_in_valid = 1'b1;
    idle(8);
    fork
      begin
        int edges;
        // read ID across the release, edge A being the next
        @(negedge axi_clk);
        araddr = 12'h000;
        arvalid = 1'b1;
        axi_rst_n = 1'b1;
        edges = 0;
        do begin
          @(posedge axi_clk);
          edges++;
        end while (arready !== 1'b1);
        if (edges != 3)
          fail($sformatf("first AR accepted at A+%0d", edges - 1));
        @(negedge axi_clk);
        arvalid = 1'b0;
        rready = 1'b1;
        while (rvalid !== 1'b1) @(negedge axi_clk);
        if (rdata !== 32'h4A535501)
          fail($sformatf("ID reads 0x%08h", rdata));
        @(negedge axi_clk);
        rready = 1'b0;
      end
      begin
        // edge R is the next one, and each track word holds its edge number
        @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n <= 6; n++) begin
          trk_in_data = 256'(n);
          @(negedge clk);
          if (dut.sector_rst_n !== (n >= 3 ? 8'hFF : 8'h00))
            fail($sformatf("partition reset %b after edge R+%0d", dut.sector_rst_n, n));
          if (trk_out_valid !== (n >= 4))
            fail($sformatf("trk_out_valid %b after edge R+%0d", trk_out_valid, n));
          if (n >= 4 && trk_out_data !== 256'(n - 2))
            fail($sformatf("track word of edge R+%0d out after edge R+%0d", trk_out_data, n));
        end
      end
    join
  endtask

  // ---------------------------------------------------------------- sequence

  grid_t       grid;
  int          count [8];
  int          start_delay [8];
  int          end_delay [8];
  int          flags [8];
  logic [31:0] value;

  task automatic plain_controls(input int records);
    for (int k = 0; k < 8; k++) begin
      count[k] = records;
      start_delay[k] = 4;
      end_delay[k] = 6;
      flags[k] = 0;
    end
  endtask

  // ---------------------------------------------------------------- reset bookkeeping

  // Follow a core reset: the counters, the spacing, the events in progress and
  // the settings in use clear, and the partitions number events from 0 again.
  // The words expected at the partitions are kept, because every event sent
  // here has reached them before the reset or was never admitted.
  task automatic note_core_reset();
    completed.delete();
    event_start_by_number.delete();
    for (int k = 0; k < 8; k++)
      takes_in_time[k].delete();
    events_done = 0;
    events_malformed = 0;
    events_overrun = 0;
    last_done_start = -100000;
    total_sent = 0;
    total_received = 0;
    total_truncated = 0;
    for (int g = 0; g < 8; g++)
      noise_in_use[g] = {10'd32, 10'd8, 10'd2};
    class_in_use = 4'h6;
    threshold_in_use = 100;
    radius_in_use = 64;
  endtask

  // follow an AXI reset
  task automatic note_axi_reset();
    for (int g = 0; g < 8; g++)
      noise_staged[g] = {10'd32, 10'd8, 10'd2};
    class_staged = 4'h6;
    threshold_staged = 100;
    radius_staged = 64;
    commit_waiting = 0;
  endtask

  // Present an event's first word for one edge, then a gap.
  task automatic send_first_word(const ref grid_t grid);
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++)
        tower_data[64*k + 16*t +: 16] = grid[0][8 * k + t];
    tower_valid = 1'b1;
    tower_first = 1'b1;
    @(negedge clk);
    tower_valid = 1'b0;
    tower_first = 1'b0;
  endtask

  // ---------------------------------------------------------------- read, then write

  // Make a CLASS read valid at axi_clk edge a0 and a JET_THRESHOLD write valid
  // at a1, where the read is accepted. AW and W can each be valid from a0 already.
  task automatic read_then_write(input bit address_early, input bit data_early, input logic [31:0] value);
    logic [31:0] class_value;
    bit          read_answered;
    bit          write_taken;
    bit          write_answered;
    bit          early_ready;

    axi_read(12'h004, class_value);
    @(negedge axi_clk);
    bready = 1'b1;
    rready = 1'b1;
    araddr = 12'h004;
    arvalid = 1'b1;
    awaddr = 12'h008;
    wdata = value;
    wstrb = 4'hF;
    awvalid = address_early;
    wvalid = data_early;

    // edge a0
    @(posedge axi_clk);
    if (arready !== 1'b0 || awready !== 1'b0 || wready !== 1'b0)
      fail("ready offered at a0 by an idle slave");
    @(negedge axi_clk);
    awvalid = 1'b1;
    wvalid = 1'b1;

    // edge a1
    @(posedge axi_clk);
    if (arready !== 1'b1)
      fail("read not accepted at a1");
    if (awready !== 1'b0 || wready !== 1'b0)
      fail("write ready offered at a1 beside the read");
    @(negedge axi_clk);
    arvalid = 1'b0;

    // Act as a master would: drop AW and W after the edge that shows both ready,
    // whether or not the slave has taken the write then.
    read_answered = 0;
    write_taken = 0;
    write_answered = 0;
    early_ready = 0;
    for (int edges = 0; edges < 40 && !write_answered; edges++) begin
      @(posedge axi_clk);
      if ((awready === 1'b1 || wready === 1'b1) && !read_answered && !early_ready) begin
        early_ready = 1;
        fail($sformatf("awready %b wready %b before the read beside it was answered", awready, wready));
      end
      if (awready === 1'b1 && wready === 1'b1 && awvalid && wvalid)
        write_taken = 1;
      if (rvalid === 1'b1 && !read_answered) begin
        read_answered = 1;
        if (rdata !== class_value || rresp !== 2'b00)
          fail($sformatf("read ahead of a write returned 0x%0h %b, expected 0x%0h 00", rdata, rresp, class_value));
      end
      if (bvalid === 1'b1) begin
        write_answered = 1;
        if (!read_answered)
          fail("write answered before the read ahead of it");
        if (bresp !== 2'b00)
          fail($sformatf("write after a read: bresp %b", bresp));
      end
      @(negedge axi_clk);
      if (write_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    end
    if (!read_answered)
      fail("read ahead of a write never answered");
    if (!write_answered)
      fail($sformatf("write after a read: no bvalid within 40 axi_clk edges, write %s",
                     write_taken ? "shown ready" : "never shown ready"));
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    stage_write(12'h008, value);
    expect_register(12'h008, value);
  endtask

  // ---------------------------------------------------------------- short core reset

  // Send event A with staggered ends, pull rst_n low between A's edges phase
  // and phase + 1 for the given number of edges (0 or 1), then send B 30 edges
  // after the release and C 432 edges after B.
  task automatic short_reset_in_fill(input int phase, input int low_edges);
    longint start;
    longint release_edge;

    for (int k = 0; k < 8; k++) begin
      count[k] = 5 + k;
      start_delay[k] = 4;
      end_delay[k] = 8 + 3 * k;
      flags[k] = 0;
    end
    make_grid(grid, 100 + phase, count, start_delay, end_delay, flags);
    idle(1);
    wait_spacing(432);
    start = edge_count + 1;
    send_event(grid);
    while (edge_count < start + phase)
      @(negedge clk);

    // pulse the core reset
    check_collection();
    rst_n = 1'b0;
    if (low_edges == 0)
      #(HALF_PERIOD / 2);
    else
      repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    note_core_reset();
    $display("  reset between event cycles %0d and %0d, low at %0d edges", phase, phase + 1, low_edges);

    // events B and C
    plain_controls(3);
    make_grid(grid, 200 + phase, count, start_delay, end_delay, flags);
    while (edge_count + 1 < release_edge + 30)
      @(negedge clk);
    send_event(grid);
    wait_spacing(432);
    make_grid(grid, 300 + phase, count, start_delay, end_delay, flags);
    send_event(grid);
    idle(560);
    check_collection();
    if (completed.size() != 0)
      fail($sformatf("%0d events after a short core reset were never closed", completed.size()));
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    tower_data = '0;
    jet_ready = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    trk_in_valid = 1'b0;
    trk_in_data = '0;
    for (int g = 0; g < 8; g++) begin
      noise_in_use[g] = {10'd32, 10'd8, 10'd2};
      noise_staged[g] = {10'd32, 10'd8, 10'd2};
    end
    class_in_use = 4'h6;
    class_staged = 4'h6;
    threshold_in_use = 100;
    threshold_staged = 100;
    radius_in_use = 64;
    radius_staged = 64;
    commit_waiting = 0;

    $display("reset: first acceptance after each reset");
    reset_both();

    $display("pass-through: three edges, random valid");
    track_on = 1;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      trk_in_valid = $urandom_range(1);
      trk_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    $display("registers: reset values, access rules");
    expect_register(12'h000, 32'h4A535501);
    expect_register(12'h004, 32'h6);
    expect_register(12'h008, 32'd100);
    expect_register(12'h00C, 32'd64);
    expect_register(12'h010, 32'd0);
    for (int g = 0; g < 8; g++)
      expect_register(12'h040 + 12'(4 * g), 32'h02002002);
    for (int address = 'h080; address <= 'h098; address += 4)
      expect_register(12'(address), 32'd0);
    axi_write(12'h000, 32'h1, 2'b10);
    axi_write(12'h088, 32'h1, 2'b10);
    axi_write(12'h014, 32'h1, 2'b10);
    axi_write(12'h102, 32'h1, 2'b10);
    axi_read(12'h014, value, 2'b10);
    axi_read(12'h060, value, 2'b10);
    axi_read(12'h0A0, value, 2'b10);
    axi_read(12'h006, value, 2'b10);
    axi_read(12'h804, value, 2'b10);
    axi_write(12'h008, 32'hFFF_ABCDE, 2'b00, 4'h0);
    expect_register(12'h008, 32'hABCDE);
    axi_write(12'h008, 32'd100);

    // write and read in one cycle: the read returns the value written
    @(negedge axi_clk);
    awaddr = 12'h004;
    wdata = 32'h9;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 12'h004;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (!(awready && wready));
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!arready);
        if (awvalid !== 1'b0)
          fail("read accepted before the write beside it");
        @(negedge axi_clk);
        arvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!rvalid);
        if (rdata !== 32'h9)
          fail($sformatf("read beside a write returned 0x%0h", rdata));
      end
    join
    @(negedge axi_clk);
    bready = 1'b0;
    rready = 1'b0;
    axi_write(12'h004, 32'h6);

    $display("events: admission, streams, axes, collection");
    plain_controls(3);
    make_grid(grid, 1, count, start_delay, end_delay, flags);
    idle(1);
    send_event(grid);
    // refused: 431 cycles after the last completed first word
    wait_spacing(431);
    send_event(grid);
    // admitted, then a gap at word 60
    plain_controls(2);
    make_grid(grid, 2, count, start_delay, end_delay, flags);
    idle(10);
    send_event(grid, 60);
    // stray words with no event open
    idle(3);
    tower_valid = 1'b1;
    idle(5);
    tower_valid = 1'b0;
    // admitted, then cut by a new first word at word 100, which starts a full event
    idle(40);
    make_grid(grid, 3, count, start_delay, end_delay, flags);
    send_event(grid, 999, 100);
    send_event(grid);

    // staged settings wait for the commit
    axi_write(12'h040, {2'b00, 10'd40, 10'd20, 10'd5});
    axi_write(12'h05C, {2'b00, 10'd200, 10'd100, 10'd1});
    axi_write(12'h004, 32'hB);
    axi_write(12'h008, 32'd300);
    axi_write(12'h00C, 32'd10);
    noise_staged[0] = {10'd40, 10'd20, 10'd5};
    noise_staged[7] = {10'd200, 10'd100, 10'd1};
    class_staged = 4'hB;
    threshold_staged = 300;
    radius_staged = 10;
    idle(1);
    wait_spacing(432);
    plain_controls(1);
    make_grid(grid, 4, count, start_delay, end_delay, flags);
    send_event(grid);
    axi_write(12'h010, 32'h1);
    commit_waiting = 1;
    expect_register(12'h010, 32'h1);
    idle(1);
    wait_spacing(432);
    make_grid(grid, 5, count, start_delay, end_delay, flags);
    send_event(grid);
    expect_register(12'h010, 32'h0);
    expect_register(12'h05C, {2'b00, 10'd200, 10'd100, 10'd1});

    // staged writes that land one edge before and at the first word's take
    plain_controls(2);
    axi_write(12'h010, 32'h1);
    commit_waiting = 1;
    idle(1);
    wait_spacing(432);
    make_grid(grid, 10, count, start_delay, end_delay, flags);
    send_beside_write(grid, 12'h040, {2'b00, 10'd30, 10'd15, 10'd3}, 1);
    axi_write(12'h010, 32'h1);
    commit_waiting = 1;
    idle(1);
    wait_spacing(432);
    make_grid(grid, 11, count, start_delay, end_delay, flags);
    send_beside_write(grid, 12'h008, 32'd1000000, 0);
    expect_register(12'h008, 32'd1000000);
    expect_register(12'h010, 32'h0);

    // late records, a late end, flags, and records held for the axes
    plain_controls(4);
    count[3] = 12;
    start_delay[3] = 393;
    end_delay[3] = 400;
    count[5] = 2;
    end_delay[5] = 420;
    flags[2] = 1;
    flags[6] = 2;
    count[0] = 30;
    start_delay[0] = 0;
    idle(1);
    wait_spacing(432);
    make_grid(grid, 6, count, start_delay, end_delay, flags);
    send_event(grid);
    plain_controls(5);
    wait_spacing(432);
    make_grid(grid, 7, count, start_delay, end_delay, flags);
    send_event(grid);

    // Hold the jet output from here: the event just sent stays in the output,
    // and the next two are lost.
    jet_ready = 1'b0;
    plain_controls(0);
    wait_spacing(432);
    make_grid(grid, 8, count, start_delay, end_delay, flags);
    send_event(grid);
    wait_spacing(432);
    make_grid(grid, 9, count, start_delay, end_delay, flags);
    send_event(grid);
    idle(600);
    jet_ready = 1'b1;
    idle(50);
    check_collection();
    if (completed.size() != 0)
      fail($sformatf("%0d completed events were never closed", completed.size()));

    $display("counters");
    expect_register(12'h080, 32'(events_done));
    expect_register(12'h084, 32'(events_malformed));
    expect_register(12'h088, 32'(events_overrun));
    expect_register(12'h08C, 32'(total_sent - total_received));
    expect_register(12'h094, 32'(total_truncated));
    expect_register(12'h098, 32'd2);
    axi_read(12'h090, value);
    if (value == 0)
      fail("no unassociated record counted");

    $display("core reset alone: staged settings kept, counters cleared");
    @(negedge clk);
    track_on = 0;
    rst_n = 1'b0;
    idle(5);
    expect_register(12'h080, 32'd0);
    expect_register(12'h05C, {2'b00, 10'd200, 10'd100, 10'd1});
    idle(1);
    rst_n = 1'b1;
    note_core_reset();
    idle(5);
    expect_register(12'h004, 32'hB);

    $display("AXI reset alone: staged settings back to reset values, a write held across it");
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    awaddr = 12'h00C;
    wdata = 32'd77;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    repeat (3) begin
      @(posedge axi_clk);
      if (awready !== 1'b0 || wready !== 1'b0)
        fail("write ready in AXI reset");
    end
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    begin
      int edges;
      edges = 0;
      do begin
        @(posedge axi_clk);
        edges++;
      end while (!(awready === 1'b1 && wready === 1'b1));
      if (edges != 3)
        fail($sformatf("first write accepted at A+%0d", edges - 1));
    end
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) @(negedge axi_clk);
    @(negedge axi_clk);
    bready = 1'b0;
    expect_register(12'h004, 32'h6);
    expect_register(12'h05C, 32'h02002002);
    expect_register(12'h00C, 32'd77);
    note_axi_reset();
    radius_staged = 77;

    $display("registers: a write that becomes valid as a read is accepted");
    read_then_write(0, 0, 32'd555);
    read_then_write(1, 0, 32'd556);
    read_then_write(0, 1, 32'd557);

    $display("core reset between a first word and its admission: commit kept");
    axi_write(12'h004, 32'h9);
    axi_write(12'h044, {2'b00, 10'd50, 10'd12, 10'd4});
    axi_write(12'h008, 32'd1500);
    axi_write(12'h00C, 32'd180);
    axi_write(12'h010, 32'h1);
    class_staged = 4'h9;
    noise_staged[1] = {10'd50, 10'd12, 10'd4};
    threshold_staged = 1500;
    radius_staged = 180;
    commit_waiting = 1;
    expect_register(12'h010, 32'h1);
    plain_controls(2);
    make_grid(grid, 12, count, start_delay, end_delay, flags);
    idle(1);
    wait_spacing(432);
    send_first_word(grid);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    note_core_reset();
    idle(20);
    expect_register(12'h010, 32'h1);
    idle(1);
    send_event(grid);
    idle(560);
    check_collection();
    if (completed.size() != 0)
      fail("event after a core reset at a first word was never closed");

    $display("AXI reset at a first word's admission: commit waiting, one snapshot");
    // settings A in use
    axi_write(12'h004, 32'h6);
    axi_write(12'h044, 32'h02002002);
    axi_write(12'h008, 32'd120);
    axi_write(12'h00C, 32'd300);
    axi_write(12'h010, 32'h1);
    class_staged = 4'h6;
    noise_staged[1] = {10'd32, 10'd8, 10'd2};
    threshold_staged = 120;
    radius_staged = 300;
    commit_waiting = 1;
    plain_controls(2);
    make_grid(grid, 13, count, start_delay, end_delay, flags);
    idle(1);
    wait_spacing(432);
    send_event(grid);

    // settings B staged, commit waiting
    axi_write(12'h004, 32'hE);
    axi_write(12'h040, {2'b00, 10'd40, 10'd20, 10'd5});
    axi_write(12'h04C, {2'b00, 10'd60, 10'd25, 10'd6});
    axi_write(12'h008, 32'hFFFFF);
    axi_write(12'h010, 32'h1);
    class_staged = 4'hE;
    noise_staged[0] = {10'd40, 10'd20, 10'd5};
    noise_staged[3] = {10'd60, 10'd25, 10'd6};
    threshold_staged = 20'hFFFFF;
    commit_waiting = 1;
    expect_register(12'h010, 32'h1);

    // The reset falls after edge 0, so that the first word's take still finds
    // the commit. Both events are expected to run on B whole.
    make_grid(grid, 14, count, start_delay, end_delay, flags);
    idle(1);
    wait_spacing(432);
    fork
      send_event(grid);
      begin
        @(negedge clk);
        axi_rst_n = 1'b0;
        idle(4);
        axi_rst_n = 1'b1;
      end
    join
    note_axi_reset();
    expect_register(12'h010, 32'h0);
    expect_register(12'h008, 32'd100);
    make_grid(grid, 15, count, start_delay, end_delay, flags);
    idle(1);
    wait_spacing(432);
    send_event(grid);
    idle(560);
    check_collection();
    if (completed.size() != 0)
      fail("events beside an AXI reset were never closed");

    $display("short core reset during a fill: next events collected whole");
    for (int low_edges = 0; low_edges <= 1; low_edges++)
      for (int phase = 138; phase <= 157; phase++)
        short_reset_in_fill(phase, low_edges);

    if (dut.u_jet_path.errors != 0)
      fail($sformatf("%0d contract errors at the jet path", dut.u_jet_path.errors));
    for (int k = 0; k < 8; k++)
      if (expected_words[k].size() != 0)
        fail($sformatf("sector %0d missed %0d words", k, expected_words[k].size()));
    $display("stream words checked %0d, track words checked %0d, events done %0d",
             stream_words, track_checked, events_done);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $error("top unit test failed with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd100_000_000);
    $error("watchdog");
    $finish;
  end

endmodule

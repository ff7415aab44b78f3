// Tower distribution

module jsu_tower_dist
  import jsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                config_rst_n,
  input  logic                                scan_en,

  // west links
  input  logic [SECTORS*LINK_BITS-1:0]        tower_data,
  input  logic                                tower_valid,
  input  logic                                tower_first,

  // register bus
  input  logic                                bus_valid,
  input  logic                                bus_write,
  input  logic [5:0]                          bus_addr,
  input  logic [31:0]                         bus_wdata,
  output logic [31:0]                         bus_rdata,
  output logic                                next_valid,
  output logic                                next_write,
  output logic [5:0]                          next_addr,
  output logic [31:0]                         next_wdata,

  // partition streams
  output logic [SECTORS*SECTOR_STREAM_BITS-1:0] sector_data,
  output logic [SECTORS-1:0]                  sector_valid,
  output logic [SECTORS-1:0]                  sector_first,
  output logic [SECTORS*CLASS_BITS-1:0]       sector_seed_class,
  output logic [SECTORS*CLASS_BITS-1:0]       sector_grow_class,

  // classified link words
  output logic [SECTORS*LINK_BITS-1:0]        seed_data,
  output logic                                seed_valid,
  output logic                                seed_first,
  output logic [6:0]                          seed_index,

  // admitted and completed events
  output logic                                event_start,
  output logic                                event_take,
  output logic                                event_parity,
  output logic                                event_done
);

  localparam int TOWERS = SECTORS * LINK_BITS / TOWER_BITS;
  localparam int HALO_BITS = 2 * TOWER_BITS;

  // input register
  logic [SECTORS*LINK_BITS-1:0] link_data;
  logic                         link_valid;
  logic                         link_first;

  always_ff @(posedge clk) begin
    link_data <= tower_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
    end else begin
      link_valid <= tower_valid;
      link_first <= tower_first;
    end
  end

  // admission
  logic       open;
  logic [6:0] expected_index;
  logic [6:0] expected_next;
  logic [8:0] since_done;
  logic       parity;
  logic       spacing_ok;
  logic       admit;
  logic       refuse;
  logic       abort;
  logic       proceed;
  logic       complete;
  logic       take;
  logic       commit_pending;

  assign spacing_ok = since_done == 9'(EVENT_SPACING);
  assign admit = link_valid && link_first && spacing_ok;
  assign refuse = link_valid && link_first && !spacing_ok;
  assign abort = open && (!link_valid || link_first);
  assign proceed = open && link_valid && !link_first;
  assign complete = proceed && expected_index == 7'(EVENT_WORDS - 1);
  // The input register keeps a first word captured before a core reset, so
  // gate the take with the reset to leave a waiting commit in place.
  assign take = admit && commit_pending && rst_n;

  always_comb begin
    if (admit)
      expected_next = 7'd1;
    else if (proceed)
      expected_next = expected_index + 7'd1;
    else
      expected_next = expected_index;
  end

  // Count the spacing from the completed event's first word, which passed 127 edges before its last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      expected_index <= '0;
      since_done <= 9'(EVENT_SPACING);
      parity <= 1'b0;
    end else begin
      open <= admit || (proceed && !complete);
      expected_index <= expected_next;
      if (complete)
        since_done <= 9'(EVENT_WORDS);
      else if (!spacing_ok)
        since_done <= since_done + 9'd1;
      parity <= parity ^ complete;
    end
  end

  // settings
  logic [3:0]   class_next;
  logic [29:0]  noise_first_next;
  logic [239:0] noise_in_use;
  logic         word_done;
  logic         word_malformed;
  logic         word_overrun;

  jsu_dist_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_rst_n     (config_rst_n),
    .scan_en          (scan_en),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata),
    .next_valid       (next_valid),
    .next_write       (next_write),
    .next_addr        (next_addr),
    .next_wdata       (next_wdata),
    .take             (take),
    .commit_pending   (commit_pending),
    .class_next       (class_next),
    .noise_first_next (noise_first_next),
    .noise_in_use     (noise_in_use),
    .event_done       (word_done),
    .event_malformed  (word_malformed),
    .event_overrun    (word_overrun)
  );

  // Hold the thresholds of the next word's eta group. A first word takes the
  // staged group 0 straight away, because the settings in use change at its edge.
  // Each link has its own copy of the flag and the thresholds. One copy for
  // all 96 comparators spread them over the spine and missed setup.
  localparam int LINK_TOWERS = TOWERS / SECTORS;

  logic [SECTORS-1:0] link_first_copy;
  logic [29:0]        group_next;
  logic [29:0]        group_thresholds [SECTORS];
  logic [29:0]        thresholds       [SECTORS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_first_copy <= '0;
    else
      link_first_copy <= {SECTORS{tower_first}};
  end

  assign group_next = admit ? noise_first_next : noise_in_use[30*expected_next[6:4] +: 30];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++)
      group_thresholds[k] <= group_next;
  end

  always_comb begin
    for (int k = 0; k < SECTORS; k++)
      thresholds[k] = link_first_copy[k] ? noise_first_next : group_thresholds[k];
  end

  // noise class
  logic [SECTORS*LINK_BITS-1:0] classified;

  for (genvar t = 0; t < TOWERS; t++) begin : gen_class
    logic [ET_BITS-1:0] et;
    logic [29:0]        limits;
    logic               reach_first;
    logic               reach_second;
    logic               reach_third;

    assign et = link_data[TOWER_BITS*t +: ET_BITS];
    assign limits = thresholds[t / LINK_TOWERS];
    assign reach_first = et >= limits[9:0];
    assign reach_second = et >= limits[19:10];
    assign reach_third = et >= limits[29:20];
    assign classified[TOWER_BITS*t +: TOWER_BITS] = {
      2'(reach_first) + 2'(reach_second) + 2'(reach_third),
      link_data[TOWER_BITS*t +: ET_BITS + EM_BITS]
    };
  end

  // admitted and classified word
  logic [SECTORS*LINK_BITS-1:0] word_data;
  logic                         word_valid;
  logic                         word_first;
  logic [6:0]                   word_index;
  logic                         word_take;
  logic                         word_parity;
  logic [3:0]                   word_class;

  always_ff @(posedge clk) begin
    word_data <= classified;
    word_index <= admit ? 7'd0 : expected_index;
    word_parity <= parity;
    word_class <= class_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_take <= 1'b0;
      word_done <= 1'b0;
      word_malformed <= 1'b0;
      word_overrun <= 1'b0;
    end else begin
      word_valid <= admit || proceed;
      word_first <= admit;
      word_take <= take;
      word_done <= complete;
      word_malformed <= abort;
      word_overrun <= refuse;
    end
  end

  assign event_start = word_valid && word_first;
  assign event_take = word_take;
  assign event_parity = word_parity;
  assign event_done = word_done;

  assign seed_data = word_data;
  assign seed_valid = word_valid;
  assign seed_first = word_first;
  assign seed_index = word_index;

  // Keep columns 0 and 1 of each link's first word until the ring's second word is sent.
  logic [SECTORS*HALO_BITS-1:0] halo;
  logic                         halo_clk;

  jsu_clock_gate u_halo_gate (
    .clk       (clk),
    .enable    (!word_index[0]),
    .scan_en   (scan_en),
    .gated_clk (halo_clk)
  );

  always_ff @(posedge halo_clk) begin
    for (int k = 0; k < SECTORS; k++)
      halo[HALO_BITS*k +: HALO_BITS] <= word_data[LINK_BITS*k +: HALO_BITS];
  end

  // Build each partition's word from its own link and the neighbours' halo
  // columns. A ring's first word needs the left link's second word, which is
  // still in the input register.
  logic [SECTORS*SECTOR_STREAM_BITS-1:0] aligned_data;
  logic                                  aligned_valid;
  logic                                  aligned_first;
  logic [3:0]                            aligned_class;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++) begin
      if (!word_index[0])
        aligned_data[SECTOR_STREAM_BITS*k +: SECTOR_STREAM_BITS] <= {
          word_data[LINK_BITS*k +: LINK_BITS],
          classified[LINK_BITS*((k+SECTORS-1)%SECTORS) + HALO_BITS +: HALO_BITS]
        };
      else
        aligned_data[SECTOR_STREAM_BITS*k +: SECTOR_STREAM_BITS] <= {
          halo[HALO_BITS*((k+1)%SECTORS) +: HALO_BITS],
          word_data[LINK_BITS*k +: LINK_BITS]
        };
    end
    aligned_class <= word_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
    end else begin
      aligned_valid <= word_valid;
      aligned_first <= word_first;
    end
  end

  // spine stage
  logic [SECTORS*SECTOR_STREAM_BITS-1:0] spine_data;
  logic                                  spine_valid;
  logic                                  spine_first;
  logic [3:0]                            spine_class;

  always_ff @(posedge clk) begin
    spine_data <= aligned_data;
    spine_class <= aligned_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_first <= 1'b0;
    end else begin
      spine_valid <= aligned_valid;
      spine_first <= aligned_first;
    end
  end

  // one register beside each partition's pins
  always_ff @(posedge clk) begin
    sector_data <= spine_data;
    for (int k = 0; k < SECTORS; k++) begin
      sector_seed_class[CLASS_BITS*k +: CLASS_BITS] <= spine_class[1:0];
      sector_grow_class[CLASS_BITS*k +: CLASS_BITS] <= spine_class[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= '0;
      sector_first <= '0;
    end else begin
      sector_valid <= {SECTORS{spine_valid}};
      sector_first <= {SECTORS{spine_first}};
    end
  end

endmodule

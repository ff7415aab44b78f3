// Jet finalize

module jsu_jet_final #(
  parameter int N_JETS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // events summed, and whether the output keeps them
  input  logic                  event_done,
  output logic                  event_start,
  output logic                  event_skip,
  input  logic                  keep,

  // read port of the sums
  output logic                  read_enable,
  output logic [3:0]            read_jet,
  output logic                  read_release,
  input  logic [21:0]           sum_energy,
  input  logic [25:0]           sum_em,
  input  logic [19:0]           sum_lead,
  input  logic signed [27:0]    sum_x,
  input  logic signed [29:0]    sum_y,
  input  logic signed [32:0]    sum_xx,
  input  logic signed [35:0]    sum_yy,
  input  logic signed [34:0]    sum_xy,
  input  logic [N_JETS-1:0]     jet_axis_valid,
  input  logic [3*N_JETS-1:0]   jet_axis_eta,
  input  logic [3*N_JETS-1:0]   jet_axis_phi,

  // fields of the output records
  output logic                  head_write,
  output logic [3:0]            head_jet,
  output logic [21:0]           head_energy,
  output logic                  head_axis_valid,
  output logic [2:0]            head_axis_eta,
  output logic [2:0]            head_axis_phi,
  output logic                  fraction_write,
  output logic                  fraction_lead,
  output logic [3:0]            fraction_jet,
  output logic [7:0]            fraction_value,
  output logic                  flow_write,
  output logic [3:0]            flow_jet,
  output logic [7:0]            flow_value
);

  // sequencer, two cycles a jet
  // Phase 0 reads the eta moments, phase 1 the phi moments and releases the jet.
  logic       busy;
  logic [4:0] step;
  logic       phase;
  logic [3:0] jet;

  assign phase = step[0];
  assign jet = step[4:1];
  assign event_start = event_done && !busy;
  assign event_skip = event_done && busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (event_start)
      busy <= 1'b1;
    else if (step == 5'(2 * N_JETS - 1))
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (event_start)
      step <= '0;
    else if (busy)
      step <= step + 5'd1;
  end

  assign read_enable = busy;
  assign read_jet = jet;
  assign read_release = busy && phase;

  // energy and axis go to the output as the jet is read
  logic axis_valid_here;

  assign axis_valid_here = jet_axis_valid[jet];
  assign head_write = busy && !phase && keep;
  assign head_jet = jet;
  assign head_energy = sum_energy;
  assign head_axis_valid = axis_valid_here;
  assign head_axis_eta = axis_valid_here ? jet_axis_eta[3*jet +: 3] : 3'd0;
  assign head_axis_phi = axis_valid_here ? jet_axis_phi[3*jet +: 3] : 3'd0;

  // operands
  logic               op_valid;
  logic               op_phase;
  logic [3:0]         op_jet;
  logic               op_keep;
  logic [21:0]        op_energy;
  logic signed [35:0] op_moment;
  logic signed [29:0] op_first;
  logic signed [28:0] op_factor;
  logic signed [34:0] op_cross;
  logic [25:0]        op_fraction_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= busy;
    op_phase <= phase;
    op_jet <= jet;
    op_keep <= keep;
    op_energy <= sum_energy;
    op_moment <= phase ? sum_yy : 36'(sum_xx);
    op_first <= phase ? sum_y : 30'(sum_x);
    op_factor <= phase ? -29'(sum_x) : 29'($signed({1'b0, sum_energy}));
    op_cross <= phase ? 35'(sum_y) : sum_xy;
    op_fraction_base <= phase ? 26'(sum_lead) : sum_em;
  end

  // fraction numerators
  // Scale one cycle after the read, off the path of the sums' read port. The
  // EM fraction is floor(floor(255 EM / 16) / E), which equals
  // floor(255 EM / 16E), so both fractions divide by E. The lead energy is
  // capped at E after scaling, 255 min(L, E) being min(255 L, 255 E), so that
  // the compare runs beside the two scalings instead of ahead of one.
  logic        lead_over;
  logic [33:0] em_scaled;
  logic [27:0] lead_scaled;
  logic [27:0] energy_scaled;

  assign lead_over = 22'(op_fraction_base[19:0]) > op_energy;
  assign em_scaled = (34'(op_fraction_base) << 8) - 34'(op_fraction_base);
  assign lead_scaled = (28'(op_fraction_base[19:0]) << 8) - 28'(op_fraction_base[19:0]);
  assign energy_scaled = (28'(op_energy[19:0]) << 8) - 28'(op_energy[19:0]);

  logic        fr_valid;
  logic        fr_phase;
  logic [3:0]  fr_jet;
  logic        fr_keep;
  logic [21:0] fr_energy;
  logic        fr_zero;
  logic [29:0] fr_num;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fr_valid <= 1'b0;
    else
      fr_valid <= op_valid;
    fr_phase <= op_phase;
    fr_jet <= op_jet;
    fr_keep <= op_keep;
    fr_energy <= op_energy;
    fr_zero <= op_energy == '0;
    if (!op_phase)
      fr_num <= em_scaled[33:4];
    else if (lead_over)
      fr_num <= 30'(energy_scaled);
    else
      fr_num <= 30'(lead_scaled);
  end

  // EM fraction (phase 0) and lead fraction (phase 1)
  logic [6:0] fraction_tag;

  jsu_divider #(
    .NUM_BITS    (30),
    .DEN_BITS    (22),
    .QUO_BITS    (8),
    .FIRST_STEPS (2),
    .STEPS       (2),
    .TAG_BITS    (7)
  ) u_fraction_divider (
    .clk      (clk),
    .num      (fr_num),
    .den      (fr_energy),
    .zero     (fr_zero),
    .tag_in   ({fr_valid, fr_keep, fr_phase, fr_jet}),
    .quotient (fraction_value),
    .tag_out  (fraction_tag)
  );

  assign fraction_write = fraction_tag[6] && fraction_tag[5];
  assign fraction_lead = fraction_tag[4];
  assign fraction_jet = fraction_tag[3:0];

  // tensor products in two halves
  // Phase 0 gives E XX, X^2 and E XY, phase 1 gives E YY, Y^2 and -X Y. Each
  // product is registered as partial products of about half its width, and the
  // term stage adds them up with its difference or sum, because a whole
  // product of 30 by 30 bits took the full cycle after placement
  // (runs/jsu_top_place_3). The square is split as
  // (h 2^15 + l)^2 = h^2 2^30 + h l 2^16 + l^2.
  logic               pp_valid;
  logic               pp_phase;
  logic [3:0]         pp_jet;
  logic               pp_keep;
  logic signed [40:0] moment_high;
  logic [39:0]        moment_low;
  logic signed [29:0] first_high;
  logic signed [30:0] first_middle;
  logic [29:0]        first_low;
  logic signed [45:0] cross_high;
  logic signed [46:0] cross_low;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else
      pp_valid <= op_valid;
    pp_phase <= op_phase;
    pp_jet <= op_jet;
    pp_keep <= op_keep;
    moment_high <= $signed({1'b0, op_energy}) * $signed(op_moment[35:18]);
    moment_low <= op_energy * op_moment[17:0];
    first_high <= $signed(op_first[29:15]) * $signed(op_first[29:15]);
    first_middle <= $signed(op_first[29:15]) * $signed({1'b0, op_first[14:0]});
    first_low <= op_first[14:0] * op_first[14:0];
    cross_high <= op_factor * $signed(op_cross[34:18]);
    cross_low <= op_factor * $signed({1'b0, op_cross[17:0]});
  end

  // tensor terms
  // Phase 0 gives A = E XX - X^2 and E XY, phase 1 gives B = E YY - Y^2 and
  // C = E XY - X Y, the product of phase 0 being added back in. Every partial
  // product is extended to 58 bits, and the sums are exact modulo 2^58 because
  // each term fits.
  logic [57:0] product_moment;
  logic [57:0] product_first;
  logic [57:0] product_cross;

  assign product_moment = (58'(moment_high) << 18) + 58'(moment_low);
  assign product_first = (58'(first_high) << 30) + (58'(first_middle) << 16) + 58'(first_low);
  assign product_cross = (58'(cross_high) << 18) + 58'(cross_low);

  logic               pr_valid;
  logic               pr_phase;
  logic [3:0]         pr_jet;
  logic               pr_keep;
  logic signed [57:0] term_diagonal;
  logic signed [57:0] term_cross;
  logic signed [57:0] term_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pr_valid <= 1'b0;
    else
      pr_valid <= pp_valid;
    pr_phase <= pp_phase;
    pr_jet <= pp_jet;
    pr_keep <= pp_keep;
    term_diagonal <= product_moment - product_first;
    term_cross <= product_cross + (pp_phase ? term_cross : 58'sd0);
    term_held <= term_diagonal;
  end

  // normalize A, B and C to 16 bits with one shift
  logic               tensor_valid;
  logic [56:0]        positive_a;
  logic [56:0]        positive_b;
  logic [56:0]        magnitude_c;
  logic [56:0]        span;
  logic [5:0]         span_bits;
  logic [5:0]         shift;

  assign tensor_valid = pr_valid && pr_phase;
  assign positive_a = term_held[57] ? '0 : term_held[56:0];
  assign positive_b = term_diagonal[57] ? '0 : term_diagonal[56:0];
  assign magnitude_c = term_cross[56:0] ^ {57{term_cross[57]}};
  assign span = positive_a | positive_b | magnitude_c;

  always_comb begin
    span_bits = '0;
    for (int i = 0; i < 57; i++) begin
      if (span[i])
        span_bits = 6'(i + 1);
    end
    shift = span_bits > 6'd16 ? span_bits - 6'd16 : 6'd0;
  end

  logic               nm_valid;
  logic [3:0]         nm_jet;
  logic               nm_keep;
  logic [15:0]        nm_a;
  logic [15:0]        nm_b;
  logic signed [16:0] nm_c;

  always_ff @(posedge clk) begin
    if (!rst_n)
      nm_valid <= 1'b0;
    else
      nm_valid <= tensor_valid;
    nm_jet <= pr_jet;
    nm_keep <= pr_keep;
    nm_a <= 16'(positive_a >> shift);
    nm_b <= 16'(positive_b >> shift);
    nm_c <= 17'(term_cross >>> shift);
  end

  // partial products of ab, c^2 and the square of a + b
  // Each is split at bit 8 of one factor, and (a + b)^2 is taken as
  // a^2 + b^2 + 2ab, so that no product and no sum of a + b comes ahead of
  // the square in one cycle (runs/jsu_top_place_3). ab and c^2 are each a
  // quarter of the spec's.
  logic               pd_valid;
  logic [3:0]         pd_jet;
  logic               pd_keep;
  logic [23:0]        ab_high;
  logic [23:0]        ab_low;
  logic signed [25:0] cc_high;
  logic signed [25:0] cc_low;
  logic [23:0]        aa_high;
  logic [23:0]        aa_low;
  logic [23:0]        bb_high;
  logic [23:0]        bb_low;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pd_valid <= 1'b0;
    else
      pd_valid <= nm_valid;
    pd_jet <= nm_jet;
    pd_keep <= nm_keep;
    ab_high <= nm_a * nm_b[15:8];
    ab_low <= nm_a * nm_b[7:0];
    cc_high <= nm_c * $signed(nm_c[16:8]);
    cc_low <= nm_c * $signed({1'b0, nm_c[7:0]});
    aa_high <= nm_a * nm_a[15:8];
    aa_low <= nm_a * nm_a[7:0];
    bb_high <= nm_b * nm_b[15:8];
    bb_low <= nm_b * nm_b[7:0];
  end

  // planar flow floor(255 * 4 (ab - c^2) / (a + b)^2)
  // 4 (ab - c^2) never exceeds (a + b)^2, so the quotient fits 8 bits. A
  // numerator of 0 or less, which includes a + b = 0, gives 0. A positive
  // ab - c^2 is below 2^32, so its numerator taken modulo 2^42 is exact.
  logic [33:0] product_ab;
  logic [33:0] product_cc;
  logic [33:0] flow_difference;
  logic [41:0] numerator_ab;
  logic [41:0] numerator_cc;

  assign product_ab = (34'(ab_high) << 8) + 34'(ab_low);
  assign product_cc = (34'(cc_high) << 8) + 34'(cc_low);
  assign flow_difference = product_ab - product_cc;
  assign numerator_ab = (42'(ab_high) << 18) + (42'(ab_low) << 10) - (42'(ab_high) << 10) - (42'(ab_low) << 2);
  assign numerator_cc = (42'(cc_high) << 18) + (42'(cc_low) << 10) - (42'(cc_high) << 10) - (42'(cc_low) << 2);

  logic        sm_valid;
  logic [3:0]  sm_jet;
  logic        sm_keep;
  logic [41:0] flow_num;
  logic [33:0] flow_den;
  logic        flow_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sm_valid <= 1'b0;
    else
      sm_valid <= pd_valid;
    sm_jet <= pd_jet;
    sm_keep <= pd_keep;
    flow_num <= numerator_ab - numerator_cc;
    flow_den <= (34'(aa_high) << 8) + 34'(aa_low) + (34'(bb_high) << 8) + 34'(bb_low) + (product_ab << 1);
    flow_zero <= flow_difference[33] || flow_difference == '0;
  end

  logic [5:0] flow_tag;

  jsu_divider #(
    .NUM_BITS    (42),
    .DEN_BITS    (34),
    .QUO_BITS    (8),
    .FIRST_STEPS (2),
    .STEPS       (2),
    .TAG_BITS    (6)
  ) u_flow_divider (
    .clk      (clk),
    .num      (flow_num),
    .den      (flow_den),
    .zero     (flow_zero),
    .tag_in   ({sm_valid, sm_keep, sm_jet}),
    .quotient (flow_value),
    .tag_out  (flow_tag)
  );

  assign flow_write = flow_tag[5] && flow_tag[4];
  assign flow_jet = flow_tag[3:0];

endmodule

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
  // floor(255 EM / 16E), so both fractions divide by E.
  logic [19:0] lead_capped;
  logic [33:0] em_scaled;
  logic [27:0] lead_scaled;

  assign lead_capped = 22'(op_fraction_base[19:0]) > op_energy ? 20'(op_energy) : op_fraction_base[19:0];
  assign em_scaled = (34'(op_fraction_base) << 8) - 34'(op_fraction_base);
  assign lead_scaled = (28'(lead_capped) << 8) - 28'(lead_capped);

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
    fr_num <= op_phase ? 30'(lead_scaled) : em_scaled[33:4];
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

  // tensor products
  // Phase 0 gives E XX, X^2 and E XY, phase 1 gives E YY, Y^2 and -X Y.
  logic               pp_valid;
  logic               pp_phase;
  logic [3:0]         pp_jet;
  logic               pp_keep;
  logic signed [57:0] product_moment;
  logic signed [57:0] product_first;
  logic signed [57:0] product_cross;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pp_valid <= 1'b0;
    else
      pp_valid <= op_valid;
    pp_phase <= op_phase;
    pp_jet <= op_jet;
    pp_keep <= op_keep;
    product_moment <= $signed({1'b0, op_energy}) * op_moment;
    product_first <= op_first * op_first;
    product_cross <= op_factor * op_cross;
  end

  // tensor terms
  // Phase 0 gives A = E XX - X^2 and E XY, phase 1 gives B = E YY - Y^2 and
  // C = E XY - X Y, the product of phase 0 being added back in.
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

  // products ab and c^2, each a quarter of the spec's, and the sum a + b
  logic               pd_valid;
  logic [3:0]         pd_jet;
  logic               pd_keep;
  logic signed [33:0] product_ab;
  logic signed [33:0] product_cc;
  logic [16:0]        pd_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pd_valid <= 1'b0;
    else
      pd_valid <= nm_valid;
    pd_jet <= nm_jet;
    pd_keep <= nm_keep;
    product_ab <= $signed({1'b0, nm_a}) * $signed({1'b0, nm_b});
    product_cc <= nm_c * nm_c;
    pd_sum <= 17'(nm_a) + 17'(nm_b);
  end

  // planar flow floor(255 * 4 (ab - c^2) / (a + b)^2)
  // 4 (ab - c^2) never exceeds (a + b)^2, so the quotient fits 8 bits. A
  // numerator of 0 or less, which includes a + b = 0, gives 0.
  logic signed [33:0] flow_difference;

  assign flow_difference = product_ab - product_cc;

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
    flow_num <= (42'(flow_difference[31:0]) << 10) - (42'(flow_difference[31:0]) << 2);
    flow_den <= 34'(pd_sum) * 34'(pd_sum);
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

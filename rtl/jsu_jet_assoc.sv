// Record association and jet sums

module jsu_jet_assoc
  import jsu_pkg::*;
#(
  parameter int N_JETS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // records and the event's axes
  input  logic                  rec_valid,
  input  logic [REC_BITS-1:0]   rec_data,
  input  logic [2:0]            rec_link,
  input  logic [N_JETS-1:0]     axis_valid,
  input  logic [3*N_JETS-1:0]   axis_eta,
  input  logic [3*N_JETS-1:0]   axis_phi,
  input  logic [11:0]           radius_sq,
  input  logic                  event_close,
  input  logic                  event_truncated,
  input  logic                  event_incomplete,

  // event summed
  output logic                  event_done,
  output logic                  done_truncated,
  output logic                  done_incomplete,
  output logic                  done_unassociated,
  output logic [N_JETS-1:0]     jet_axis_valid,
  output logic [3*N_JETS-1:0]   jet_axis_eta,
  output logic [3*N_JETS-1:0]   jet_axis_phi,
  output logic                  unassociated_pulse,

  // read port of the sums
  input  logic                  read_enable,
  input  logic [3:0]            read_jet,
  input  logic                  read_release,
  output logic [21:0]           sum_energy,
  output logic [25:0]           sum_em,
  output logic [19:0]           sum_lead,
  output logic signed [27:0]    sum_x,
  output logic signed [29:0]    sum_y,
  output logic signed [32:0]    sum_xx,
  output logic signed [35:0]    sum_yy,
  output logic signed [34:0]    sum_xy
);

  localparam int MIN_RADIUS = 64;

  // axes and radius of the event in collection
  // They load with every record and at the close, so they also hold for the
  // finalize until the next event's first record, 32 cycles after the close.
  logic [N_JETS-1:0]   axis_valid_q;
  logic [3*N_JETS-1:0] axis_eta_q;
  logic [3*N_JETS-1:0] axis_phi_q;
  logic [11:0]         radius_q;
  logic                truncated_q;
  logic                incomplete_q;

  always_ff @(posedge clk) begin
    if (rec_valid || event_close) begin
      axis_valid_q <= axis_valid;
      axis_eta_q <= axis_eta;
      axis_phi_q <= axis_phi;
      radius_q <= radius_sq < 12'(MIN_RADIUS) ? 12'(MIN_RADIUS) : radius_sq;
    end
  end

  always_ff @(posedge clk) begin
    if (event_close) begin
      truncated_q <= event_truncated;
      incomplete_q <= event_incomplete;
    end
  end

  assign jet_axis_valid = axis_valid_q;
  assign jet_axis_eta = axis_eta_q;
  assign jet_axis_phi = axis_phi_q;
  assign done_truncated = truncated_q;
  assign done_incomplete = incomplete_q;

  // stage R: input register
  logic            r_valid;
  logic            r_close;
  cluster_record_t r_rec;
  logic [2:0]      r_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_close <= 1'b0;
    end else begin
      r_valid <= rec_valid;
      r_close <= event_close;
    end
    r_rec <= cluster_record_t'(rec_data);
    r_link <= rec_link;
  end

  // stage D1: dividends, seed phi, lead energy, first quotient bits
  // The centroid offsets floor((2s + e) / 2e) equal floor((s + floor(e/2)) / e).
  // Adding 64e (eta) and 16e (phi) keeps the numerators positive, so the
  // quotients come offset by 64 and 16. They are exact while -64.5e < sx <
  // 63.5e and -16.5e < sy < 15.5e, which every record of a 64-ring, 12-column
  // window meets.
  logic [25:0] eta_num;
  logic [23:0] phi_num;
  logic [5:0]  r_phi;

  assign eta_num = 26'(r_rec.sx) + {1'b0, r_rec.e, 6'b0} + 26'(r_rec.e[18:1]);
  assign phi_num = 24'(r_rec.sy) + {1'b0, r_rec.e, 4'b0} + 24'(r_rec.e[18:1]);
  assign r_phi = {r_link, 3'b000} + 6'(r_rec.seed_col) - 6'd2;

  logic [6:0] eta_quotient;
  logic [4:0] phi_quotient;

  jsu_divider #(
    .NUM_BITS    (26),
    .DEN_BITS    (19),
    .QUO_BITS    (7),
    .FIRST_STEPS (3),
    .STEPS       (4),
    .TAG_BITS    (1)
  ) u_eta_divider (
    .clk      (clk),
    .num      (eta_num),
    .den      (r_rec.e),
    .zero     (1'b0),
    .tag_in   (1'b0),
    .quotient (eta_quotient),
    .tag_out  ()
  );

  jsu_divider #(
    .NUM_BITS    (24),
    .DEN_BITS    (19),
    .QUO_BITS    (5),
    .FIRST_STEPS (2),
    .STEPS       (3),
    .TAG_BITS    (1)
  ) u_phi_divider (
    .clk      (clk),
    .num      (phi_num),
    .den      (r_rec.e),
    .zero     (1'b0),
    .tag_in   (1'b0),
    .quotient (phi_quotient),
    .tag_out  ()
  );

  logic                d1_valid;
  logic                d1_close;
  logic [18:0]         d1_e;
  logic [22:0]         d1_em;
  logic [19:0]         d1_lead;
  logic [5:0]          d1_seed_eta;
  logic [5:0]          d1_phi;
  logic signed [24:0]  d1_sx;
  logic signed [22:0]  d1_sy;
  logic [4:0]          d1_exponent;
  logic [11:0]         d1_sxx;
  logic [11:0]         d1_syy;
  logic signed [11:0]  d1_sxy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_close <= 1'b0;
    end else begin
      d1_valid <= r_valid;
      d1_close <= r_close;
    end
    d1_e <= r_rec.e;
    d1_em <= r_rec.em;
    d1_lead <= 20'(r_rec.e) + 20'(r_rec.e_halo);
    d1_seed_eta <= r_rec.seed_eta;
    d1_phi <= r_phi;
    d1_sx <= r_rec.sx;
    d1_sy <= r_rec.sy;
    d1_exponent <= r_rec.exponent;
    d1_sxx <= r_rec.sxx_mant;
    d1_syy <= r_rec.syy_mant;
    d1_sxy <= r_rec.sxy_mant;
  end

  // stage D2: last quotient bits
  logic                d2_valid;
  logic                d2_close;
  logic [18:0]         d2_e;
  logic [22:0]         d2_em;
  logic [19:0]         d2_lead;
  logic [5:0]          d2_seed_eta;
  logic [5:0]          d2_phi;
  logic signed [24:0]  d2_sx;
  logic signed [22:0]  d2_sy;
  logic [4:0]          d2_exponent;
  logic [11:0]         d2_sxx;
  logic [11:0]         d2_syy;
  logic signed [11:0]  d2_sxy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_close <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_close <= d1_close;
    end
    d2_e <= d1_e;
    d2_em <= d1_em;
    d2_lead <= d1_lead;
    d2_seed_eta <= d1_seed_eta;
    d2_phi <= d1_phi;
    d2_sx <= d1_sx;
    d2_sy <= d1_sy;
    d2_exponent <= d1_exponent;
    d2_sxx <= d1_sxx;
    d2_syy <= d1_syy;
    d2_sxy <= d1_sxy;
  end

  // stage A1: distance to each axis, nearer of each pair
  // The centroid is the seed plus the offset quotient, so seed and axis are
  // summed first, off the path of the quotients. The seed's phi offset from
  // the axis tells whether the seed lies 64 columns up or down in the jet's
  // frame.
  typedef struct packed {
    logic        hit;
    logic [12:0] distance;
    logic [3:0]  jet;
    logic        wrap_up;
    logic        wrap_down;
  } candidate_t;

  localparam int PAIRS = (N_JETS + 1) / 2;

  function automatic candidate_t nearer(input candidate_t low, input candidate_t high);
    if (high.hit && (!low.hit || high.distance < low.distance))
      return high;
    return low;
  endfunction

  candidate_t axis_candidate [2*PAIRS];
  candidate_t pair_nearer    [PAIRS];

  always_comb begin
    for (int j = 0; j < 2 * PAIRS; j++) begin
      axis_candidate[j] = '0;
      if (j < N_JETS) begin
        logic [5:0]        axis_eta_pos;
        logic [5:0]        axis_phi_pos;
        logic signed [7:0] eta_base;
        logic [5:0]        phi_base;
        logic signed [6:0] d_eta;
        logic signed [5:0] d_phi;
        logic signed [6:0] seed_offset;
        logic [12:0]       distance;
        axis_eta_pos = {axis_eta_q[3*j +: 3], 3'd4};
        axis_phi_pos = {axis_phi_q[3*j +: 3], 3'd4};
        eta_base = $signed({2'b0, d2_seed_eta}) - $signed({2'b0, axis_eta_pos}) - 8'sd64;
        phi_base = d2_phi - axis_phi_pos - 6'd16;
        d_eta = 7'(eta_base + $signed({1'b0, eta_quotient}));
        d_phi = $signed(phi_base + 6'(phi_quotient));
        distance = 13'(d_eta * d_eta) + 13'(d_phi * d_phi);
        seed_offset = $signed({1'b0, d2_phi}) - $signed({1'b0, axis_phi_pos});
        axis_candidate[j].hit = axis_valid_q[j] && distance <= 13'(radius_q);
        axis_candidate[j].distance = distance;
        axis_candidate[j].jet = 4'(j);
        axis_candidate[j].wrap_up = seed_offset < -7'sd32;
        axis_candidate[j].wrap_down = seed_offset > 7'sd31;
      end
    end
    for (int p = 0; p < PAIRS; p++)
      pair_nearer[p] = nearer(axis_candidate[2*p], axis_candidate[2*p+1]);
  end

  // first moments about eta 32 and phi 32
  // u and v are the seed's offsets from those lines. The frame is fixed, so
  // that these terms need no axis, and each jet's phi wrap is added in A2.
  logic signed [5:0]  d2_u;
  logic signed [5:0]  d2_v;
  logic signed [24:0] d2_ue;
  logic signed [24:0] d2_ve;

  assign d2_u = $signed(d2_seed_eta ^ 6'h20);
  assign d2_v = $signed(d2_phi ^ 6'h20);
  assign d2_ue = 25'(d2_u * $signed({1'b0, d2_e}));
  assign d2_ve = 25'(d2_v * $signed({1'b0, d2_e}));

  logic                a1_valid;
  logic                a1_close;
  logic                a1_hit       [PAIRS];
  logic [12:0]         a1_distance  [PAIRS];
  logic                a1_member    [PAIRS];
  logic                a1_wrap_up   [PAIRS];
  logic                a1_wrap_down [PAIRS];
  logic [18:0]         a1_e;
  logic [22:0]         a1_em;
  logic [19:0]         a1_lead;
  logic signed [5:0]   a1_u;
  logic signed [5:0]   a1_v;
  logic signed [24:0]  a1_x;
  logic signed [25:0]  a1_y;
  logic signed [26:0]  a1_x_sum;
  logic signed [25:0]  a1_y_sum;
  logic signed [22:0]  a1_sy;
  logic [4:0]          a1_exponent;
  logic [11:0]         a1_sxx;
  logic [11:0]         a1_syy;
  logic signed [11:0]  a1_sxy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_close <= 1'b0;
    end else begin
      a1_valid <= d2_valid;
      a1_close <= d2_close;
    end
    for (int p = 0; p < PAIRS; p++) begin
      a1_hit[p] <= pair_nearer[p].hit;
      a1_distance[p] <= pair_nearer[p].distance;
      a1_member[p] <= pair_nearer[p].jet[0];
      a1_wrap_up[p] <= pair_nearer[p].wrap_up;
      a1_wrap_down[p] <= pair_nearer[p].wrap_down;
    end
    a1_e <= d2_e;
    a1_em <= d2_em;
    a1_lead <= d2_lead;
    a1_u <= d2_u;
    a1_v <= d2_v;
    a1_x <= 25'(d2_sx + d2_ue);
    a1_y <= 26'(d2_sy) + 26'(d2_ve);
    a1_x_sum <= {d2_sx[24], d2_sx, 1'b0} + 27'(d2_ue);
    a1_y_sum <= {{2{d2_sy[22]}}, d2_sy, 1'b0} + 26'(d2_ve);
    a1_sy <= d2_sy;
    a1_exponent <= d2_exponent;
    a1_sxx <= d2_sxx;
    a1_syy <= d2_syy;
    a1_sxy <= d2_sxy;
  end

  // stage A2: nearest axis, the lower index on a tie, and the record's terms
  candidate_t round_nearer [4][8];
  candidate_t nearest;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      round_nearer[0][p] = '0;
      if (p < PAIRS) begin
        round_nearer[0][p].hit = a1_hit[p];
        round_nearer[0][p].distance = a1_distance[p];
        round_nearer[0][p].jet = 4'(2 * p) + 4'(a1_member[p]);
        round_nearer[0][p].wrap_up = a1_wrap_up[p];
        round_nearer[0][p].wrap_down = a1_wrap_down[p];
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 8; p++)
        round_nearer[r+1][p] = '0;
      for (int p = 0; p < (4 >> r); p++)
        round_nearer[r+1][p] = nearer(round_nearer[r][2*p], round_nearer[r][2*p+1]);
    end
    nearest = round_nearer[3][0];
  end

  // second moments about the same lines
  logic [30:0] a1_sxx_full;
  logic [31:0] a1_syy_full;
  logic [30:0] a1_sxy_full;

  assign a1_sxx_full = 31'(a1_sxx) << a1_exponent;
  assign a1_syy_full = 32'(a1_syy) << a1_exponent;
  assign a1_sxy_full = 31'(a1_sxy) << a1_exponent;

  logic                a2_valid;
  logic                a2_close;
  logic [3:0]          a2_jet;
  logic                a2_wrap_up;
  logic                a2_wrap_down;
  logic [18:0]         a2_e;
  logic [22:0]         a2_em;
  logic [19:0]         a2_lead;
  logic signed [24:0]  a2_x;
  logic signed [25:0]  a2_y;
  logic signed [30:0]  a2_xx;
  logic signed [31:0]  a2_yy;
  logic signed [30:0]  a2_xy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_close <= 1'b0;
      unassociated_pulse <= 1'b0;
    end else begin
      a2_valid <= a1_valid && nearest.hit;
      a2_close <= a1_close;
      unassociated_pulse <= a1_valid && !nearest.hit;
    end
    a2_jet <= nearest.jet;
    a2_wrap_up <= nearest.wrap_up;
    a2_wrap_down <= nearest.wrap_down;
    a2_e <= a1_e;
    a2_em <= a1_em;
    a2_lead <= a1_lead;
    a2_x <= a1_x;
    a2_y <= a1_y;
    a2_xx <= $signed(a1_sxx_full) + 31'(a1_u * a1_x_sum);
    a2_yy <= $signed(a1_syy_full) + 32'(a1_v * a1_y_sum);
    a2_xy <= $signed(a1_sxy_full) + 31'(a1_v * a1_x) + 31'(a1_u * a1_sy);
  end

  // event summed once its close has passed the records
  logic unassociated_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || a2_close)
      unassociated_seen <= 1'b0;
    else if (unassociated_pulse)
      unassociated_seen <= 1'b1;
  end

  assign event_done = a2_close;
  assign done_unassociated = unassociated_seen;

  // jet sums
  logic [21:0]        acc_energy [N_JETS];
  logic [25:0]        acc_em     [N_JETS];
  logic [19:0]        acc_lead   [N_JETS];
  logic signed [27:0] acc_x      [N_JETS];
  logic signed [29:0] acc_y      [N_JETS];
  logic signed [32:0] acc_xx     [N_JETS];
  logic signed [35:0] acc_yy     [N_JETS];
  logic signed [34:0] acc_xy     [N_JETS];
  logic [N_JETS-1:0]  fresh;

  // one read port, for the record in stage ACC and for the finalize
  logic [3:0]        select_jet;
  logic [N_JETS-1:0] select;

  assign select_jet = read_enable ? read_jet : a2_jet;

  always_comb begin
    sum_energy = '0;
    sum_em = '0;
    sum_lead = '0;
    sum_x = '0;
    sum_y = '0;
    sum_xx = '0;
    sum_yy = '0;
    sum_xy = '0;
    for (int j = 0; j < N_JETS; j++) begin
      select[j] = select_jet == 4'(j);
      if (select[j] && !fresh[j]) begin
        sum_energy = sum_energy | acc_energy[j];
        sum_em = sum_em | acc_em[j];
        sum_lead = sum_lead | acc_lead[j];
        sum_x = sum_x | acc_x[j];
        sum_y = sum_y | acc_y[j];
        sum_xx = sum_xx | acc_xx[j];
        sum_yy = sum_yy | acc_yy[j];
        sum_xy = sum_xy | acc_xy[j];
      end
    end
  end

  // stage ACC: add the record, in its jet's frame
  // A seed that wraps lies 64 columns up or down in the jet's frame. Up adds
  // 64e to y, 128y + 4096e to yy and 64x to xy, and down subtracts all but
  // the 4096e.
  logic               wrap;
  logic signed [29:0] wrap_y;
  logic signed [35:0] wrap_yy;
  logic signed [35:0] wrap_yy_e;
  logic signed [34:0] wrap_xy;

  assign wrap = a2_wrap_up || a2_wrap_down;

  always_comb begin
    wrap_y = '0;
    wrap_yy = '0;
    wrap_xy = '0;
    if (a2_wrap_up) begin
      wrap_y = 30'(a2_e) << 6;
      wrap_yy = 36'(a2_y) << 7;
      wrap_xy = 35'(a2_x) << 6;
    end else if (a2_wrap_down) begin
      // one's complement here, the carry-in below completes the negation
      wrap_y = ~(30'(a2_e) << 6);
      wrap_yy = ~(36'(a2_y) << 7);
      wrap_xy = ~(35'(a2_x) << 6);
    end
    wrap_yy_e = wrap ? 36'(a2_e) << 12 : '0;
  end

  logic [21:0]        new_energy;
  logic [25:0]        new_em;
  logic [19:0]        new_lead;
  logic signed [27:0] new_x;
  logic signed [29:0] new_y;
  logic signed [32:0] new_xx;
  logic signed [35:0] new_yy;
  logic signed [34:0] new_xy;
  logic               take;

  assign new_energy = sum_energy + 22'(a2_e);
  assign new_em = sum_em + 26'(a2_em);
  assign new_lead = a2_lead > sum_lead ? a2_lead : sum_lead;
  assign new_x = sum_x + 28'(a2_x);
  assign new_y = sum_y + 30'(a2_y) + wrap_y + 30'(a2_wrap_down);
  assign new_xx = sum_xx + 33'(a2_xx);
  assign new_yy = sum_yy + 36'(a2_yy) + wrap_yy + wrap_yy_e + 36'(a2_wrap_down);
  assign new_xy = sum_xy + 35'(a2_xy) + wrap_xy + 35'(a2_wrap_down);

  assign take = a2_valid && !read_enable;

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_JETS; j++) begin
      if (take && select[j]) begin
        acc_energy[j] <= new_energy;
        acc_em[j] <= new_em;
        acc_lead[j] <= new_lead;
        acc_x[j] <= new_x;
        acc_y[j] <= new_y;
        acc_xx[j] <= new_xx;
        acc_yy[j] <= new_yy;
        acc_xy[j] <= new_xy;
      end
    end
  end

  // A released jet reads as zero until its next record, so the sums need
  // neither a reset nor a clearing write.
  always_ff @(posedge clk) begin
    for (int j = 0; j < N_JETS; j++) begin
      if (!rst_n)
        fresh[j] <= 1'b1;
      else if (take && select[j])
        fresh[j] <= 1'b0;
      else if (read_release && select[j])
        fresh[j] <= 1'b1;
    end
  end

  // The finalize reads only while no record is summed: the next event's
  // first record comes 32 cycles after the close.
  assert property (@(posedge clk) disable iff (!rst_n) !(a2_valid && read_enable));

endmodule

// Cluster moment accumulator

module jsu_moment_acc
  import jsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // popped towers
  input  logic         pop_valid,
  input  logic         pop_first,
  input  logic         pop_last,
  input  logic [13:0]  pop_tower,
  input  logic [5:0]   pop_eta,
  input  logic [3:0]   pop_column,
  input  logic         parity,

  // finished clusters
  output logic         record_valid,
  output logic [159:0] record
);

  function automatic logic [4:0] bit_length(input logic [29:0] value);
    bit_length = '0;
    for (int index = 0; index < 30; index++) begin
      if (value[index]) begin
        bit_length = 5'(index + 1);
      end
    end
  endfunction

  // stage A: the popped tower
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [13:0] a_tower;
  logic [5:0]  a_eta;
  logic [3:0]  a_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pop_valid;
    end
    a_first <= pop_first;
    a_last <= pop_last;
    a_tower <= pop_tower;
    a_eta <= pop_eta;
    a_column <= pop_column;
  end

  // stage B: seed, offsets from it and their products
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [9:0]  b_et;
  logic [3:0]  b_fraction;
  logic        b_owned;
  logic signed [6:0]  b_dx;
  logic signed [4:0]  b_dy;
  logic [11:0] b_dx2;
  logic [6:0]  b_dy2;
  logic signed [10:0] b_dxy;

  logic [5:0]  seed_eta;
  logic [3:0]  seed_column;
  logic [5:0]  a_seed_eta;
  logic [3:0]  a_seed_column;
  logic signed [6:0] a_dx;
  logic signed [4:0] a_dy;
  logic        b_clk;

  always_comb begin
    a_seed_eta = a_first ? a_eta : seed_eta;
    a_seed_column = a_first ? a_column : seed_column;
    a_dx = $signed({1'b0, a_eta}) - $signed({1'b0, a_seed_eta});
    a_dy = $signed({1'b0, a_column}) - $signed({1'b0, a_seed_column});
  end

  jsu_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    seed_eta <= a_seed_eta;
    seed_column <= a_seed_column;
    b_first <= a_first;
    b_last <= a_last;
    b_et <= a_tower[9:0];
    b_fraction <= a_tower[13:10];
    b_owned <= a_column >= 4'd2 && a_column <= 4'd9;
    b_dx <= a_dx;
    b_dy <= a_dy;
    b_dx2 <= 12'(a_dx * a_dx);
    b_dy2 <= 7'(a_dy * a_dy);
    b_dxy <= 11'(a_dx * a_dy);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // stage C: terms of the sums
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [5:0]  c_seed_eta;
  logic [3:0]  c_seed_column;
  logic [9:0]  c_e;
  logic [9:0]  c_halo;
  logic [13:0] c_em;
  logic signed [16:0] c_sx;
  logic signed [14:0] c_sy;
  logic [21:0] c_sxx;
  logic [16:0] c_syy;
  logic signed [20:0] c_sxy;
  logic        c_clk;

  jsu_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  logic [9:0]  owned_et;
  logic signed [10:0] signed_et;
  assign owned_et = b_owned ? b_et : '0;
  assign signed_et = $signed({1'b0, owned_et});

  always_ff @(posedge c_clk) begin
    c_first <= b_first;
    c_last <= b_last;
    c_seed_eta <= seed_eta;
    c_seed_column <= seed_column;
    c_e <= owned_et;
    c_halo <= b_owned ? '0 : b_et;
    c_em <= owned_et * b_fraction;
    c_sx <= 17'(signed_et * b_dx);
    c_sy <= 15'(signed_et * b_dy);
    c_sxx <= owned_et * b_dx2;
    c_syy <= owned_et * b_dy2;
    c_sxy <= 21'(signed_et * b_dxy);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  // stage D: sums over the cluster
  logic [18:0] sum_e;
  logic [17:0] sum_halo;
  logic [22:0] sum_em;
  logic signed [24:0] sum_sx;
  logic signed [22:0] sum_sy;
  logic [29:0] sum_sxx;
  logic [24:0] sum_syy;
  logic signed [27:0] sum_sxy;
  logic [5:0]  sum_seed_eta;
  logic [3:0]  sum_seed_column;
  logic        done;
  logic        sum_clk;

  jsu_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (c_first) begin
      sum_e <= 19'(c_e);
      sum_halo <= 18'(c_halo);
      sum_em <= 23'(c_em);
      sum_sx <= 25'(c_sx);
      sum_sy <= 23'(c_sy);
      sum_sxx <= 30'(c_sxx);
      sum_syy <= 25'(c_syy);
      sum_sxy <= 28'(c_sxy);
      sum_seed_eta <= c_seed_eta;
      sum_seed_column <= c_seed_column;
    end else begin
      sum_e <= sum_e + 19'(c_e);
      sum_halo <= sum_halo + 18'(c_halo);
      sum_em <= sum_em + 23'(c_em);
      sum_sx <= sum_sx + 25'(c_sx);
      sum_sy <= sum_sy + 23'(c_sy);
      sum_sxx <= sum_sxx + 30'(c_sxx);
      sum_syy <= sum_syy + 25'(c_syy);
      sum_sxy <= sum_sxy + 28'(c_sxy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= c_valid & c_last;
    end
  end

  // stage E: shared exponent and the record, none for e = 0
  cluster_record_t packed_record;
  logic        keep;
  logic        record_clk;
  always_comb begin
    logic [26:0] sxy_magnitude;
    logic [4:0]  width;
    logic [4:0]  exponent;
    sxy_magnitude = sum_sxy[27] ? ~sum_sxy[26:0] : sum_sxy[26:0];
    width = bit_length(sum_sxx | 30'(sum_syy) | 30'({sxy_magnitude, 1'b0}));
    exponent = width > 5'd12 ? width - 5'd12 : 5'd0;
    packed_record.parity = parity;
    packed_record.sxy_mant = 12'(sum_sxy >>> exponent);
    packed_record.syy_mant = 12'(sum_syy >> exponent);
    packed_record.sxx_mant = 12'(sum_sxx >> exponent);
    packed_record.exponent = exponent;
    packed_record.e_halo = sum_halo;
    packed_record.sy = sum_sy;
    packed_record.sx = sum_sx;
    packed_record.seed_col = sum_seed_column;
    packed_record.seed_eta = sum_seed_eta;
    packed_record.em = sum_em;
    packed_record.e = sum_e;
    keep = done && sum_e != '0;
  end

  jsu_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= packed_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= keep;
    end
  end

endmodule

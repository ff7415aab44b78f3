// Seed finder

module jsu_seed_finder (
  input  logic         clk,
  input  logic         scan_en,

  // classes of a loaded word
  input  logic         load_shift,
  input  logic         load_parity,
  input  logic [11:0]  load_classes,
  input  logic [1:0]   load_seed_class,

  // search for the next seed
  input  logic         fill_parity,
  input  logic [767:0] visited,
  input  logic         current_valid,
  input  logic [63:0]  current_row_hot,
  input  logic [11:0]  current_column_hot,
  output logic         found,
  output logic [63:0]  row_hot,
  output logic [11:0]  column_hot
);

  logic [5:0]   marks;
  logic [1:0]   bitmap_clk;

  always_comb begin
    for (int tower = 0; tower < 6; tower++) begin
      marks[tower] = load_classes[2*tower +: 2] >= load_seed_class;
    end
  end

  // Each loaded word shifts its six marks in from the top, so after 128
  // words the mark of tower eta*12 + column sits at that bit.
  for (genvar parity = 0; parity < 2; parity++) begin : g_bitmap
    jsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_shift && load_parity == parity[0]),
      .scan_en   (scan_en),
      .gated_clk (bitmap_clk[parity])
    );

    logic [767:0] bitmap;
    always_ff @(posedge bitmap_clk[parity]) begin
      bitmap <= {marks, bitmap[767:6]};
    end
  end

  logic [767:0] seeds;
  assign seeds = fill_parity ? g_bitmap[1].bitmap : g_bitmap[0].bitmap;

  // seeds not yet visited, the current tower counting as visited
  logic [767:0] open_seeds;
  logic [63:0]  row_open;
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 12; column++) begin
        open_seeds[12*row + column] = seeds[12*row + column]
                                    & ~visited[12*row + column]
                                    & ~(current_valid & current_row_hot[row] & current_column_hot[column]);
      end
      row_open[row] = open_seeds[12*row +: 12] != '0;
    end
  end

  // first row with an open seed, then its first column
  logic        row_seen;
  logic [11:0] row_seeds;
  logic        column_seen;
  always_comb begin
    row_seen = 1'b0;
    row_seeds = '0;
    for (int row = 0; row < 64; row++) begin
      row_hot[row] = row_open[row] & ~row_seen;
      row_seen |= row_open[row];
      row_seeds |= {12{row_hot[row]}} & open_seeds[12*row +: 12];
    end
    column_seen = 1'b0;
    for (int column = 0; column < 12; column++) begin
      column_hot[column] = row_seeds[column] & ~column_seen;
      column_seen |= row_seeds[column];
    end
    found = row_seen;
  end

endmodule

// Seed finder

module jsu_seed_finder (
  input  logic             clk,
  input  logic             scan_en,

  // classes of a loaded word
  input  logic             load_shift,
  input  logic             load_parity,
  input  logic [11:0]      load_classes,
  input  logic [1:0]       load_seed_class,

  // search for the seeds of the next cycle
  input  logic             search_parity,
  input  logic [767:0]     visited,
  input  logic             current_valid,
  input  logic [63:0]      current_row_hot,
  input  logic [11:0]      current_column_hot,
  output logic [2:0]       far_valid,
  output logic [1:0][5:0]  far_eta,
  output logic [2:0][3:0]  far_column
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

  logic [767:0] open_seeds;
  assign open_seeds = (search_parity ? g_bitmap[1].bitmap : g_bitmap[0].bitmap) & ~visited;

  // rows and columns of the current tower's 3x3 neighbourhood
  logic [63:0] near_row;
  logic [11:0] near_column;
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      near_row[row] = current_valid & current_row_hot[row];
      if (row > 0) begin
        near_row[row] |= current_valid & current_row_hot[row - 1];
      end
      if (row < 63) begin
        near_row[row] |= current_valid & current_row_hot[row + 1];
      end
    end
    for (int column = 0; column < 12; column++) begin
      near_column[column] = current_column_hot[column];
      if (column > 0) begin
        near_column[column] |= current_column_hot[column - 1];
      end
      if (column < 11) begin
        near_column[column] |= current_column_hot[column + 1];
      end
    end
  end

  // open seeds outside the neighbourhood
  logic [767:0] far_seeds;
  logic [63:0]  far_row;
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 12; column++) begin
        far_seeds[12*row + column] = open_seeds[12*row + column] & ~(near_row[row] & near_column[column]);
      end
      far_row[row] = far_seeds[12*row +: 12] != '0;
    end
  end

  // first and second row with a far seed
  logic [63:0] first_row_hot;
  logic [63:0] second_row_hot;
  logic [11:0] first_row_seeds;
  logic [11:0] second_row_seeds;
  logic        one_row_seen;
  logic        two_rows_seen;
  always_comb begin
    one_row_seen = 1'b0;
    two_rows_seen = 1'b0;
    first_row_seeds = '0;
    second_row_seeds = '0;
    for (int row = 0; row < 64; row++) begin
      first_row_hot[row] = far_row[row] & ~one_row_seen;
      second_row_hot[row] = far_row[row] & one_row_seen & ~two_rows_seen;
      two_rows_seen |= far_row[row] & one_row_seen;
      one_row_seen |= far_row[row];
      first_row_seeds |= {12{first_row_hot[row]}} & far_seeds[12*row +: 12];
      second_row_seeds |= {12{second_row_hot[row]}} & far_seeds[12*row +: 12];
    end
  end

  // first and second column of the first row, first column of the second row
  logic [11:0] first_column_hot;
  logic [11:0] next_column_hot;
  logic [11:0] second_column_hot;
  logic        one_column_seen;
  logic        two_columns_seen;
  logic        column_seen;
  always_comb begin
    one_column_seen = 1'b0;
    two_columns_seen = 1'b0;
    column_seen = 1'b0;
    for (int column = 0; column < 12; column++) begin
      first_column_hot[column] = first_row_seeds[column] & ~one_column_seen;
      next_column_hot[column] = first_row_seeds[column] & one_column_seen & ~two_columns_seen;
      two_columns_seen |= first_row_seeds[column] & one_column_seen;
      one_column_seen |= first_row_seeds[column];
      second_column_hot[column] = second_row_seeds[column] & ~column_seen;
      column_seen |= second_row_seeds[column];
    end
  end

  // Register the first far seed and both places of the second, which lies
  // in the first row when that row holds two. The choice is left to the next
  // cycle, because it would come last here.
  logic [5:0] first_eta;
  logic [5:0] second_eta;
  logic [3:0] first_column;
  logic [3:0] next_column;
  logic [3:0] second_column;
  always_comb begin
    first_eta = '0;
    second_eta = '0;
    for (int row = 0; row < 64; row++) begin
      first_eta |= {6{first_row_hot[row]}} & 6'(row);
      second_eta |= {6{second_row_hot[row]}} & 6'(row);
    end
    first_column = '0;
    next_column = '0;
    second_column = '0;
    for (int column = 0; column < 12; column++) begin
      first_column |= {4{first_column_hot[column]}} & 4'(column);
      next_column |= {4{next_column_hot[column]}} & 4'(column);
      second_column |= {4{second_column_hot[column]}} & 4'(column);
    end
  end

  always_ff @(posedge clk) begin
    far_valid <= {two_rows_seen, two_columns_seen, one_row_seen};
    far_eta <= {second_eta, first_eta};
    far_column <= {second_column, next_column, first_column};
  end

endmodule

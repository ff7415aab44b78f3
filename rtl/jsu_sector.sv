// Sector partition

module jsu_sector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  tower_data,
  input  logic         tower_valid,
  input  logic         tower_first,
  input  logic [1:0]   cfg_seed_class,
  input  logic [1:0]   cfg_grow_class,
  output logic [159:0] cluster_data,
  output logic         cluster_valid,
  input  logic         cluster_ready,
  output logic         cluster_end,
  output logic [7:0]   cluster_status,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // input registers
  logic        reset_n;
  logic [95:0] word;
  logic        word_valid;
  logic        word_first;
  logic [1:0]  seed_class;
  logic [1:0]  grow_class;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    word <= tower_data;
    word_valid <= tower_valid;
    word_first <= tower_first;
    seed_class <= cfg_seed_class;
    grow_class <= cfg_grow_class;
  end

  // load
  logic [3:0]   map_write_enable;
  logic [27:0]  map_write_address;
  logic [255:0] map_write_data;
  logic         mark_shift;
  logic         mark_parity;
  logic [11:0]  mark_classes;
  logic [1:0]   mark_seed_class;
  logic         loaded;
  logic         loaded_parity;
  logic [3:0]   seed_classes;
  logic [3:0]   grow_classes;

  jsu_loader u_loader (
    .clk               (clk),
    .rst_n             (reset_n),
    .word              (word),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .seed_class        (seed_class),
    .grow_class        (grow_class),
    .map_write_enable  (map_write_enable),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .mark_shift        (mark_shift),
    .mark_parity       (mark_parity),
    .mark_classes      (mark_classes),
    .mark_seed_class   (mark_seed_class),
    .loaded            (loaded),
    .loaded_parity     (loaded_parity),
    .seed_classes      (seed_classes),
    .grow_classes      (grow_classes)
  );

  // Events fill in the order they were loaded, each once the records of
  // the one before have all left.
  logic       fill_active;
  logic       fill_parity;
  logic       drained;
  logic [1:0] pending;
  logic       next_parity;
  logic       search_parity;
  logic       start;

  assign start = ~fill_active & drained
               & (pending[next_parity] | (loaded & loaded_parity == next_parity));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      next_parity <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (start && next_parity == parity[0]) begin
          pending[parity] <= 1'b0;
        end else if (loaded && loaded_parity == parity[0]) begin
          pending[parity] <= 1'b1;
        end
      end
      if (start) begin
        next_parity <= ~next_parity;
      end
    end
  end

  // The seed search looks at the event in fill, and from the cycle after its
  // end at the next one, so that the first seed is found in the cycle of the
  // start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_parity <= 1'b0;
    end else if (cluster_end) begin
      search_parity <= ~search_parity;
    end
  end

  // tower map
  logic         map_read_enable;
  logic [27:0]  map_read_address;
  logic [255:0] map_read_data;

  jsu_tower_map u_tower_map (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (map_write_enable),
    .write_address (map_write_address),
    .write_data    (map_write_data),
    .read_enable   (map_read_enable),
    .read_address  (map_read_address),
    .read_data     (map_read_data)
  );

  // seeds
  logic [767:0]    visited;
  logic            current_valid;
  logic [63:0]     current_row_hot;
  logic [11:0]     current_column_hot;
  logic [2:0]      far_valid;
  logic [1:0][5:0] far_eta;
  logic [2:0][3:0] far_column;

  jsu_seed_finder u_seed_finder (
    .clk                (clk),
    .scan_en            (scan_en),
    .load_shift         (mark_shift),
    .load_parity        (mark_parity),
    .load_classes       (mark_classes),
    .load_seed_class    (mark_seed_class),
    .search_parity      (search_parity),
    .visited            (visited),
    .current_valid      (current_valid),
    .current_row_hot    (current_row_hot),
    .current_column_hot (current_column_hot),
    .far_valid          (far_valid),
    .far_eta            (far_eta),
    .far_column         (far_column)
  );

  // fill
  logic        pop_valid;
  logic        pop_first;
  logic        pop_last;
  logic [13:0] pop_tower;
  logic [5:0]  pop_eta;
  logic [3:0]  pop_column;

  jsu_fill_engine u_fill_engine (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .start              (start),
    .start_parity       (next_parity),
    .start_seed_class   (seed_classes[2*next_parity +: 2]),
    .start_grow_class   (grow_classes[2*next_parity +: 2]),
    .active             (fill_active),
    .fill_parity        (fill_parity),
    .map_read_enable    (map_read_enable),
    .map_read_address   (map_read_address),
    .map_read_data      (map_read_data),
    .visited            (visited),
    .current_valid      (current_valid),
    .current_row_hot    (current_row_hot),
    .current_column_hot (current_column_hot),
    .far_valid          (far_valid),
    .far_eta            (far_eta),
    .far_column         (far_column),
    .pop_valid          (pop_valid),
    .pop_first          (pop_first),
    .pop_last           (pop_last),
    .pop_tower          (pop_tower),
    .pop_eta            (pop_eta),
    .pop_column         (pop_column),
    .fill_end           (cluster_end),
    .fill_status        (cluster_status)
  );

  // moments
  logic         record_valid;
  logic [159:0] record;

  jsu_moment_acc u_moment_acc (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pop_valid    (pop_valid),
    .pop_first    (pop_first),
    .pop_last     (pop_last),
    .pop_tower    (pop_tower),
    .pop_eta      (pop_eta),
    .pop_column   (pop_column),
    .parity       (fill_parity),
    .record_valid (record_valid),
    .record       (record)
  );

  // records out
  jsu_cluster_table u_cluster_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .parity        (fill_parity),
    .fill_start    (start),
    .fill_end      (cluster_end),
    .fill_count    (cluster_status[5:0]),
    .drained       (drained),
    .cluster_data  (cluster_data),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready)
  );

endmodule

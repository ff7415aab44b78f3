// Flood fill engine

module jsu_fill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // event start
  input  logic         start,
  input  logic         start_parity,
  input  logic [1:0]   start_seed_class,
  input  logic [1:0]   start_grow_class,
  output logic         active,
  output logic         fill_parity,

  // tower map read port
  output logic         map_read_enable,
  output logic [27:0]  map_read_address,
  input  logic [255:0] map_read_data,

  // seed search
  output logic [767:0]    visited,
  output logic            current_valid,
  output logic [63:0]     current_row_hot,
  output logic [11:0]     current_column_hot,
  input  logic [2:0]      far_valid,
  input  logic [1:0][5:0] far_eta,
  input  logic [2:0][3:0] far_column,

  // popped towers
  output logic         pop_valid,
  output logic         pop_first,
  output logic         pop_last,
  output logic [13:0]  pop_tower,
  output logic [5:0]   pop_eta,
  output logic [3:0]   pop_column,

  // end of fill
  output logic         fill_end,
  output logic [7:0]   fill_status
);

  localparam int FILL_POPS = 384;
  localparam int RECORD_LIMIT = 32;

  // neighbour d is at (eta + ETA_STEP[d], column + COLUMN_STEP[d])
  localparam int ETA_STEP [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};
  localparam int COLUMN_STEP [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};

  // Banks are numbered {eta block parity, column block parity}. A bank holds
  // the block of its parity among those of rows eta-1 and eta+1 (columns
  // alike), so its address takes (eta-1)/4 or (eta+1)/4. Rows and columns
  // past the window give spare addresses, whose data is masked.
  function automatic logic [27:0] map_address(input logic parity, input logic [5:0] eta,
                                              input logic [3:0] column);
    logic [5:0] eta_below;
    logic [5:0] eta_above;
    logic [3:0] column_left;
    logic [3:0] column_right;
    eta_below = eta - 6'd1;
    eta_above = eta + 6'd1;
    column_left = column - 4'd1;
    column_right = column + 4'd1;
    for (int bank = 0; bank < 4; bank++) begin
      map_address[7*bank +: 7] = {parity,
                                  bank[1] ? eta_below[5:2] : eta_above[5:2],
                                  bank[0] ? column_left[3:2] : column_right[3:2]};
    end
  endfunction

  // tower place in the read data, {eta[1], column[1], eta[0], column[0]}
  function automatic logic [3:0] tower_slot(input logic [1:0] eta, input logic [1:0] column);
    tower_slot = {eta[1], column[1], eta[0], column[0]};
  endfunction

  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 8; index++) begin
      lowest_bit[index] = bits[index] & ~seen;
      seen |= bits[index];
    end
  endfunction

  // A far seed comes before every open neighbour, given its place by row step.
  function automatic logic before_all(input logic [2:0] row_before, input logic [7:0] near);
    before_all = 1'b1;
    for (int d = 0; d < 8; d++) begin
      before_all &= row_before[ETA_STEP[d] + 1] | ~near[d];
    end
  endfunction

  logic [1:0]  seed_class;
  logic [1:0]  grow_class;
  logic        current_first;
  logic [5:0]  current_eta;
  logic [3:0]  current_column;
  logic        energy_seen;
  logic [8:0]  pops;
  logic [5:0]  records;
  logic [5:0]  head_eta;
  logic [3:0]  head_column;
  logic [7:0]  head_mask;
  logic [5:0]  previous_eta;
  logic [3:0]  previous_column;
  logic [7:0]  grown;
  logic [7:0]  near_open;

  logic        queue_push;
  logic        queue_pop;
  logic        queue_front_valid;
  logic [17:0] queue_front;
  logic        queue_full;

  // grow and seed tests of the 16 towers read
  logic [15:0] tower_grows;
  logic [15:0] tower_seeds;
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      tower_grows[slot] = map_read_data[16*slot + 14 +: 2] >= grow_class;
      tower_seeds[slot] = map_read_data[16*slot + 14 +: 2] >= seed_class;
    end
  end

  // visited bits of the three rows around the current tower
  logic [11:0] near_rows [3];
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      near_rows[step] = '0;
      for (int row = 0; row < 64; row++) begin
        if (row + step - 1 >= 0 && row + step - 1 < 64) begin
          near_rows[step] |= {12{current_row_hot[row]}} & visited[12*(row + step - 1) +: 12];
        end
      end
    end
  end

  // neighbours that join the cluster
  logic [7:0] in_window;
  logic [7:0] near_visited;
  logic [7:0] neighbour_grows;
  logic [7:0] neighbour_seeds;
  logic [7:0] grow;
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [1:0] eta_low;
      logic [1:0] column_low;
      eta_low = current_eta[1:0] + 2'(ETA_STEP[d]);
      column_low = current_column[1:0] + 2'(COLUMN_STEP[d]);
      neighbour_grows[d] = tower_grows[tower_slot(eta_low, column_low)];
      neighbour_seeds[d] = tower_seeds[tower_slot(eta_low, column_low)];
      in_window[d] = ~(ETA_STEP[d] < 0 && current_row_hot[0])
                   & ~(ETA_STEP[d] > 0 && current_row_hot[63])
                   & ~(COLUMN_STEP[d] < 0 && current_column_hot[0])
                   & ~(COLUMN_STEP[d] > 0 && current_column_hot[11]);
      near_visited[d] = 1'b0;
      for (int column = 0; column < 12; column++) begin
        if (column + COLUMN_STEP[d] >= 0 && column + COLUMN_STEP[d] < 12) begin
          near_visited[d] |= current_column_hot[column]
                           & near_rows[ETA_STEP[d] + 1][column + COLUMN_STEP[d]];
        end
      end
    end
    grow = {8{current_valid}} & in_window & neighbour_grows & ~near_visited;
  end

  // current tower for the moments
  logic [13:0] current_tower;
  logic        current_owned;
  logic        energy_now;
  always_comb begin
    current_tower = map_read_data[16*tower_slot(current_eta[1:0], current_column[1:0]) +: 14];
    current_owned = current_column >= 4'd2 && current_column <= 4'd9;
    energy_now = (energy_seen & ~current_first) | (current_owned && current_tower[9:0] != '0);
  end

  // The next pop can be a neighbour found in this cycle's read data, so the
  // read, the grow test, the visited test and the next read address form a
  // one-cycle loop. The visited bits come from flops while the macro reads,
  // and the eight neighbour addresses are made from the current tower, so
  // only the choice among them waits for the data.
  logic [7:0]  head_next;
  logic        head_any;
  logic        head_last;
  logic [5:0]  head_pick_eta;
  logic [3:0]  head_pick_column;
  logic [7:0]  grow_next;
  logic        grow_any;
  logic [5:0]  bypass_eta;
  logic [3:0]  bypass_column;
  logic [63:0] bypass_row_hot;
  logic [11:0] bypass_column_hot;
  logic [27:0] bypass_address;
  logic [5:0]  seed_eta;
  logic [3:0]  seed_column;
  always_comb begin
    head_next = lowest_bit(head_mask);
    head_any = head_mask != '0;
    head_last = head_mask == head_next;
    head_pick_eta = head_eta;
    head_pick_column = head_column;
    for (int d = 0; d < 8; d++) begin
      if (head_next[d]) begin
        head_pick_eta = head_eta + 6'(ETA_STEP[d]);
        head_pick_column = head_column + 4'(COLUMN_STEP[d]);
      end
    end

    grow_next = lowest_bit(grow);
    grow_any = grow != '0;
    bypass_eta = '0;
    bypass_column = '0;
    bypass_row_hot = '0;
    bypass_column_hot = '0;
    bypass_address = '0;
    for (int d = 0; d < 8; d++) begin
      logic [5:0]  eta;
      logic [3:0]  column;
      logic [63:0] row_hot;
      logic [11:0] column_hot;
      eta = current_eta + 6'(ETA_STEP[d]);
      column = current_column + 4'(COLUMN_STEP[d]);
      row_hot = ETA_STEP[d] < 0 ? current_row_hot >> 1
              : ETA_STEP[d] > 0 ? current_row_hot << 1 : current_row_hot;
      column_hot = COLUMN_STEP[d] < 0 ? current_column_hot >> 1
                 : COLUMN_STEP[d] > 0 ? current_column_hot << 1 : current_column_hot;
      bypass_eta |= {6{grow_next[d]}} & eta;
      bypass_column |= {4{grow_next[d]}} & column;
      bypass_row_hot |= {64{grow_next[d]}} & row_hot;
      bypass_column_hot |= {12{grow_next[d]}} & column_hot;
      bypass_address |= {28{grow_next[d]}} & map_address(fill_parity, eta, column);
    end
  end

  // The next seed comes from candidates registered in the last cycle: the
  // open seeds among the neighbours of the tower popped then, tested on that
  // cycle's read data, and the first two open seeds outside its 3x3
  // neighbourhood, from the seed finder. Since then the neighbours that
  // joined the cluster have been visited, and a seed popped then is the
  // current tower, so the next seed is the first candidate left, or the
  // second when the first was popped.
  logic [1:0]  candidate_valid;
  logic [5:0]  candidate_eta [2];
  logic [3:0]  candidate_column [2];
  logic [2:0]  far_before [2];
  logic [7:0]  near_left;
  logic [7:0]  near_rest;
  logic        far_first;
  logic        seed_popped;
  logic        seed_found;
  logic [1:0]  seed_far;
  logic [7:0]  seed_near;
  logic [27:0] seed_address;
  always_comb begin
    // Take the second far seed from the first row when it holds two.
    candidate_valid = {far_valid[2] | far_valid[1], far_valid[0]};
    candidate_eta[0] = far_eta[0];
    candidate_column[0] = far_column[0];
    candidate_eta[1] = far_valid[1] ? far_eta[0] : far_eta[1];
    candidate_column[1] = far_valid[1] ? far_column[1] : far_column[2];

    // Find whether far seed k comes before the neighbours in row previous_eta + step - 1.
    for (int k = 0; k < 2; k++) begin
      for (int step = 0; step < 3; step++) begin
        logic [5:0] eta;
        eta = previous_eta + 6'(step - 1);
        far_before[k][step] = candidate_eta[k] < eta || (candidate_eta[k] == eta && candidate_column[k] < previous_column);
      end
    end

    near_left = near_open & ~grown;
    near_rest = near_left & ~lowest_bit(near_left);
    far_first = candidate_valid[0] & before_all(far_before[0], near_left);
    seed_popped = current_valid & current_first;
    seed_far = '0;
    if (!seed_popped) begin
      seed_far[0] = far_first;
      seed_near = lowest_bit(near_left);
      seed_found = candidate_valid[0] | near_left != '0;
    end else if (far_first) begin
      seed_far[1] = candidate_valid[1] & before_all(far_before[1], near_left);
      seed_near = lowest_bit(near_left);
      seed_found = candidate_valid[1] | near_left != '0;
    end else begin
      seed_far[0] = candidate_valid[0] & before_all(far_before[0], near_rest);
      seed_near = lowest_bit(near_rest);
      seed_found = candidate_valid[0] | near_rest != '0;
    end
    seed_near &= ~{8{seed_far != '0}};

    seed_eta = '0;
    seed_column = '0;
    seed_address = '0;
    for (int k = 0; k < 2; k++) begin
      seed_eta |= {6{seed_far[k]}} & candidate_eta[k];
      seed_column |= {4{seed_far[k]}} & candidate_column[k];
      seed_address |= {28{seed_far[k]}} & map_address(fill_parity, candidate_eta[k], candidate_column[k]);
    end
    for (int d = 0; d < 8; d++) begin
      logic [5:0] eta;
      logic [3:0] column;
      eta = previous_eta + 6'(ETA_STEP[d]);
      column = previous_column + 4'(COLUMN_STEP[d]);
      seed_eta |= {6{seed_near[d]}} & eta;
      seed_column |= {4{seed_near[d]}} & column;
      seed_address |= {28{seed_near[d]}} & map_address(fill_parity, eta, column);
    end
  end

  // fill control
  logic       continues;
  logic       overflow;
  logic       time_up;
  logic [5:0] cluster_records;
  logic       take_next;
  logic       last;
  logic [5:0] records_next;
  logic       ends;
  always_comb begin
    continues = head_any | grow_any;
    queue_push = head_any & grow_any & ~(head_last & ~queue_front_valid);
    queue_pop = head_any & head_last & queue_front_valid;
    overflow = queue_push & queue_full;
    time_up = current_valid && pops == 9'(FILL_POPS - 1);
    cluster_records = records + {5'd0, current_valid & energy_now};
    take_next = active & ~time_up & ~overflow
              & (continues | (seed_found & (cluster_records != 6'(RECORD_LIMIT))));
    last = current_valid & ~(continues & take_next);
    records_next = records + {5'd0, last & energy_now};
    ends = active & ~take_next;
  end

  assign map_read_enable = active;
  assign map_read_address = head_any ? map_address(fill_parity, head_pick_eta, head_pick_column)
                          : grow_any ? bypass_address
                          : seed_address;

  // state of the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_valid <= 1'b0;
      head_mask <= '0;
      fill_end <= 1'b0;
    end else begin
      fill_end <= ends;
      if (start) begin
        active <= 1'b1;
        current_valid <= 1'b0;
        head_mask <= '0;
      end else if (active) begin
        active <= take_next;
        current_valid <= take_next;
        if (head_any && !head_last) begin
          head_mask <= head_mask & ~head_next;
        end else if (head_any && queue_front_valid) begin
          head_mask <= queue_front[7:0];
        end else if (head_any) begin
          head_mask <= grow;
        end else begin
          head_mask <= grow & ~grow_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_parity <= start_parity;
      seed_class <= start_seed_class;
      grow_class <= start_grow_class;
      pops <= '0;
      records <= '0;
    end else if (active) begin
      pops <= pops + {8'd0, current_valid};
      records <= records_next;
      energy_seen <= energy_now;
      current_first <= ~continues;
      if (head_any) begin
        current_eta <= head_pick_eta;
        current_column <= head_pick_column;
        for (int row = 0; row < 64; row++) begin
          current_row_hot[row] <= head_pick_eta == 6'(row);
        end
        for (int column = 0; column < 12; column++) begin
          current_column_hot[column] <= head_pick_column == 4'(column);
        end
      end else if (grow_any) begin
        current_eta <= bypass_eta;
        current_column <= bypass_column;
        current_row_hot <= bypass_row_hot;
        current_column_hot <= bypass_column_hot;
      end else begin
        current_eta <= seed_eta;
        current_column <= seed_column;
        for (int row = 0; row < 64; row++) begin
          current_row_hot[row] <= seed_eta == 6'(row);
        end
        for (int column = 0; column < 12; column++) begin
          current_column_hot[column] <= seed_column == 4'(column);
        end
      end
      if (head_any && head_last && queue_front_valid) begin
        {head_eta, head_column} <= queue_front[17:8];
      end else if (!head_any || head_last) begin
        {head_eta, head_column} <= {current_eta, current_column};
      end
    end
  end

  // candidates of the next seed around the current tower
  always_ff @(posedge clk) begin
    previous_eta <= current_eta;
    previous_column <= current_column;
    grown <= grow;
    near_open <= {8{current_valid}} & in_window & neighbour_seeds & ~near_visited;
  end

  // status at the end of the fill
  always_ff @(posedge clk) begin
    if (ends) begin
      fill_status[5:0] <= records_next;
      fill_status[6] <= (time_up | overflow)
                      & (continues | (seed_found & (records_next != 6'(RECORD_LIMIT))));
      fill_status[7] <= seed_found & (records_next == 6'(RECORD_LIMIT));
    end
  end

  // visited: the current tower and the neighbours that join
  logic [11:0] column_set [3];
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      column_set[step] = '0;
    end
    column_set[1] = {12{current_valid}} & current_column_hot;
    for (int d = 0; d < 8; d++) begin
      for (int column = 0; column < 12; column++) begin
        if (column - COLUMN_STEP[d] >= 0 && column - COLUMN_STEP[d] < 12) begin
          column_set[ETA_STEP[d] + 1][column] |= grow[d] & current_column_hot[column - COLUMN_STEP[d]];
        end
      end
    end
  end

  logic [767:0] visited_set;
  always_comb begin
    visited_set = '0;
    for (int row = 0; row < 64; row++) begin
      for (int step = 0; step < 3; step++) begin
        if (row - step + 1 >= 0 && row - step + 1 < 64) begin
          visited_set[12*row +: 12] |= {12{current_row_hot[row - step + 1]}} & column_set[step];
        end
      end
    end
  end

  // Clear the bitmap while idle, so that the seed search in the cycle of a
  // start sees it empty. A start waits for the records of the last event to
  // drain, which is never before the second idle cycle.
  always_ff @(posedge clk) begin
    if (active) begin
      visited <= visited | visited_set;
    end else begin
      visited <= '0;
    end
  end

  jsu_frontier_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .enable      (active),
    .push        (queue_push),
    .push_entry  ({current_eta, current_column, grow}),
    .pop         (queue_pop),
    .front_valid (queue_front_valid),
    .front_entry (queue_front),
    .full        (queue_full)
  );

  assign pop_valid = current_valid;
  assign pop_first = current_first;
  assign pop_last = last;
  assign pop_tower = current_tower;
  assign pop_eta = current_eta;
  assign pop_column = current_column;

endmodule

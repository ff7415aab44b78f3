// Jet seeds

module jsu_jet_seed
  import jsu_pkg::*;
#(
  parameter int N_JETS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        config_rst_n,
  input  logic                        scan_en,

  // classified link words of admitted events
  input  logic [SECTORS*LINK_BITS-1:0] word_data,
  input  logic                        word_valid,
  input  logic                        word_first,
  input  logic [6:0]                  word_index,

  // admitted first words
  input  logic                        event_start,
  input  logic                        event_take,
  input  logic                        event_parity,

  // register bus
  input  logic                        bus_valid,
  input  logic                        bus_write,
  input  logic [5:0]                  bus_addr,
  input  logic [31:0]                 bus_wdata,
  output logic [31:0]                 bus_rdata,

  // axes and radius by event parity
  output logic [2*N_JETS-1:0]         axes_valid,
  output logic [2*N_JETS*6-1:0]       axes_region,
  output logic [1:0]                  axes_ready,
  output logic [23:0]                 radius_by_parity
);

  localparam int SUM_BITS = 16;
  localparam int COLUMN_BITS = 18;
  localparam int TOTAL_BITS = 20;
  localparam int REGIONS = 8;

  logic [19:0] threshold_in_use;

  jsu_seed_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_rst_n     (config_rst_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata),
    .event_start      (event_start),
    .event_take       (event_take),
    .event_parity     (event_parity),
    .threshold_in_use (threshold_in_use),
    .radius_by_parity (radius_by_parity)
  );

  // event parity
  logic parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity <= 1'b0;
    else if (event_start)
      parity <= event_parity;
  end

  // sum the four towers of each link, class 0 counting 0
  logic [REGIONS*12-1:0] link_sum;
  logic [REGIONS*12-1:0] link_sum_next;
  logic                  link_valid;
  logic                  link_first;
  logic [6:0]            link_index;

  for (genvar k = 0; k < REGIONS; k++) begin : gen_link_sum
    logic [3:0][11:0] counted;

    for (genvar t = 0; t < 4; t++) begin : gen_tower
      localparam int LSB = LINK_BITS*k + TOWER_BITS*t;
      assign counted[t] = word_data[LSB + ET_BITS + EM_BITS +: CLASS_BITS] == '0 ? 12'd0 : 12'(word_data[LSB +: ET_BITS]);
    end

    assign link_sum_next[12*k +: 12] = (counted[0] + counted[1]) + (counted[2] + counted[3]);
  end

  always_ff @(posedge clk) begin
    link_sum <= link_sum_next;
    link_index <= word_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
    end else begin
      link_valid <= word_valid;
      link_first <= word_valid && word_first;
    end
  end

  // region row accumulators
  logic [REGIONS*SUM_BITS-1:0] row_sum;
  logic                        row_clk;
  logic                        row_done;
  logic [2:0]                  row_number;
  logic                        restart;

  jsu_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (link_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < REGIONS; k++) begin
      if (link_index[3:0] == 4'd0)
        row_sum[SUM_BITS*k +: SUM_BITS] <= SUM_BITS'(link_sum[12*k +: 12]);
      else
        row_sum[SUM_BITS*k +: SUM_BITS] <= row_sum[SUM_BITS*k +: SUM_BITS] + SUM_BITS'(link_sum[12*k +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      restart <= 1'b0;
    end else begin
      row_done <= link_valid && link_index[3:0] == 4'd15;
      restart <= link_first;
    end
  end

  always_ff @(posedge clk) begin
    row_number <= link_index[6:4];
  end

  // Evaluate row r-1 once row r is in, then shift in an empty row to evaluate row 7.
  logic [REGIONS*SUM_BITS-1:0] below;
  logic [REGIONS*SUM_BITS-1:0] centre;
  logic [REGIONS*SUM_BITS-1:0] above;
  logic                        window_clk;
  logic                        evaluating;
  logic [2:0]                  eval_row;
  logic [2:0]                  eval_column;
  logic                        eval_end;
  logic                        shift_row;
  logic                        shift_empty;
  logic                        start_eval;

  assign eval_end = evaluating && eval_column == 3'd7;
  assign shift_row = row_done;
  assign shift_empty = eval_end && eval_row == 3'd6;
  assign start_eval = (shift_row && row_number != 3'd0) || shift_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      evaluating <= 1'b0;
      eval_row <= '0;
      eval_column <= '0;
    end else if (start_eval) begin
      evaluating <= 1'b1;
      eval_row <= shift_empty ? 3'd7 : row_number - 3'd1;
      eval_column <= '0;
    end else if (evaluating) begin
      evaluating <= !eval_end;
      eval_column <= eval_column + 3'd1;
    end
  end

  jsu_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (restart || shift_row || shift_empty || evaluating),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Rotate the three rows by one region a step, so that position 0 holds the
  // centre. The empty row comes in on the last step of row 6, which still rotates.
  always_ff @(posedge window_clk) begin
    if (restart) begin
      below <= '0;
      centre <= '0;
      above <= '0;
    end else if (shift_row) begin
      below <= centre;
      centre <= above;
      above <= row_sum;
    end else if (shift_empty) begin
      below <= {centre[SUM_BITS-1:0], centre[REGIONS*SUM_BITS-1:SUM_BITS]};
      centre <= {above[SUM_BITS-1:0], above[REGIONS*SUM_BITS-1:SUM_BITS]};
      above <= '0;
    end else begin
      below <= {below[SUM_BITS-1:0], below[REGIONS*SUM_BITS-1:SUM_BITS]};
      centre <= {centre[SUM_BITS-1:0], centre[REGIONS*SUM_BITS-1:SUM_BITS]};
      above <= {above[SUM_BITS-1:0], above[REGIONS*SUM_BITS-1:SUM_BITS]};
    end
  end

  // compare with the eight neighbours
  logic [SUM_BITS-1:0] own;
  logic [SUM_BITS-1:0] left;
  logic [SUM_BITS-1:0] right;
  logic [7:0]          beats;
  logic                has_below;
  logic                has_above;
  logic                compared_valid;
  logic                compared_peak;
  logic                compared_last;
  logic [5:0]          compared_region;
  logic [3*COLUMN_BITS-1:0] compared_columns;

  assign own = centre[0 +: SUM_BITS];
  assign left = centre[SUM_BITS*7 +: SUM_BITS];
  assign right = centre[SUM_BITS +: SUM_BITS];
  assign has_below = eval_row != 3'd0;
  assign has_above = eval_row != 3'd7;

  // Equal sums go to the lower region index. Below is always lower, above
  // always higher, and in the row only the wrapped neighbour flips the order.
  assign beats[0] = eval_column == 3'd0 ? own >= left : own > left;
  assign beats[1] = eval_column == 3'd7 ? own > right : own >= right;
  assign beats[2] = !has_below || own > below[SUM_BITS*7 +: SUM_BITS];
  assign beats[3] = !has_below || own > below[0 +: SUM_BITS];
  assign beats[4] = !has_below || own > below[SUM_BITS +: SUM_BITS];
  assign beats[5] = !has_above || own >= above[SUM_BITS*7 +: SUM_BITS];
  assign beats[6] = !has_above || own >= above[0 +: SUM_BITS];
  assign beats[7] = !has_above || own >= above[SUM_BITS +: SUM_BITS];

  always_ff @(posedge clk) begin
    compared_peak <= &beats;
    compared_region <= {eval_row, eval_column};
    compared_columns[0 +: COLUMN_BITS] <= COLUMN_BITS'(below[SUM_BITS*7 +: SUM_BITS]) +
                                    COLUMN_BITS'(centre[SUM_BITS*7 +: SUM_BITS]) +
                                    COLUMN_BITS'(above[SUM_BITS*7 +: SUM_BITS]);
    compared_columns[COLUMN_BITS +: COLUMN_BITS] <= COLUMN_BITS'(below[0 +: SUM_BITS]) +
                                              COLUMN_BITS'(centre[0 +: SUM_BITS]) +
                                              COLUMN_BITS'(above[0 +: SUM_BITS]);
    compared_columns[2*COLUMN_BITS +: COLUMN_BITS] <= COLUMN_BITS'(below[SUM_BITS +: SUM_BITS]) +
                                                COLUMN_BITS'(centre[SUM_BITS +: SUM_BITS]) +
                                                COLUMN_BITS'(above[SUM_BITS +: SUM_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      compared_valid <= 1'b0;
      compared_last <= 1'b0;
    end else begin
      compared_valid <= evaluating;
      compared_last <= eval_end && eval_row == 3'd7;
    end
  end

  // 3x3-region sum
  logic                  summed_valid;
  logic                  summed_peak;
  logic                  summed_last;
  logic [5:0]            summed_region;
  logic [TOTAL_BITS-1:0] summed_total;

  always_ff @(posedge clk) begin
    summed_peak <= compared_peak;
    summed_region <= compared_region;
    summed_total <= TOTAL_BITS'(compared_columns[0 +: COLUMN_BITS]) +
                TOTAL_BITS'(compared_columns[COLUMN_BITS +: COLUMN_BITS]) +
                TOTAL_BITS'(compared_columns[2*COLUMN_BITS +: COLUMN_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      summed_valid <= 1'b0;
      summed_last <= 1'b0;
    end else begin
      summed_valid <= compared_valid;
      summed_last <= compared_last;
    end
  end

  // Insert into the list sorted by sum. Regions come in index order, so a
  // newcomer goes behind every entry of equal sum.
  logic [N_JETS-1:0]            list_valid;
  logic [N_JETS*6-1:0]          list_region;
  logic [N_JETS*TOTAL_BITS-1:0] list_total;
  logic [N_JETS-1:0]            displaces;
  logic                         insert;
  logic                         list_clk;

  assign insert = summed_valid && summed_peak && summed_total >= threshold_in_use;

  for (genvar j = 0; j < N_JETS; j++) begin : gen_displaces
    assign displaces[j] = !list_valid[j] || summed_total > list_total[TOTAL_BITS*j +: TOTAL_BITS];
  end

  jsu_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (insert || restart || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  // An entry that is displaced takes its upper neighbour, or the newcomer where
  // the upper one stays.
  logic [N_JETS-1:0]            shifted_valid;
  logic [N_JETS*6-1:0]          shifted_region;
  logic [N_JETS*TOTAL_BITS-1:0] shifted_total;
  logic [N_JETS-1:0]            from_above;

  assign shifted_valid = {list_valid[N_JETS-2:0], 1'b0};
  assign shifted_region = {list_region[6*(N_JETS-1)-1:0], 6'd0};
  assign shifted_total = {list_total[TOTAL_BITS*(N_JETS-1)-1:0], TOTAL_BITS'(0)};
  assign from_above = {displaces[N_JETS-2:0], 1'b0};

  always_ff @(posedge list_clk) begin
    if (!rst_n || restart)
      list_valid <= '0;
    else begin
      for (int j = 0; j < N_JETS; j++) begin
        if (displaces[j]) begin
          list_valid[j] <= from_above[j] ? shifted_valid[j] : 1'b1;
          list_region[6*j +: 6] <= from_above[j] ? shifted_region[6*j +: 6] : summed_region;
          list_total[TOTAL_BITS*j +: TOTAL_BITS] <= from_above[j] ? shifted_total[TOTAL_BITS*j +: TOTAL_BITS] : summed_total;
        end
      end
    end
  end

  // publish by event parity once the last region is in
  logic publish;

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      publish <= 1'b0;
    else
      publish <= summed_last;
  end

  for (genvar p = 0; p < 2; p++) begin : gen_slot
    logic slot_clk;

    jsu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((publish && parity == 1'(p)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        axes_valid[N_JETS*p +: N_JETS] <= '0;
        axes_region[6*N_JETS*p +: 6*N_JETS] <= '0;
      end else begin
        axes_valid[N_JETS*p +: N_JETS] <= list_valid;
        axes_region[6*N_JETS*p +: 6*N_JETS] <= list_region;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        axes_ready[p] <= 1'b0;
      else if (publish && parity == 1'(p))
        axes_ready[p] <= 1'b1;
      else if (event_start && event_parity == 1'(p))
        axes_ready[p] <= 1'b0;
    end
  end

endmodule

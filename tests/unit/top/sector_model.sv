// Partition model for the top's unit test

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

  // Ring 0, owned columns 2 to 5 of each event set its records: the count, the
  // cycles from the last word to the first record and to the end, and flags.
  int     sector_number;
  longint cycle;
  int     words;
  bit     loading;
  bit     parity;
  int     events;
  int     field_count;
  int     field_start;
  int     field_end;
  int     field_flags;

  typedef struct {
    int     count;
    longint start_at;
    longint end_at;
    int     flags;
    int     number;
    bit     parity;
  } fill_t;

  fill_t  pending [$];
  fill_t  fill;
  bit     fill_busy;
  int     sent;
  logic   reset_n;

  assign scan_out = '0;

  // The instance name gives the sector, because the partition has no index.
  initial begin
    string name;
    name = $sformatf("%m");
    sector_number = -1;
    for (int i = 0; i + 9 < name.len(); i++)
      if (name.substr(i, i + 8) == "u_sector_")
        sector_number = name.getc(i + 9) - "0";
  end

  function automatic logic [159:0] record_word(int index);
    logic [159:0] word;
    word = '0;
    word[18:0] = {1'b1, 3'(sector_number), 8'(fill.number), 6'(index), 1'b1};
    word[100] = index[0];
    word[159] = fill.parity;
    return word;
  endfunction

  // Register the reset pin once more, as the partition does, so that the model
  // resets one edge after its pin.
  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    cycle++;
    cluster_end <= 1'b0;
    if (!reset_n) begin
      words = 0;
      loading = 0;
      parity = 0;
      events = 0;
      pending.delete();
      fill_busy = 0;
      sent = 0;
      cluster_valid <= 1'b0;
      cluster_status <= '0;
      cluster_data <= '0;
    end else begin
      // load, with the abort rule of the partition
      if (tower_valid && tower_first) begin
        loading = 1;
        words = 1;
        field_count = tower_data[32 +: 6];
        field_start = tower_data[48 +: 10];
        field_end = tower_data[64 +: 10];
        field_flags = tower_data[80 +: 2];
      end else if (loading && tower_valid) begin
        words++;
        if (words == 128) begin
          fill_t next;
          next.count = field_count;
          next.start_at = cycle + field_start;
          next.end_at = cycle + field_end;
          next.flags = field_flags;
          next.number = events;
          next.parity = parity;
          pending.push_back(next);
          loading = 0;
          events++;
          parity = !parity;
        end
      end else if (loading) begin
        loading = 0;
      end

      // record taken
      if (cluster_valid && cluster_ready)
        sent++;

      // The fill ends with its end pulse and its last record taken.
      if (fill_busy && sent >= fill.count && cycle > fill.end_at)
        fill_busy = 0;

      // start the next fill once the last event's records have left
      if (!fill_busy && pending.size() > 0 && cycle >= pending[0].start_at) begin
        fill = pending.pop_front();
        if (fill.end_at <= cycle)
          fill.end_at = cycle + 1;
        sent = 0;
        fill_busy = 1;
      end

      if (fill_busy && cycle == fill.end_at) begin
        cluster_end <= 1'b1;
        cluster_status <= {fill.flags[1], fill.flags[0], 6'(fill.count)};
      end

      cluster_valid <= fill_busy && sent < fill.count;
      cluster_data <= record_word(sent);
    end
  end

endmodule

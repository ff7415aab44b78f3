// Frontier queue

module jsu_frontier_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        enable,
  input  logic        push,
  input  logic [17:0] push_entry,
  input  logic        pop,
  output logic        front_valid,
  output logic [17:0] front_entry,
  output logic        full
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_next;
  logic [8:0]   count;
  logic         write_ok;
  logic         read_bank;
  logic         front_from_last;
  logic [17:0]  last_entry;
  logic [127:0] read_data;

  assign full = count[8];
  assign front_valid = count != 9'd0;
  assign write_ok = push & ~full;
  assign read_pointer_next = read_pointer + {7'd0, pop};

  // pointers and count, the push only choosing among values made early
  logic [8:0] count_up;
  logic [8:0] count_down;
  assign count_up = count + 9'd1;
  assign count_down = count - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      if (write_ok) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (write_ok && !pop) begin
        count <= count_up;
      end else if (pop && !write_ok) begin
        count <= count_down;
      end
    end
  end

  // An entry written at the edge that reads it comes back old from the
  // macro, so the front is taken from a copy of the last push instead.
  always_ff @(posedge clk) begin
    read_bank <= read_pointer_next[7];
    front_from_last <= write_ok && write_pointer == read_pointer_next;
    if (write_ok) begin
      last_entry <= push_entry;
    end
  end

  // two macros, split by the top pointer bit
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    jsu_regfile_128x64 u_entries (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_ok && write_pointer[7] == bank[0]),
      .write_address (write_pointer[6:0]),
      .write_data    ({46'd0, push_entry}),
      .write_mask    ({64{1'b1}}),
      .read_enable   (enable),
      .read_address  (read_pointer_next[6:0]),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  assign front_entry = front_from_last ? last_entry
                     : read_bank ? read_data[64 +: 18] : read_data[0 +: 18];

endmodule

// Cluster table and partition link

module jsu_cluster_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // records of the event in fill
  input  logic         record_valid,
  input  logic [159:0] record,
  input  logic         parity,

  // event bounds
  input  logic         fill_start,
  input  logic         fill_end,
  input  logic [5:0]   fill_count,
  output logic         drained,

  // partition link
  output logic [159:0] cluster_data,
  output logic         cluster_valid,
  input  logic         cluster_ready
);

  logic [5:0]   write_index;
  logic [5:0]   read_index;
  logic         read_held;
  logic         spare_valid;
  logic [159:0] spare;
  logic [5:0]   sent;
  logic [5:0]   expected;
  logic         ended;
  logic [255:0] read_data;

  // Port decisions use registered state only. A read is started while at
  // most two of the link register, the spare and the macro output hold a
  // record, so the macro output always finds room at the next edge.
  logic bypass;
  logic write;
  logic read;
  logic table_empty;
  always_comb begin
    table_empty = write_index == read_index;
    bypass = record_valid & ~cluster_valid & ~spare_valid & ~read_held & table_empty;
    write = record_valid & ~bypass;
    read = ~write & ~table_empty
         & ({1'b0, cluster_valid} + {1'b0, spare_valid} + {1'b0, read_held} <= 2'd2);
  end

  jsu_ram_64x256 u_records (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write | read),
    .write_enable (write),
    .address      ({parity, write ? write_index[4:0] : read_index[4:0]}),
    .write_data   ({96'd0, record}),
    .read_data    (read_data)
  );

  // link register, then the spare, then the macro output, oldest first
  logic link_free;
  logic take_spare;
  logic take_read;
  logic read_to_spare;
  assign link_free = ~cluster_valid | cluster_ready;
  assign take_spare = link_free & spare_valid;
  assign take_read = link_free & ~spare_valid & read_held;
  assign read_to_spare = read_held & ~take_read & (~spare_valid | take_spare);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_held <= 1'b0;
    end else begin
      if (link_free) begin
        cluster_valid <= spare_valid | read_held | bypass;
      end
      spare_valid <= (spare_valid & ~take_spare) | read_to_spare;
      read_held <= (read_held & ~take_read & ~read_to_spare) | read;
    end
  end

  always_ff @(posedge clk) begin
    if (take_spare) begin
      cluster_data <= spare;
    end else if (take_read) begin
      cluster_data <= read_data[159:0];
    end else if (link_free && bypass) begin
      cluster_data <= record;
    end
    if (read_to_spare) begin
      spare <= read_data[159:0];
    end
  end

  // counts of the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b1;
      sent <= '0;
      expected <= '0;
    end else if (fill_start) begin
      ended <= 1'b0;
      sent <= '0;
    end else begin
      sent <= sent + {5'd0, cluster_valid & cluster_ready};
      if (fill_end) begin
        ended <= 1'b1;
        expected <= fill_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fill_start) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      write_index <= write_index + {5'd0, write};
      read_index <= read_index + {5'd0, read};
    end
  end

  assign drained = ended && sent == expected;

endmodule

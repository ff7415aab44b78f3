// Jet-substructure unit top level

module jsu_top
  import jsu_pkg::*;
#(
  parameter int N_JETS = 6
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // west links
  input  logic [511:0] tower_data,
  input  logic         tower_valid,
  input  logic         tower_first,

  // east jets
  output logic [63:0]  jet_data,
  output logic         jet_valid,
  output logic         jet_last,
  input  logic         jet_ready,

  // east register bus
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // south to north track bus
  input  logic [255:0] trk_in_data,
  input  logic         trk_in_valid,
  output logic [255:0] trk_out_data,
  output logic         trk_out_valid,

  // scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic axi_domain_rst_n;
  logic config_rst_n;

  jsu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  jsu_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_domain_rst_n)
  );

  jsu_reset_sync u_config_reset (
    .clk        (clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (config_rst_n)
  );

  // Assert the partitions' reset together with the core reset, and release it
  // two edges after it, the last stage beside each partition. The stages clear
  // at once, so that no partition runs on while the collector is already out
  // of a short reset.
  logic               sector_reset_stage;
  logic [SECTORS-1:0] sector_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sector_reset_stage <= 1'b0;
      sector_rst_n <= '0;
    end else begin
      sector_reset_stage <= 1'b1;
      sector_rst_n <= {SECTORS{sector_reset_stage}};
    end
  end

  // register bus
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        bus_valid;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        seed_bus_valid;
  logic        seed_bus_write;
  logic [5:0]  seed_bus_addr;
  logic [31:0] seed_bus_wdata;
  logic [31:0] dist_rdata;
  logic [31:0] seed_rdata;
  logic [31:0] status_rdata;

  jsu_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_domain_rst_n),
    .awaddr         (s_axi_awaddr),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .wdata          (s_axi_wdata),
    .wstrb          (s_axi_wstrb),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .bresp          (s_axi_bresp),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .araddr         (s_axi_araddr),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .answer_rdata   (answer_rdata)
  );

  jsu_reg_bridge u_reg_bridge (
    .clk            (clk),
    .config_rst_n   (config_rst_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .answer_rdata   (answer_rdata),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (dist_rdata | seed_rdata | status_rdata)
  );

  // tower distribution
  logic [SECTORS*SECTOR_STREAM_BITS-1:0] sector_data;
  logic [SECTORS-1:0]                    sector_valid;
  logic [SECTORS-1:0]                    sector_first;
  logic [SECTORS*CLASS_BITS-1:0]         sector_seed_class;
  logic [SECTORS*CLASS_BITS-1:0]         sector_grow_class;
  logic [SECTORS*LINK_BITS-1:0]          seed_data;
  logic                                  seed_valid;
  logic                                  seed_first;
  logic [6:0]                            seed_index;
  logic                                  event_start;
  logic                                  event_take;
  logic                                  event_parity;
  logic                                  event_done;

  jsu_tower_dist u_tower_dist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .config_rst_n      (config_rst_n),
    .scan_en           (scan_en),
    .tower_data        (tower_data),
    .tower_valid       (tower_valid),
    .tower_first       (tower_first),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rdata         (dist_rdata),
    .next_valid        (seed_bus_valid),
    .next_write        (seed_bus_write),
    .next_addr         (seed_bus_addr),
    .next_wdata        (seed_bus_wdata),
    .sector_data       (sector_data),
    .sector_valid      (sector_valid),
    .sector_first      (sector_first),
    .sector_seed_class (sector_seed_class),
    .sector_grow_class (sector_grow_class),
    .seed_data         (seed_data),
    .seed_valid        (seed_valid),
    .seed_first        (seed_first),
    .seed_index        (seed_index),
    .event_start       (event_start),
    .event_take        (event_take),
    .event_parity      (event_parity),
    .event_done        (event_done)
  );

  // jet axes
  logic [2*N_JETS-1:0]   axes_valid;
  logic [2*N_JETS*6-1:0] axes_region;
  logic [1:0]            axes_ready;
  logic [23:0]           radius_by_parity;

  jsu_jet_seed #(.N_JETS(N_JETS)) u_jet_seed (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .config_rst_n     (config_rst_n),
    .scan_en          (scan_en),
    .word_data        (seed_data),
    .word_valid       (seed_valid),
    .word_first       (seed_first),
    .word_index       (seed_index),
    .event_start      (event_start),
    .event_take       (event_take),
    .event_parity     (event_parity),
    .bus_valid        (seed_bus_valid),
    .bus_write        (seed_bus_write),
    .bus_addr         (seed_bus_addr),
    .bus_wdata        (seed_bus_wdata),
    .bus_rdata        (seed_rdata),
    .axes_valid       (axes_valid),
    .axes_region      (axes_region),
    .axes_ready       (axes_ready),
    .radius_by_parity (radius_by_parity)
  );

  // partitions
  logic [SECTORS*REC_BITS-1:0]    cluster_data;
  logic [SECTORS-1:0]             cluster_valid;
  logic [SECTORS-1:0]             cluster_ready;
  logic [SECTORS-1:0]             cluster_end;
  logic [SECTORS*STATUS_BITS-1:0] cluster_status;
  logic [4*SECTORS-1:0]           sector_scan_out;

  jsu_sector u_sector_0 (
    .clk            (clk),
    .rst_n          (sector_rst_n[0]),
    .tower_data     (sector_data[95:0]),
    .tower_valid    (sector_valid[0]),
    .tower_first    (sector_first[0]),
    .cfg_seed_class (sector_seed_class[1:0]),
    .cfg_grow_class (sector_grow_class[1:0]),
    .cluster_data   (cluster_data[159:0]),
    .cluster_valid  (cluster_valid[0]),
    .cluster_ready  (cluster_ready[0]),
    .cluster_end    (cluster_end[0]),
    .cluster_status (cluster_status[7:0]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[2:0], scan_in[0]}),
    .scan_out       (sector_scan_out[3:0])
  );

  jsu_sector u_sector_1 (
    .clk            (clk),
    .rst_n          (sector_rst_n[1]),
    .tower_data     (sector_data[191:96]),
    .tower_valid    (sector_valid[1]),
    .tower_first    (sector_first[1]),
    .cfg_seed_class (sector_seed_class[3:2]),
    .cfg_grow_class (sector_grow_class[3:2]),
    .cluster_data   (cluster_data[319:160]),
    .cluster_valid  (cluster_valid[1]),
    .cluster_ready  (cluster_ready[1]),
    .cluster_end    (cluster_end[1]),
    .cluster_status (cluster_status[15:8]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[6:4], scan_in[1]}),
    .scan_out       (sector_scan_out[7:4])
  );

  jsu_sector u_sector_2 (
    .clk            (clk),
    .rst_n          (sector_rst_n[2]),
    .tower_data     (sector_data[287:192]),
    .tower_valid    (sector_valid[2]),
    .tower_first    (sector_first[2]),
    .cfg_seed_class (sector_seed_class[5:4]),
    .cfg_grow_class (sector_grow_class[5:4]),
    .cluster_data   (cluster_data[479:320]),
    .cluster_valid  (cluster_valid[2]),
    .cluster_ready  (cluster_ready[2]),
    .cluster_end    (cluster_end[2]),
    .cluster_status (cluster_status[23:16]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[10:8], scan_in[2]}),
    .scan_out       (sector_scan_out[11:8])
  );

  jsu_sector u_sector_3 (
    .clk            (clk),
    .rst_n          (sector_rst_n[3]),
    .tower_data     (sector_data[383:288]),
    .tower_valid    (sector_valid[3]),
    .tower_first    (sector_first[3]),
    .cfg_seed_class (sector_seed_class[7:6]),
    .cfg_grow_class (sector_grow_class[7:6]),
    .cluster_data   (cluster_data[639:480]),
    .cluster_valid  (cluster_valid[3]),
    .cluster_ready  (cluster_ready[3]),
    .cluster_end    (cluster_end[3]),
    .cluster_status (cluster_status[31:24]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[14:12], scan_in[3]}),
    .scan_out       (sector_scan_out[15:12])
  );

  jsu_sector u_sector_4 (
    .clk            (clk),
    .rst_n          (sector_rst_n[4]),
    .tower_data     (sector_data[479:384]),
    .tower_valid    (sector_valid[4]),
    .tower_first    (sector_first[4]),
    .cfg_seed_class (sector_seed_class[9:8]),
    .cfg_grow_class (sector_grow_class[9:8]),
    .cluster_data   (cluster_data[799:640]),
    .cluster_valid  (cluster_valid[4]),
    .cluster_ready  (cluster_ready[4]),
    .cluster_end    (cluster_end[4]),
    .cluster_status (cluster_status[39:32]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[18:16], scan_in[4]}),
    .scan_out       (sector_scan_out[19:16])
  );

  jsu_sector u_sector_5 (
    .clk            (clk),
    .rst_n          (sector_rst_n[5]),
    .tower_data     (sector_data[575:480]),
    .tower_valid    (sector_valid[5]),
    .tower_first    (sector_first[5]),
    .cfg_seed_class (sector_seed_class[11:10]),
    .cfg_grow_class (sector_grow_class[11:10]),
    .cluster_data   (cluster_data[959:800]),
    .cluster_valid  (cluster_valid[5]),
    .cluster_ready  (cluster_ready[5]),
    .cluster_end    (cluster_end[5]),
    .cluster_status (cluster_status[47:40]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[22:20], scan_in[5]}),
    .scan_out       (sector_scan_out[23:20])
  );

  jsu_sector u_sector_6 (
    .clk            (clk),
    .rst_n          (sector_rst_n[6]),
    .tower_data     (sector_data[671:576]),
    .tower_valid    (sector_valid[6]),
    .tower_first    (sector_first[6]),
    .cfg_seed_class (sector_seed_class[13:12]),
    .cfg_grow_class (sector_grow_class[13:12]),
    .cluster_data   (cluster_data[1119:960]),
    .cluster_valid  (cluster_valid[6]),
    .cluster_ready  (cluster_ready[6]),
    .cluster_end    (cluster_end[6]),
    .cluster_status (cluster_status[55:48]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[26:24], scan_in[6]}),
    .scan_out       (sector_scan_out[27:24])
  );

  jsu_sector u_sector_7 (
    .clk            (clk),
    .rst_n          (sector_rst_n[7]),
    .tower_data     (sector_data[767:672]),
    .tower_valid    (sector_valid[7]),
    .tower_first    (sector_first[7]),
    .cfg_seed_class (sector_seed_class[15:14]),
    .cfg_grow_class (sector_grow_class[15:14]),
    .cluster_data   (cluster_data[1279:1120]),
    .cluster_valid  (cluster_valid[7]),
    .cluster_ready  (cluster_ready[7]),
    .cluster_end    (cluster_end[7]),
    .cluster_status (cluster_status[63:56]),
    .scan_en        (scan_en),
    .scan_in        ({sector_scan_out[30:28], scan_in[7]}),
    .scan_out       (sector_scan_out[31:28])
  );
  // Chain k runs through the four chains of partition k. Chains 8 to 11 are
  // stitched through the top's flops after placement.
  for (genvar k = 0; k < SECTORS; k++) begin : gen_scan
    assign scan_out[k] = sector_scan_out[4*k + 3];
  end

  assign scan_out[11:8] = '0;

  // collection
  logic                rec_valid;
  logic [REC_BITS-1:0] rec_data;
  logic [2:0]          rec_link;
  logic [N_JETS-1:0]   axis_valid;
  logic [3*N_JETS-1:0] axis_eta;
  logic [3*N_JETS-1:0] axis_phi;
  logic [11:0]         radius_sq;
  logic                event_close;
  logic                event_truncated;
  logic                event_incomplete;
  logic [3:0]          dropped_step;
  logic                truncated_step;
  logic                unassociated_pulse;
  logic                events_lost_pulse;

  jsu_collector #(.N_JETS(N_JETS)) u_collector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cluster_data     (cluster_data),
    .cluster_valid    (cluster_valid),
    .cluster_ready    (cluster_ready),
    .cluster_end      (cluster_end),
    .cluster_status   (cluster_status),
    .event_done       (event_done),
    .event_parity     (event_parity),
    .axes_valid       (axes_valid),
    .axes_region      (axes_region),
    .axes_ready       (axes_ready),
    .radius_by_parity (radius_by_parity),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_link         (rec_link),
    .axis_valid       (axis_valid),
    .axis_eta         (axis_eta),
    .axis_phi         (axis_phi),
    .radius_sq        (radius_sq),
    .event_close      (event_close),
    .event_truncated  (event_truncated),
    .event_incomplete (event_incomplete),
    .dropped_step     (dropped_step),
    .truncated_step   (truncated_step)
  );

  jsu_status_regs u_status_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .config_rst_n         (config_rst_n),
    .bus_valid            (bus_valid),
    .bus_write            (bus_write),
    .bus_addr             (bus_addr),
    .bus_rdata            (status_rdata),
    .records_dropped      (dropped_step),
    .records_unassociated (unassociated_pulse),
    .events_truncated     (truncated_step),
    .jet_events_lost      (events_lost_pulse)
  );

  // jet path
  jsu_jet_path #(.N_JETS(N_JETS)) u_jet_path (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_link           (rec_link),
    .axis_valid         (axis_valid),
    .axis_eta           (axis_eta),
    .axis_phi           (axis_phi),
    .radius_sq          (radius_sq),
    .event_close        (event_close),
    .event_truncated    (event_truncated),
    .event_incomplete   (event_incomplete),
    .jet_data           (jet_data),
    .jet_valid          (jet_valid),
    .jet_last           (jet_last),
    .jet_ready          (jet_ready),
    .unassociated_pulse (unassociated_pulse),
    .events_lost_pulse  (events_lost_pulse)
  );

  // track bus
  jsu_passthrough u_passthrough (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (trk_in_data),
    .in_valid  (trk_in_valid),
    .out_data  (trk_out_data),
    .out_valid (trk_out_valid)
  );

endmodule

// Register map
package jsu_reg_pkg;

  // word addresses, byte address bits 7:2
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CLASS = 6'h01;
  localparam logic [5:0] REG_JET_THRESHOLD = 6'h02;
  localparam logic [5:0] REG_JET_RADIUS = 6'h03;
  localparam logic [5:0] REG_COMMIT = 6'h04;
  localparam logic [5:0] REG_NOISE_THRESHOLD = 6'h10;
  localparam logic [5:0] REG_EVENTS_DONE = 6'h20;
  localparam logic [5:0] REG_EVENTS_MALFORMED = 6'h21;
  localparam logic [5:0] REG_EVENTS_OVERRUN = 6'h22;
  localparam logic [5:0] REG_RECORDS_DROPPED = 6'h23;
  localparam logic [5:0] REG_RECORDS_UNASSOCIATED = 6'h24;
  localparam logic [5:0] REG_EVENTS_TRUNCATED = 6'h25;
  localparam logic [5:0] REG_JET_EVENTS_LOST = 6'h26;

  // constants and reset values
  localparam logic [31:0] ID_VALUE = 32'h4A53_5501;
  localparam logic [3:0] CLASS_RESET = 4'h6;
  localparam logic [19:0] JET_THRESHOLD_RESET = 20'd100;
  localparam logic [11:0] JET_RADIUS_RESET = 12'd64;
  localparam logic [11:0] JET_RADIUS_MIN = 12'd64;
  localparam logic [29:0] NOISE_THRESHOLD_RESET = {10'd32, 10'd8, 10'd2};

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register bus timing, counted in clk edges from the bridge's request edge.
  // A block registers the bus one edge after its source, so the tower
  // distribution acts at edge 2, the jet seed block at edge 3, and the bridge
  // takes the read data at edge READ_EDGE.
  localparam int READ_EDGE = 4;

endpackage

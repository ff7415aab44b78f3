// Shared widths and formats
package jsu_pkg;

  // tower grid
  localparam int ETA_RINGS = 64;
  localparam int PHI_COLUMNS = 64;
  localparam int SECTORS = 8;
  localparam int WINDOW_COLUMNS = 12;
  localparam int WINDOW_TOWERS = ETA_RINGS * WINDOW_COLUMNS;
  localparam int TOWER_BITS = 16;
  localparam int ET_BITS = 10;
  localparam int EM_BITS = 4;
  localparam int CLASS_BITS = 2;

  // link words
  localparam int LINK_BITS = 64;
  localparam int SECTOR_STREAM_BITS = 96;
  localparam int EVENT_WORDS = 128;
  localparam int EVENT_SPACING = 432;
  localparam int COLLECT_DEADLINE = 536;
  localparam int FILL_LIMIT_CYCLES = 384;
  localparam int MAX_RECORDS = 32;

  // cluster record fields, bit positions in cluster_data
  localparam int REC_BITS = 160;
  localparam int REC_E_LSB = 0;
  localparam int REC_E_BITS = 19;
  localparam int REC_EM_LSB = 19;
  localparam int REC_EM_BITS = 23;
  localparam int REC_SEED_ETA_LSB = 42;
  localparam int REC_SEED_COL_LSB = 48;
  localparam int REC_SX_LSB = 52;
  localparam int REC_SX_BITS = 25;
  localparam int REC_SY_LSB = 77;
  localparam int REC_SY_BITS = 23;
  localparam int REC_EHALO_LSB = 100;
  localparam int REC_EHALO_BITS = 18;
  localparam int REC_EXP_LSB = 118;
  localparam int REC_EXP_BITS = 5;
  localparam int REC_SXX_LSB = 123;
  localparam int REC_SYY_LSB = 135;
  localparam int REC_SXY_LSB = 147;
  localparam int REC_MANT_BITS = 12;
  localparam int REC_PARITY_BIT = 159;

  // cluster_status fields
  localparam int STATUS_BITS = 8;
  localparam int STATUS_COUNT_LSB = 0;
  localparam int STATUS_TRUNCATED_BIT = 6;
  localparam int STATUS_LIMIT_BIT = 7;

  // jet record fields, bit positions in jet_data
  localparam int JET_BITS = 64;
  localparam int JET_E_LSB = 0;
  localparam int JET_E_BITS = 22;
  localparam int JET_EMFRAC_LSB = 22;
  localparam int JET_LEADFRAC_LSB = 30;
  localparam int JET_PFLOW_LSB = 38;
  localparam int JET_AXIS_PHI_LSB = 46;
  localparam int JET_AXIS_ETA_LSB = 49;
  localparam int JET_INDEX_LSB = 52;
  localparam int JET_AXIS_VALID_BIT = 56;
  localparam int JET_TRUNCATED_BIT = 57;
  localparam int JET_INCOMPLETE_BIT = 58;
  localparam int JET_LOST_BIT = 59;
  localparam int JET_UNASSOC_BIT = 60;

  typedef struct packed {
    logic        parity;
    logic signed [11:0] sxy_mant;
    logic [11:0] syy_mant;
    logic [11:0] sxx_mant;
    logic [4:0]  exponent;
    logic [17:0] e_halo;
    logic signed [22:0] sy;
    logic signed [24:0] sx;
    logic [3:0]  seed_col;
    logic [5:0]  seed_eta;
    logic [22:0] em;
    logic [18:0] e;
  } cluster_record_t;

  typedef struct packed {
    logic [2:0]  reserved;
    logic        unassociated;
    logic        lost;
    logic        incomplete;
    logic        truncated;
    logic        axis_valid;
    logic [3:0]  index;
    logic [2:0]  axis_eta;
    logic [2:0]  axis_phi;
    logic [7:0]  planar_flow;
    logic [7:0]  lead_fraction;
    logic [7:0]  em_fraction;
    logic [21:0] energy;
  } jet_record_t;

endpackage

// Roach-PLOC package

package roach_ploc_pkg;

  // Window and build sizes
  localparam int WINDOW_RADIUS = 5;
  localparam int MAX_LEAVES = 512;
  localparam int POSITION_WIDTH = 9;
  localparam int COUNT_WIDTH = 10;
  localparam int PASS_WIDTH = 9;

  // Word fields
  localparam int COORD_WIDTH = 16;
  localparam int BOX_WIDTH = 6 * COORD_WIDTH;
  localparam int ID_WIDTH = 10;
  localparam int CLUSTER_WIDTH = BOX_WIDTH + ID_WIDTH + 1;
  localparam int DISTANCE_WIDTH = 34;
  localparam int OFFSET_WIDTH = 4;
  localparam int WORD_WIDTH = 128;
  localparam int BANK_ADDRESS_WIDTH = 8;

  // Scan
  localparam int SCAN_CHAINS = 10;

  // Box and cluster layout, matching the list word bits [106:0]
  typedef struct packed {
    logic [COORD_WIDTH-1:0] z_hi;
    logic [COORD_WIDTH-1:0] y_hi;
    logic [COORD_WIDTH-1:0] x_hi;
    logic [COORD_WIDTH-1:0] z_lo;
    logic [COORD_WIDTH-1:0] y_lo;
    logic [COORD_WIDTH-1:0] x_lo;
  } box_t;

  typedef struct packed {
    logic leaf;
    logic [ID_WIDTH-1:0] id;
    box_t box;
  } cluster_t;

  // Node record and node beat layout
  typedef struct packed {
    logic [ID_WIDTH-1:0] index;
    logic right_leaf;
    logic [ID_WIDTH-1:0] right_id;
    logic left_leaf;
    logic [ID_WIDTH-1:0] left_id;
    box_t box;
  } node_record_t;

  // Core state as reported in the status word
  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_LOAD = 2'd1,
    CORE_PASS = 2'd2,
    CORE_DRAIN = 2'd3
  } core_state_t;

endpackage

// Wold-DTC shared definitions
package dtc_pkg;

  // Lines per slice, legal 40 to 64 in steps of 4
  localparam int LINES = 40;
  localparam int SETS = LINES / 4;
  localparam int SET_BITS = 4;

  localparam int SLICES = 8;
  localparam int SURFACES = 8;

  // Depth-test header fields
  localparam int HDR_X = 0;
  localparam int HDR_Y = 12;
  localparam int HDR_SURFACE = 24;
  localparam int HDR_SAMPLES = 27;
  localparam int HDR_RATE = 29;
  localparam int HDR_OP = 31;
  localparam int HDR_COVERAGE = 32;

  // Sample counts and shading rates as coded in the header
  localparam logic [1:0] SAMPLES_1X = 2'd0;
  localparam logic [1:0] SAMPLES_2X = 2'd1;
  localparam logic [1:0] SAMPLES_4X = 2'd2;
  localparam logic [1:0] SAMPLES_8X = 2'd3;
  localparam logic [1:0] RATE_1X1 = 2'd0;
  localparam logic [1:0] RATE_1X2 = 2'd1;
  localparam logic [1:0] RATE_2X1 = 2'd2;
  localparam logic [1:0] RATE_2X2 = 2'd3;
  localparam logic OP_READ = 1'b0;
  localparam logic OP_WRITE = 1'b1;

  // Tile address {ty, tx} and the tag that the slice keeps
  localparam int TILE_BITS = 23;
  localparam int TAG_BITS = TILE_BITS - 3;

  // Return tag {last, surface, y, x}
  localparam int RTAG_BITS = 28;

  // Request fields from the spine to a slice
  typedef struct packed {
    logic                 op;
    logic [2:0]           surface;
    logic [1:0]           samples;
    logic [1:0]           rate;
    logic [1:0]           format;
    logic [TAG_BITS-1:0]  tag;
    logic [SET_BITS-1:0]  set;
    logic [1:0]           row;
    logic [1:0]           lane;
    logic [3:0]           lane_we;
    logic [RTAG_BITS-1:0] rtag;
  } req_fields_t;

  localparam int REQ_FIELDS_BITS = $bits(req_fields_t);

  // L2 tile reference from a slice: {surface, tag}
  localparam int L2_TILE_BITS = 3 + TAG_BITS;

endpackage

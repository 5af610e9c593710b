// Shared types and constants of the rate allocator and packet builder.
package foyer_t2_pkg;

  // REVISION
  // Only the archive design file defines FOYER_T2_ARCHIVE. The PLT units are built under
  // generate-if on this constant, so cinema synthesizes without them.
`ifdef FOYER_T2_ARCHIVE
  localparam bit PLT_MARKERS = 1'b1;
`else
  localparam bit PLT_MARKERS = 1'b0;
`endif

  // HEADER COST BOUNDS, IN BYTES
  localparam int unsigned POINT_HEADER_BYTES  = 11;
  localparam int unsigned PACKET_HEADER_BYTES = 12;

  // GEOMETRY LIMITS
  localparam int unsigned MAX_LAYERS       = 8;
  localparam int unsigned MAX_RESOLUTIONS  = 6;
  localparam int unsigned MAX_PRECINCT_CBS = 48;

  // PROGRESSION ORDERS
  localparam logic [1:0] ORDER_RPCL = 2'd0;
  localparam logic [1:0] ORDER_PCRL = 2'd1;
  localparam logic [1:0] ORDER_CPRL = 2'd2;

  // INGEST RECORD KINDS
  localparam logic [1:0] KIND_PASS      = 2'd0;
  localparam logic [1:0] KIND_LAST_PASS = 2'd1;
  localparam logic [1:0] KIND_EMPTY     = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;

  // Committed configuration, latched per frame at the start of its ingest.
  typedef struct packed {
    logic [7:0][31:0] budgets;        // cumulative bytes for layers 0 to l
    logic [31:0]      spill_base0;    // bits 11:0 are zero
    logic [31:0]      spill_base1;
    logic [31:0]      plt_base;       // archive revision only
    logic [3:0]       layers;         // 1 to 8
    logic [1:0]       order;
    logic [1:0]       components;     // 1 to 3
    logic [2:0]       resolutions;    // 1 to 6
    logic [11:0]      precincts;      // per resolution, 1 to 4095
    logic [23:0]      grid;           // resolution r: [4r+1:4r] width-1, [4r+3:4r+2] height-1
  } frame_cfg_t;

  // Frame queue entry: the part of a frame's latched configuration that packing
  // uses, and its thresholds. Keep the thresholds the top field, because the
  // frame queue loads them apart from the rest.
  typedef struct packed {
    logic [7:0][9:0] thresholds;      // T_l, 512 for the unused layers
    logic [31:12]    spill_base;      // the frame's own, SPILL_BASE0 or SPILL_BASE1
    logic [31:0]     plt_base;        // archive revision only
    logic [3:0]      layers;
    logic [1:0]      order;
    logic [1:0]      components;
    logic [2:0]      resolutions;
    logic [11:0]     precincts;
    logic [23:0]     grid;
  } frame_job_t;

endpackage

// =============================================================================
// sgc_pkg.sv : shared sizes, formats and codes
// =============================================================================

package sgc_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int HAZ_ENTRIES    = 8;
  localparam int ENTRY_W        = 4;
  localparam int ABORT_INDEX_W  = $clog2(HAZ_ENTRIES);
  localparam int LANES          = 4;
  localparam int LANE_QUEUE     = (HAZ_ENTRIES + LANES - 1) / LANES;
  localparam int ORD_HELD       = 6;
  localparam int DRAIN_CYCLES   = 512;
  localparam int READ_TAGS      = 32;
  localparam int WRITE_TAGS     = 32;
  localparam int STAGE_LINES    = 64;
  localparam int INFLIGHT_DESC  = 16;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------
  localparam int LINE_W         = 40;
  localparam int BYTE_W         = 46;
  localparam int HOST_W         = 8;
  localparam int DTAG_W         = 8;
  localparam int SEG_W          = 8;
  localparam int LEN_W          = 16;
  localparam int STATUS_W       = 4;
  localparam int LANE_TAG_W     = 5;
  localparam int FAB_TAG_W      = 7;
  localparam int BEAT_W         = 256;
  localparam int STRB_W         = 32;
  localparam int ELEM_W         = 118;
  localparam int DESC_W         = 256;
  localparam int CPL_W          = 64;
  localparam int CPL_STATUS_W   = 3;
  localparam int CPL_LINK_W     = 1 + CPL_STATUS_W + DTAG_W + HOST_W;
  localparam int LINK_W         = 32;
  localparam int LINK_BEATS     = 4;
  localparam int SEG_ENTRY_W    = 128;
  localparam int PORT_SEL_W     = 6;

  // ---------------------------------------------------------------------------
  // Scan chains by level
  // ---------------------------------------------------------------------------
  localparam int LANE_CHAINS    = 8;
  localparam int CTRL_CHAINS    = 8;
  localparam int TOP_CHAINS     = 4;
  localparam int SCAN_CHAINS    = LANES * LANE_CHAINS + CTRL_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------------------
  // Element, least significant field last
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [LEN_W-1:0]  len_m1;
    logic [BYTE_W-1:0] dst_byte;
    logic [LINE_W-1:0] src_line;
    logic [SEG_W-1:0]  dst_seg;
    logic [SEG_W-1:0]  src_seg;
  } elem_t;

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  typedef struct packed {
    elem_t             elem1;
    elem_t             elem0;
    logic [1:0]        reserved;
    logic              elem1_valid;
    logic              chain;
    logic [DTAG_W-1:0] tag;
    logic [HOST_W-1:0] host;
  } desc_t;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [42:0]         reserved;
    logic                chain;
    logic [STATUS_W-1:0] status;
    logic [DTAG_W-1:0]   tag;
    logic [HOST_W-1:0]   host;
  } cpl_t;

  // ---------------------------------------------------------------------------
  // Segment table entry (two 64-bit halves)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [37:0]       reserved;
    logic              perm_write;
    logic              perm_read;
    logic [HOST_W-1:0] owner;
    logic [LINE_W-1:0] limit_line;
    logic [LINE_W-1:0] base_line;
  } seg_entry_t;

  // ---------------------------------------------------------------------------
  // Control-to-lane element bundle, sent as four 32-bit beats, beat 0 first
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0]         reserved;
    logic [ENTRY_W-1:0] entry;
    elem_t              elem;
  } link_elem_t;

  // ---------------------------------------------------------------------------
  // Completion status codes
  // ---------------------------------------------------------------------------
  localparam logic [STATUS_W-1:0] ST_DONE          = 4'd0;
  localparam logic [STATUS_W-1:0] ST_SRC_FAULT     = 4'd1;
  localparam logic [STATUS_W-1:0] ST_DST_FAULT     = 4'd2;
  localparam logic [STATUS_W-1:0] ST_WRITE_ERROR   = 4'd3;
  localparam logic [STATUS_W-1:0] ST_POISON_READ   = 4'd4;
  localparam logic [STATUS_W-1:0] ST_POISON_DATA   = 4'd5;
  localparam logic [STATUS_W-1:0] ST_CHAIN_ABORT   = 4'd6;

  // ---------------------------------------------------------------------------
  // Lane element status codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] LST_OK          = 2'd0;
  localparam logic [1:0] LST_WRITE_ERROR = 2'd1;
  localparam logic [1:0] LST_POISON_READ = 2'd2;
  localparam logic [1:0] LST_POISON_DATA = 2'd3;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_ENABLE      = 12'h004;
  localparam logic [11:0] REG_PORT_SEL    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_SEG_INDEX   = 12'h010;
  localparam logic [11:0] REG_SEG_DATA0   = 12'h014;
  localparam logic [11:0] REG_SEG_DATA1   = 12'h018;
  localparam logic [11:0] REG_SEG_DATA2   = 12'h01C;
  localparam logic [11:0] REG_SEG_DATA3   = 12'h020;
  localparam logic [11:0] REG_SEG_CMD     = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h030;
  localparam logic [11:0] REG_FAULT_COUNT = 12'h034;
  localparam logic [11:0] REG_POISON_COUNT= 12'h038;
  localparam logic [11:0] REG_WRERR_COUNT = 12'h03C;

  localparam logic [31:0] ID_VALUE        = 32'h5347_4301;

endpackage

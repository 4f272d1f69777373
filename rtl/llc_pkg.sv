// ============================================================================
// llc_pkg.sv
// Shared widths, flit fields and opcodes
// ============================================================================

package llc_pkg;

  // Sizes
  localparam int ADDR_W      = 44;
  localparam int NODE_W      = 9;
  localparam int FLIT_W      = 288;
  localparam int PAYLOAD_W   = 256;
  localparam int EXP_W       = 144;
  localparam int WAYS        = 16;
  localparam int SETS        = 128;
  localparam int TAG_W       = 24;
  localparam int DIR_W       = 16;
  localparam int BANKS       = 4;
  localparam int BANK_ROW_W  = 8;
  localparam int SLICE_SCAN  = 8;
  localparam int BANK_SCAN   = 4;

  // Ring input buffers, in message slots
  localparam int REQ_SLOTS       = 4;
  localparam int RSP_SLOTS       = 5;
  localparam int REQ_SLOT_FLITS  = 3;
  localparam int RSP_SLOT_FLITS  = 2;

  // Ring output age rule, in cycles
  localparam int RING_AGE_LIMIT  = 16;
  localparam int RING_AGE_HOLD   = 7;

  // Flit header bit positions
  localparam int HDR_DEST_LSB    = 256;
  localparam int HDR_SRC_LSB     = 265;
  localparam int HDR_CLASS_BIT   = 274;
  localparam int HDR_OPCODE_LSB  = 275;
  localparam int HDR_TAG_LSB     = 279;
  localparam int HDR_LAST_BIT    = 287;

  // Classes
  localparam logic CLASS_REQ = 1'b0;
  localparam logic CLASS_RSP = 1'b1;

  // Request opcodes
  localparam logic [3:0] OP_GETS    = 4'd0;
  localparam logic [3:0] OP_GETM    = 4'd1;
  localparam logic [3:0] OP_PUTM    = 4'd2;
  localparam logic [3:0] OP_INV     = 4'd3;
  localparam logic [3:0] OP_FWDGETS = 4'd4;
  localparam logic [3:0] OP_FWDGETM = 4'd5;
  localparam logic [3:0] OP_MEMRD   = 4'd6;
  localparam logic [3:0] OP_MEMWR   = 4'd7;

  // Response opcodes
  localparam logic [3:0] OP_DATAS   = 4'd0;
  localparam logic [3:0] OP_DATAM   = 4'd1;
  localparam logic [3:0] OP_WBACK   = 4'd2;
  localparam logic [3:0] OP_RETRY   = 4'd3;
  localparam logic [3:0] OP_INVACK  = 4'd4;
  localparam logic [3:0] OP_FWDDATA = 4'd5;
  localparam logic [3:0] OP_MEMDATA = 4'd6;

  // Line states
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_CLEAN   = 2'd1;
  localparam logic [1:0] ST_DIRTY   = 2'd2;
  localparam logic [1:0] ST_OWNED   = 2'd3;

  // Header of a flit
  typedef struct packed {
    logic              last;
    logic [7:0]        tag;
    logic [3:0]        opcode;
    logic              msg_class;
    logic [NODE_W-1:0] src;
    logic [NODE_W-1:0] dest;
  } header_t;

endpackage

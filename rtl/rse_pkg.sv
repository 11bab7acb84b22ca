// Barletta-RSE common definitions

package rse_pkg;

  // sizes
  localparam int KEY_BITS = 152;
  localparam int HDR_BITS = 1024;
  localparam int TAG_BITS = 16;
  localparam int DESC_BITS = 48;
  localparam int FUNC_BITS = 8;
  localparam int VPORT_BITS = 12;
  localparam int INDEX_BITS = 8;
  localparam int SHARDS = 8;
  localparam int WAYS = 4;
  localparam int STASH_DEPTH = 12;
  localparam int STASH_RESERVED = 2;
  localparam int MAX_KICKS = 16;
  localparam int HOLD_LIMIT = 64;
  localparam int HOLD_WINDOW = 3;
  localparam int HOLD_SPACING = 16;
  localparam int OUTQ_DEPTH = 20;
  localparam int SHARD_LATENCY = 9;
  localparam int ENGINE_LATENCY = 17;

  // key layout
  typedef struct packed {
    logic [23:0]  vni;
    logic [127:0] gid;
  } key_t;

  // table entry, as stored in the 256x64 word
  typedef struct packed {
    logic        valid;
    logic        meta_parity;
    logic        gid_parity;
    logic [16:0] reserved;
    logic [11:0] vport;
    logic [7:0]  func;
    logic [23:0] vni;
  } meta_word_t;

  // header forms
  typedef enum logic [2:0] {
    FORM_NONE        = 3'd0,
    FORM_V2_VXLAN_V4 = 3'd1,
    FORM_V2_VXLAN_V6 = 3'd2,
    FORM_V2_V4       = 3'd3,
    FORM_V2_V6       = 3'd4,
    FORM_V1          = 3'd5
  } form_t;

  // descriptor classes
  typedef enum logic [1:0] {
    CLASS_STEERED     = 2'd0,
    CLASS_MISS        = 2'd1,
    CLASS_NOT_STEERED = 2'd2,
    CLASS_PARITY      = 2'd3
  } class_t;

  // steering descriptor
  typedef struct packed {
    class_t      desc_class;
    logic        drop;
    logic        mirror;
    logic [11:0] vport;
    logic [7:0]  func;
    logic [11:0] mirror_vport;
    form_t       form;
    logic        retried;
    logic [7:0]  reserved;
  } desc_t;

  // rule table word
  typedef struct packed {
    logic        drop;
    logic        mirror;
    logic [17:0] reserved;
    logic [11:0] mirror_vport;
  } rule_t;

  // maintenance commands
  typedef enum logic [3:0] {
    OP_NONE      = 4'd0,
    OP_INSERT    = 4'd1,
    OP_DELETE    = 4'd2,
    OP_SEARCH    = 4'd3,
    OP_READ_LOC  = 4'd4,
    OP_WRITE_LOC = 4'd5,
    OP_CLEAR     = 4'd6,
    OP_RELOAD    = 4'd7
  } op_t;

  // command outcomes
  typedef enum logic [2:0] {
    STATUS_DONE      = 3'd0,
    STATUS_UPDATED   = 3'd1,
    STATUS_NOT_FOUND = 3'd2,
    STATUS_FULL      = 3'd3,
    STATUS_BAD       = 3'd4
  } status_t;

  // location code: way 0 to 3 is a table, 4 the stash
  localparam logic [2:0] WAY_STASH = 3'd4;

  // register map, byte addresses
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_PORT_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h0100;
  localparam logic [15:0] ADDR_MISS_ACTION  = 16'h0104;
  localparam logic [15:0] ADDR_KEY0         = 16'h0110;
  localparam logic [15:0] ADDR_ENTRY        = 16'h0124;
  localparam logic [15:0] ADDR_LOC          = 16'h0128;
  localparam logic [15:0] ADDR_COUNT        = 16'h012C;
  localparam logic [15:0] ADDR_CMD          = 16'h0130;
  localparam logic [15:0] ADDR_CMD_STATUS   = 16'h0134;
  localparam logic [15:0] ADDR_RESULT_ENTRY = 16'h0138;
  localparam logic [15:0] ADDR_RESULT_LOC   = 16'h013C;
  localparam logic [15:0] ADDR_RESULT_KEY0  = 16'h0140;
  localparam logic [15:0] ADDR_COUNTER0     = 16'h0200;
  localparam logic [15:0] ADDR_RULE0        = 16'h0400;
  localparam logic [31:0] ID_VALUE          = 32'h5253_4502;

endpackage

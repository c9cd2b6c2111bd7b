package boyle_pkg;

  // crossbar request (xrq*_data)
  localparam int REQ_W = 96;
  localparam int LINE_W = 37;
  localparam int TAG_W = 22;
  localparam int SET_W = 8;
  localparam int BANK_W = 3;
  localparam int SLICE_W = 4;
  localparam int CORE_W = 7;
  localparam int TXN_W = 6;
  localparam int TIME_W = 32;
  localparam int VDIFF_W = 11;
  localparam int OFFSET_W = 16;
  localparam int WAYS = 8;
  localparam int WAY_W = 3;

  // partition sizing, one value for all eight banks
  localparam int RECALL_DEPTH = 20;
  localparam int RESULT_CREDITS = 3;
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 8 * BANK_SCAN_CHAINS;

  localparam logic [2:0] XOP_READ = 3'd0;
  localparam logic [2:0] XOP_WRITE = 3'd1;
  localparam logic [2:0] XOP_WRITEBACK = 3'd2;

  // pts - wts of the version held; all ones means no version is held
  localparam logic [VDIFF_W-1:0] VDIFF_NONE = '1;

  typedef struct packed {
    logic [2:0] op;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0] txn;
    logic [LINE_W-1:0] line;
    logic [TIME_W-1:0] pts;
    logic [VDIFF_W-1:0] vdiff;
  } xreq_t;

  // line address fields
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [BANK_W-1:0] bank_field;
    logic [SLICE_W-1:0] slice;
  } line_t;

  // crossbar response (xrs*_data)
  localparam logic [2:0] XRS_GRANT_S = 3'd0;
  localparam logic [2:0] XRS_GRANT_E = 3'd1;
  localparam logic [2:0] XRS_WB_ACK = 3'd2;
  localparam logic [2:0] XRS_RETRY = 3'd3;
  localparam logic [2:0] XRS_NACK = 3'd4;

  typedef struct packed {
    logic [2:0] op;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0] txn;
    logic [TIME_W-1:0] wts;
    logic [TIME_W-1:0] rts;
    logic data;
    logic [14:0] zero;
  } xrsp_t;

  // data-array command (dac_data)
  localparam logic [3:0] DAC_SHORT_READ = 4'd1;
  localparam logic [1:0] DAC_LONG_FILL = 2'd1;
  localparam logic [1:0] DAC_LONG_WB_ACCEPT = 2'd2;

  typedef struct packed {
    logic valid;
    logic [3:0] op;
    logic [BANK_W-1:0] bank;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } dac_short_t;

  typedef struct packed {
    logic is_long;
    dac_short_t slot1;
    logic zero;
    dac_short_t slot0;
  } dac_pair_t;

  typedef struct packed {
    logic is_long;
    logic [1:0] op;
    logic slot;
    logic [BANK_W-1:0] bank;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [TAG_W-1:0] tag;
  } dac_long_t;

  // owner recall (orc_data)
  localparam logic [1:0] ORC_RECALL = 2'd1;
  localparam logic [1:0] ORC_FLUSH = 2'd2;

  typedef struct packed {
    logic [1:0] op;
    logic [CORE_W-1:0] owner;
    logic [LINE_W-1:0] line;
    logic [1:0] zero;
  } orc_t;

  // request link, top to bank
  localparam int LINK_REQ_W = 91;
  localparam logic [1:0] LREQ_REQUEST = 2'd0;
  localparam logic [1:0] LREQ_LTIME = 2'd1;
  localparam logic [1:0] LREQ_MTIME = 2'd2;
  localparam logic [1:0] LREQ_LEASE = 2'd3;

  localparam logic [1:0] BOP_READ = 2'd0;
  localparam logic [1:0] BOP_WRITE = 2'd1;
  localparam logic [1:0] BOP_WRITEBACK = 2'd2;
  localparam logic [1:0] BOP_ILLEGAL = 2'd3;

  // update beats carry their time in pts, the lease in pts[15:0]
  typedef struct packed {
    logic [1:0] kind;
    logic channel;
    logic [1:0] op;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0] txn;
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [TIME_W-1:0] pts;
    logic [VDIFF_W-1:0] vdiff;
  } link_req_t;

  // result link, bank to top
  localparam int LINK_RES_W = 87;
  localparam logic [2:0] LRES_RESPONSE = 3'd0;
  localparam logic [2:0] LRES_FILL = 3'd1;
  localparam logic [2:0] LRES_WB_ACCEPT = 3'd2;
  localparam logic [2:0] LRES_RECALL = 3'd3;
  localparam logic [2:0] LRES_MTS = 3'd4;
  localparam logic [2:0] LRES_PARITY = 3'd5;

  // rts is sent as rts - wts, which fits because both are bank offsets
  typedef struct packed {
    logic [2:0] kind;
    logic channel;
    logic [2:0] op;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0] txn;
    logic [TIME_W-1:0] wts;
    logic [OFFSET_W-1:0] lease;
    logic data;
    logic read_command;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [5:0] zero;
  } link_response_t;

  typedef struct packed {
    logic [2:0] kind;
    logic channel;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [TAG_W-1:0] tag;
    logic [49:0] zero;
  } link_command_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] op;
    logic [CORE_W-1:0] owner;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [44:0] zero;
  } link_recall_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [TIME_W-1:0] mts;
    logic walk_active;
    logic [50:0] zero;
  } link_mts_t;

  // tag array way entry (four to a word); FLUSHED is invalid with the flushed line's data left in the way
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED = 2'd1;
  localparam logic [1:0] ST_EXCLUSIVE = 2'd2;
  localparam logic [1:0] ST_FLUSHED = 2'd3;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [1:0] state;
    logic [CORE_W-1:0] owner;
    logic parity;
  } tag_entry_t;

  typedef struct packed {
    logic [OFFSET_W-1:0] wts;
    logic [OFFSET_W-1:0] rts;
  } time_entry_t;

  // bank index: the address bits xor a fold of set and tag, so tag, set and bank give the line back
  function automatic logic [BANK_W-1:0] bank_hash(input logic [LINE_W-1:0] line);
    line_t fields;
    fields = line;
    bank_hash = fields.bank_field ^ fields.set[2:0] ^ fields.set[5:3] ^ {fields.set[7:6], fields.tag[0]} ^ fields.tag[3:1];
  endfunction

  function automatic logic [BANK_W-1:0] bank_field_of(input logic [BANK_W-1:0] bank, input logic [SET_W-1:0] set,
                                                      input logic [TAG_W-1:0] tag);
    bank_field_of = bank ^ set[2:0] ^ set[5:3] ^ {set[7:6], tag[0]} ^ tag[3:1];
  endfunction

  // serial-number order on 32-bit times
  function automatic logic time_after(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] difference;
    difference = a - b;
    time_after = !difference[TIME_W-1] && (difference != '0);
  endfunction

  function automatic logic [TIME_W-1:0] time_max(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    time_max = time_after(a, b) ? a : b;
  endfunction

endpackage

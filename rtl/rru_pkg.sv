// Shared widths, field positions and codes of the remap and refresh unit.
package rru_pkg;

  // SIZES
  localparam int NUM_CH          = 8;
  localparam int NUM_BANKS       = 8;
  localparam int TRACKER_DEPTH   = 64;                          // sizing parameter, accepted 32 to 64
  localparam int CREDIT_DELAY    = 6;                           // edges from a retire at the pin to the grant using its credit

  // At a grant, every port may have retired to the bank at each of the last CREDIT_DELAY - 1 edges with its credit
  // still on the way back. These entries keep one credit free while TRACKER_DEPTH requests are outstanding.
  localparam int TRACKER_ENTRIES = TRACKER_DEPTH + 1 + NUM_CH * (CREDIT_DELAY - 1);
  localparam int CREDIT_W        = $clog2(TRACKER_ENTRIES + 1);
  localparam int QUEUE_DEPTH     = 4;                           // port queue at S1
  localparam int FREELIST_DEPTH  = 16;
  localparam int SWEEP_CYCLES    = 256;
  localparam int HOLD_SETTLE     = 4;                           // cycles from a hold key change to its effect at S3

  // REQUEST PORT FIELDS
  localparam int REQ_W   = 40;
  localparam int OP_W    = 3;
  localparam int DBANK_W = 5;
  localparam int ROW_W   = 15;
  localparam int BURST_W = 5;
  localparam int TAG_W   = 12;
  localparam int CH_W    = 3;
  localparam int BANK_W  = 3;
  localparam int SET_W   = 8;
  localparam int STAG_W  = 12;
  localparam int SPARE_W = 8;
  localparam int KEY_W   = CH_W + DBANK_W + ROW_W;              // row key {channel, DRAM bank, row}

  localparam int REQ_OP_HI    = 39;
  localparam int REQ_BANK_HI  = 36;
  localparam int REQ_ROW_HI   = 31;
  localparam int REQ_BURST_HI = 16;
  localparam int REQ_TAG_HI   = 11;

  typedef enum logic [OP_W-1:0] {
    OP_READ      = 3'd0,
    OP_WRITE     = 3'd1,
    OP_ACTIVATE  = 3'd2,
    OP_PRECHARGE = 3'd3,
    OP_CONFIG    = 3'd4
  } op_e;

  // CONFIGURATION PAYLOAD
  // The payload is req_data[36:0]; the command sits in its top three bits.
  localparam int CFG_PAYLOAD_W = 37;

  typedef enum logic [2:0] {
    CMD_TABLE_WRITE = 3'd0,
    CMD_FREE_PUSH   = 3'd1,
    CMD_MIGRATE     = 3'd2,
    CMD_COMMIT      = 3'd3,
    CMD_STATUS      = 3'd4,
    CMD_REFRESH     = 3'd5,
    CMD_ENABLE      = 3'd6,
    CMD_RESERVED    = 3'd7
  } cmd_e;

  // RESPONSE CODES
  // Carried in the burst field of a CONFIG response and in mirror_row[4:0] of a refused request.
  typedef enum logic [4:0] {
    RESP_OK           = 5'd0,
    RESP_HIT          = 5'd1,
    RESP_BUSY         = 5'd2,
    RESP_NO_SPARE     = 5'd3,
    RESP_SET_FULL     = 5'd4,
    RESP_NOT_COPIED   = 5'd5,
    RESP_WAY_RESERVED = 5'd6,
    RESP_LIST_FULL    = 5'd7,
    RESP_WRONG_PORT   = 5'd8,
    RESP_BAD_COMMAND  = 5'd9,
    RESP_NOT_ENABLED  = 5'd10,
    RESP_PARITY       = 5'd11,
    RESP_BAD_OP       = 5'd12
  } resp_e;

  // MIGRATION STATES AS REPORTED BY STATUS
  typedef enum logic [2:0] {
    MIG_IDLE   = 3'd0,
    MIG_COPY   = 3'd1,
    MIG_COPIED = 3'd2,
    MIG_DRAIN  = 3'd3,
    MIG_DONE   = 3'd4
  } mig_state_e;

  // TRANSLATED REQUEST
  // {op, bank, row, burst, tag, mirror, mirror_row, remapped, error}
  localparam int XREQ_W = 58;

  // REFRESH COMMAND
  // {spare_region, bank}
  localparam int REF_W = 6;

  // MIGRATION BUS
  // Bank side {write, channel, bank, row, burst, beat}; the top appends the source bank.
  localparam int MIG_BANK_CMD_W = 30;
  localparam int MIG_CMD_W      = MIG_BANK_CMD_W + BANK_W;
  localparam int MIG_DATA_W     = 128;
  localparam int MIG_TAG_W      = 10;                          // {completion, source bank, burst, beat}

  // LOOKUP SLOT INTO A BANK
  // {op, channel, DRAM bank, row, burst, tag, set, refusal}
  localparam int LKQ_W = OP_W + CH_W + DBANK_W + ROW_W + BURST_W + TAG_W + SET_W + 2;

  // Refusal marks set at the port, carried with the slot
  typedef enum logic [1:0] {
    REFUSE_NONE        = 2'd0,
    REFUSE_NOT_ENABLED = 2'd1,
    REFUSE_WRONG_PORT  = 2'd2,
    REFUSE_BAD_OP      = 2'd3
  } refuse_e;

  // HOLD KEY
  // {valid, activate_only, channel, DRAM bank, row, burst}
  localparam int HOLD_W = 2 + KEY_W + BURST_W;

  // SPARE REGION
  // Spare rows are the top 256 rows of every DRAM bank.
  localparam logic [ROW_W-SPARE_W-1:0] SPARE_ROW_BASE = 7'h7f;

  // REFRESH DEFAULTS
  localparam logic [15:0] STD_INTERVAL_RESET = 16'd122;

endpackage

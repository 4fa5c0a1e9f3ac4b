// Hash of one port's request into remap bank and set, with the refusal marks and arbitration flags.
module rru_hash
  import rru_pkg::*;
#(
  parameter int CHANNEL = 0
)
(
  input  logic [REQ_W-1:0]      req,
  input  logic                  enabled,

  output logic [LKQ_W-1:0]      slot,          // lookup slot as it goes to the bank
  output logic [NUM_BANKS-1:0]  bank,          // remap bank, one-hot
  output logic                  needs_credit,
  output logic                  two_slot,
  output logic                  is_activate,
  output logic                  is_write
);
  localparam logic [CH_W-1:0] CH = CH_W'(CHANNEL);

  logic [OP_W-1:0]          op;
  logic [DBANK_W-1:0]       dbank;
  // The top row bits are part of the stored tag only, which the bank takes from the slot.
  // verilator lint_off UNUSEDSIGNAL
  logic [ROW_W-1:0]         row;
  // verilator lint_on UNUSEDSIGNAL
  logic [CFG_PAYLOAD_W-1:0] payload;

  assign op      = req[REQ_OP_HI -: OP_W];
  assign dbank   = req[REQ_BANK_HI -: DBANK_W];
  assign row     = req[REQ_ROW_HI -: ROW_W];
  assign payload = req[CFG_PAYLOAD_W-1:0];

  // OP CLASSES
  logic is_config;
  logic is_illegal;

  assign is_config   = op == OP_CONFIG;
  assign is_illegal  = op > OP_CONFIG;
  assign is_activate = op == OP_ACTIVATE;
  assign is_write    = op == OP_WRITE;

  // REFUSAL MARKS
  // Port 0 answers every non-CONFIG request with NOT_ENABLED until ENABLE, illegal ops included.
  logic [1:0] refuse;

  always_comb begin
    refuse = REFUSE_NONE;
    if (CHANNEL == 0 && !enabled && !is_config)
      refuse = REFUSE_NOT_ENABLED;
    else if (is_illegal)
      refuse = REFUSE_BAD_OP;
    else if (CHANNEL != 0 && is_config)
      refuse = REFUSE_WRONG_PORT;
  end

  // ORDINARY HASH
  logic [BANK_W-1:0] row_bank;
  logic [SET_W-1:0]  row_set;

  assign row_bank = row[2:0] ^ CH ^ dbank[2:0];
  assign row_set  = row[10:3] ^ {dbank, CH};

  // CONFIG ROUTING
  // Port 0 alone executes CONFIG. MIGRATE goes to the hash bank of its own row key, and REFRESH, ENABLE and the
  // reserved command to bank 0.
  logic [BANK_W-1:0] bank_index;
  logic [SET_W-1:0]  set;

  generate
    if (CHANNEL == 0) begin : g_config_port
      logic [2:0]         cmd;
      logic [CH_W-1:0]    mig_ch;
      logic [DBANK_W-1:0] mig_dbank;
      // verilator lint_off UNUSEDSIGNAL
      logic [ROW_W-1:0]   mig_row;
      // verilator lint_on UNUSEDSIGNAL
      logic [BANK_W-1:0]  mig_bank;
      logic [SET_W-1:0]   mig_set;
      logic [BANK_W-1:0]  config_bank;

      assign cmd       = payload[36:34];
      assign mig_ch    = payload[30:28];
      assign mig_dbank = payload[27:23];
      assign mig_row   = payload[22:8];
      assign mig_bank  = mig_row[2:0] ^ mig_ch ^ mig_dbank[2:0];
      assign mig_set   = mig_row[10:3] ^ {mig_dbank, mig_ch};

      always_comb begin
        case (cmd)
          CMD_MIGRATE:                           config_bank = mig_bank;
          CMD_REFRESH, CMD_ENABLE, CMD_RESERVED: config_bank = '0;
          default:                               config_bank = payload[33:31];
        endcase
      end

      assign bank_index = is_config ? config_bank : row_bank;
      assign set        = is_config && cmd == CMD_MIGRATE ? mig_set : row_set;
      assign two_slot   = is_config && (cmd == CMD_TABLE_WRITE || cmd == CMD_COMMIT);
    end else begin : g_other_port
      assign bank_index = row_bank;
      assign set        = row_set;
      assign two_slot   = 1'b0;
    end
  endgenerate

  // OUTPUTS
  assign bank         = NUM_BANKS'(1) << bank_index;
  // An ACTIVATE stays open until its row's PRECHARGE, so it holds no tracker entry and takes no credit.
  assign needs_credit = !is_config && !is_activate;
  assign slot         = {op, CH, payload, set, refuse};
endmodule

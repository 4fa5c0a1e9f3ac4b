// One remap bank: lookup pipeline S3 to S6, table, tracker, free list and migration sequencer.
module rru_bank
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,

  // LOOKUP SLOT FROM THE REQUEST CROSSBAR
  input  logic                          lkq_valid,
  input  logic [LKQ_W-1:0]              lkq_data,

  // RESULT TO THE RETURN CROSSBAR
  output logic                          lkr_valid,
  output logic [CH_W-1:0]               lkr_ch,
  output logic [XREQ_W-1:0]             lkr_data,

  // RETIRES, ALL EIGHT CHANNELS
  input  logic [NUM_CH-1:0]             ret_valid,
  input  logic [NUM_CH*TAG_W-1:0]       ret_tag,
  output logic [3:0]                    trk_freed,

  // HOLD KEY FOR THE PORT ARBITERS
  output logic [HOLD_W-1:0]             hold_key,

  // MIGRATION BUS
  output logic                          mig_out_valid,
  output logic [MIG_BANK_CMD_W-1:0]     mig_out_cmd,
  output logic [MIG_DATA_W-1:0]         mig_out_data,
  input  logic                          mig_grant,
  input  logic                          mig_in_valid,
  input  logic [MIG_TAG_W-1:0]          mig_in_tag,
  input  logic [MIG_DATA_W-1:0]         mig_in_data,

  // TABLE SWEEP STATUS
  output logic                          bank_ready
);
endmodule

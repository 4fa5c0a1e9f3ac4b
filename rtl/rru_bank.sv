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

  // RESET PIN REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement. The source bank in mig_in_tag is decoded by the hub.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, mig_in_tag[8:6]};
  assign scan_out      = '0;

  // INTERNAL CONNECTIONS
  logic                  table_rd_valid;
  logic [SET_W-1:0]      table_rd_set;
  logic                  table_wr_slot;
  logic                  table_wr_valid;
  logic [SET_W-1:0]      table_wr_set;
  logic [1:0]            table_wr_way;
  logic [31:0]           table_wr_word;
  logic [3:0][31:0]      table_ways;

  logic [CH_W-1:0]       free_query_ch;
  logic [DBANK_W-1:0]    free_query_dbank;
  logic [CH_W-1:0]       free_ch;
  logic [DBANK_W-1:0]    free_dbank;
  logic                  free_match;
  logic [SPARE_W-1:0]    free_spare;
  logic                  free_full;
  logic [4:0]            free_count;
  logic                  free_push;
  logic [SPARE_W-1:0]    free_push_spare;
  logic                  free_take;

  logic                  alloc_valid;
  logic [CH_W-1:0]       alloc_ch;
  logic [TAG_W-1:0]      alloc_tag;
  logic [DBANK_W-1:0]    alloc_dbank;
  logic [ROW_W-1:0]      alloc_row;
  logic [BURST_W-1:0]    alloc_burst;
  logic                  alloc_write;
  logic                  row_opened;
  logic                  row_closed;
  logic                  tracker_match;

  mig_state_e            mig_state;
  logic [KEY_W-1:0]      mig_key;
  logic [SET_W-1:0]      mig_set;
  logic [1:0]            mig_way;
  logic [SPARE_W-1:0]    mig_spare;
  logic [5:0]            mig_copied;
  logic                  mig_start;
  logic [KEY_W-1:0]      mig_start_key;
  logic [SET_W-1:0]      mig_start_set;
  logic [1:0]            mig_start_way;
  logic [SPARE_W-1:0]    mig_start_spare;
  logic                  mig_commit;
  logic                  pipe_hold_match;
  logic                  hold_activate_only;

  // LOOKUP PIPELINE
  rru_bank_lookup u_lookup (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .lkq_valid          (lkq_valid),
    .lkq_data           (lkq_data),
    .lkr_valid          (lkr_valid),
    .lkr_ch             (lkr_ch),
    .lkr_data           (lkr_data),
    .table_rd_valid     (table_rd_valid),
    .table_rd_set       (table_rd_set),
    .table_wr_slot      (table_wr_slot),
    .table_wr_valid     (table_wr_valid),
    .table_wr_set       (table_wr_set),
    .table_wr_way       (table_wr_way),
    .table_wr_word      (table_wr_word),
    .table_ways         (table_ways),
    .free_query_ch      (free_query_ch),
    .free_query_dbank   (free_query_dbank),
    .free_ch            (free_ch),
    .free_dbank         (free_dbank),
    .free_match         (free_match),
    .free_spare         (free_spare),
    .free_full          (free_full),
    .free_count         (free_count),
    .free_push          (free_push),
    .free_push_spare    (free_push_spare),
    .free_take          (free_take),
    .alloc_valid        (alloc_valid),
    .alloc_ch           (alloc_ch),
    .alloc_tag          (alloc_tag),
    .alloc_dbank        (alloc_dbank),
    .alloc_row          (alloc_row),
    .alloc_burst        (alloc_burst),
    .alloc_write        (alloc_write),
    .row_opened         (row_opened),
    .row_closed         (row_closed),
    .mig_state          (mig_state),
    .mig_key            (mig_key),
    .mig_set            (mig_set),
    .mig_way            (mig_way),
    .mig_spare          (mig_spare),
    .mig_copied         (mig_copied),
    .hold_activate_only (hold_activate_only),
    .mig_start          (mig_start),
    .mig_start_key      (mig_start_key),
    .mig_start_set      (mig_start_set),
    .mig_start_way      (mig_start_way),
    .mig_start_spare    (mig_start_spare),
    .mig_commit         (mig_commit),
    .pipe_hold_match    (pipe_hold_match)
  );

  // REMAP TABLE
  rru_bank_table u_table (
    .clk        (clk),
    .rst_n      (reset_n),
    .rd_valid   (table_rd_valid),
    .rd_set     (table_rd_set),
    .wr_slot    (table_wr_slot),
    .wr_valid   (table_wr_valid),
    .wr_set     (table_wr_set),
    .wr_way     (table_wr_way),
    .wr_word    (table_wr_word),
    .ways       (table_ways),
    .bank_ready (bank_ready)
  );

  // TRACKER
  rru_bank_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_ch            (alloc_ch),
    .alloc_tag           (alloc_tag),
    .alloc_dbank         (alloc_dbank),
    .alloc_row           (alloc_row),
    .alloc_burst         (alloc_burst),
    .alloc_write         (alloc_write),
    .row_opened          (row_opened),
    .row_closed          (row_closed),
    .ret_valid           (ret_valid),
    .ret_tag             (ret_tag),
    .freed               (trk_freed),
    .query_activate_only (hold_activate_only),
    .query_key           (mig_key),
    .query_burst         (mig_copied[4:0]),
    .query_match         (tracker_match)
  );

  // FREE LIST
  rru_bank_freelist u_freelist (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .query_ch    (free_query_ch),
    .query_dbank (free_query_dbank),
    .match       (free_match),
    .match_spare (free_spare),
    .full        (free_full),
    .count       (free_count),
    .push        (free_push),
    .push_ch     (free_ch),
    .push_dbank  (free_dbank),
    .push_spare  (free_push_spare),
    .take        (free_take)
  );

  // MIGRATION SEQUENCER
  rru_bank_migseq u_migseq (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .start              (mig_start),
    .start_key          (mig_start_key),
    .start_set          (mig_start_set),
    .start_way          (mig_start_way),
    .start_spare        (mig_start_spare),
    .commit             (mig_commit),
    .state              (mig_state),
    .row_key            (mig_key),
    .set                (mig_set),
    .way                (mig_way),
    .spare              (mig_spare),
    .copied             (mig_copied),
    .hold_key           (hold_key),
    .hold_activate_only (hold_activate_only),
    .pipe_match         (pipe_hold_match),
    .tracker_match      (tracker_match),
    .mig_out_valid      (mig_out_valid),
    .mig_out_cmd        (mig_out_cmd),
    .mig_out_data       (mig_out_data),
    .mig_grant          (mig_grant),
    .mig_in_valid       (mig_in_valid),
    .mig_in_tag         ({mig_in_tag[9], mig_in_tag[5:0]}),
    .mig_in_data        (mig_in_data)
  );

endmodule

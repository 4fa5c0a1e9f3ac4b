// Lookup pipeline of one remap bank, S3 to S6: table read, way match, translation and configuration.
module rru_bank_lookup
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SLOT FROM THE REQUEST CROSSBAR
  input  logic                  lkq_valid,
  input  logic [LKQ_W-1:0]      lkq_data,

  // RESULT TO THE RETURN CROSSBAR
  output logic                  lkr_valid,
  output logic [CH_W-1:0]       lkr_ch,
  output logic [XREQ_W-1:0]     lkr_data,

  // TABLE
  output logic                  table_rd_valid,
  output logic [SET_W-1:0]      table_rd_set,
  output logic                  table_wr_slot,
  output logic                  table_wr_valid,
  output logic [SET_W-1:0]      table_wr_set,
  output logic [1:0]            table_wr_way,
  output logic [31:0]           table_wr_word,
  input  logic [3:0][31:0]      table_ways,

  // FREE LIST
  output logic [CH_W-1:0]       free_query_ch,
  output logic [DBANK_W-1:0]    free_query_dbank,
  output logic [CH_W-1:0]       free_ch,
  output logic [DBANK_W-1:0]    free_dbank,
  input  logic                  free_match,
  input  logic [SPARE_W-1:0]    free_spare,
  input  logic                  free_full,
  input  logic [4:0]            free_count,
  output logic                  free_push,
  output logic [SPARE_W-1:0]    free_push_spare,
  output logic                  free_take,

  // TRACKER
  output logic                  alloc_valid,
  output logic [CH_W-1:0]       alloc_ch,
  output logic [TAG_W-1:0]      alloc_tag,
  output logic [DBANK_W-1:0]    alloc_dbank,
  output logic [ROW_W-1:0]      alloc_row,
  output logic [BURST_W-1:0]    alloc_burst,
  output logic                  alloc_write,
  output logic                  row_opened,
  output logic                  row_closed,

  // MIGRATION
  input  mig_state_e            mig_state,
  input  logic [KEY_W-1:0]      mig_key,
  input  logic [SET_W-1:0]      mig_set,
  input  logic [1:0]            mig_way,
  input  logic [SPARE_W-1:0]    mig_spare,
  input  logic [5:0]            mig_copied,
  input  logic                  hold_activate_only,
  output logic                  mig_start,
  output logic [KEY_W-1:0]      mig_start_key,
  output logic [SET_W-1:0]      mig_start_set,
  output logic [1:0]            mig_start_way,
  output logic [SPARE_W-1:0]    mig_start_spare,
  output logic                  mig_commit,
  output logic                  pipe_hold_match
);

  // Slot fields {op, channel, DRAM bank, row, burst, tag, set, refusal}
  localparam int SET_LSB   = 2;
  localparam int TAG_LSB   = SET_LSB + SET_W;
  localparam int BURST_LSB = TAG_LSB + TAG_W;
  localparam int ROW_LSB   = BURST_LSB + BURST_W;
  localparam int DBANK_LSB = ROW_LSB + ROW_W;
  localparam int CH_LSB    = DBANK_LSB + DBANK_W;
  localparam int OP_LSB    = CH_LSB + CH_W;

  // A CONFIG payload p[36:0] is carried in the request's own field positions, so p[i] is slot bit P + i.
  localparam int P = TAG_LSB;

  // A non-CONFIG slot of the held row, and for a copy hold a WRITE to the held burst
  function automatic logic holds(logic valid, logic [OP_W-1:0] op, logic [KEY_W-1:0] key, logic [BURST_W-1:0] burst,
                                 logic [KEY_W-1:0] held_key, logic [BURST_W-1:0] held_burst, logic activate_only);
    return valid
         & (op != OP_CONFIG)
         & (key == held_key)
         & (activate_only | ((op == OP_WRITE) & (burst == held_burst)));
  endfunction

  logic mig_active;

  assign mig_active = (mig_state == MIG_COPY) | (mig_state == MIG_COPIED) | (mig_state == MIG_DRAIN);

  // S3
  logic              s3_valid;
  logic [LKQ_W-1:0]  s3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= lkq_valid;
  end

  always_ff @(posedge clk) begin
    s3 <= lkq_data;
  end

  logic              s3_config;
  cmd_e              s3_command;
  logic [STAG_W-1:0] s3_stag;

  assign s3_config  = s3[OP_LSB +: OP_W] == OP_CONFIG;
  assign s3_command = cmd_e'(s3[P+34 +: 3]);

  // Set address
  always_comb begin
    table_rd_set = s3[SET_LSB +: SET_W];
    if (s3_config && s3_command == CMD_TABLE_WRITE)
      table_rd_set = s3[P+23 +: SET_W];
    else if (s3_config && s3_command == CMD_COMMIT)
      table_rd_set = mig_set;
  end

  assign table_rd_valid = s3_valid;

  // Stored tag {channel, DRAM bank, row[14:11]}, of the MIGRATE's own row for a MIGRATE
  assign s3_stag = (s3_config && s3_command == CMD_MIGRATE) ? s3[P+19 +: STAG_W] : s3[ROW_LSB+11 +: STAG_W];

  // S4
  logic              s4_valid;
  logic [LKQ_W-1:0]  s4;
  logic [STAG_W-1:0] s4_stag;
  logic              s4_clk;

  rru_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge s4_clk) begin
    s4      <= s3;
    s4_stag <= s3_stag;
  end

  // Way match
  logic [3:0]          way_parity_error;
  logic [3:0]          way_valid;
  logic [3:0]          way_hit;
  logic [SPARE_W-1:0]  hit_spare;
  logic [1:0]          free_way;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_parity_error[w] = ^table_ways[w];
    assign way_valid[w]        = table_ways[w][30];
    assign way_hit[w]          = table_ways[w][30] & (table_ways[w][29:18] == s4_stag);
  end

  always_comb begin
    if (way_hit[0])
      hit_spare = table_ways[0][17:10];
    else if (way_hit[1])
      hit_spare = table_ways[1][17:10];
    else if (way_hit[2])
      hit_spare = table_ways[2][17:10];
    else
      hit_spare = table_ways[3][17:10];
  end

  always_comb begin
    if (!way_valid[0])
      free_way = 2'd0;
    else if (!way_valid[1])
      free_way = 2'd1;
    else if (!way_valid[2])
      free_way = 2'd2;
    else
      free_way = 2'd3;
  end

  // Table write of TABLE_WRITE and COMMIT, in the slot after their read
  logic                     s4_executes;
  logic                     s4_table_write;
  logic                     s4_commit;
  logic                     way_reserved;
  logic                     way_reserved_ahead;
  logic                     s4_refused;
  logic [STAG_W-1:0]        new_stag;
  logic [SPARE_W-1:0]       new_spare;
  logic                     new_parity;

  // Values from the S5 cycle, used for the slot ahead of this one
  logic                     s5_valid;
  logic [LKQ_W-1:0]         s5;
  logic [1:0]               s5_free_way;

  assign s4_executes    = s4_valid & (s4[OP_LSB +: OP_W] == OP_CONFIG) & (s4[1:0] == REFUSE_NONE);
  assign s4_table_write = s4_executes & (s4[P+34 +: 3] == CMD_TABLE_WRITE);
  assign s4_commit      = s4_executes & (s4[P+34 +: 3] == CMD_COMMIT);

  // A MIGRATE in the slot ahead reserves its way only at S6, so its reservation is taken from S5.
  assign way_reserved       = mig_active & (s4[P+23 +: SET_W] == mig_set) & (s4[P+21 +: 2] == mig_way);
  assign way_reserved_ahead = mig_start & (s4[P+23 +: SET_W] == s5[SET_LSB +: SET_W]) & (s4[P+21 +: 2] == s5_free_way);

  assign s4_refused = s4_table_write ? (way_reserved | way_reserved_ahead) : (mig_state != MIG_COPIED);

  assign new_stag   = s4_table_write ? s4[P+8 +: STAG_W] : mig_key[KEY_W-1 -: STAG_W];
  assign new_spare  = s4_table_write ? s4[P +: SPARE_W] : mig_spare;
  assign new_parity = ^{1'b1, new_stag, new_spare} ^ (s4_table_write & s4[P+20]);

  assign table_wr_slot  = s4_table_write | s4_commit;
  assign table_wr_valid = table_wr_slot & ~s4_refused;
  assign table_wr_set   = s4_table_write ? s4[P+23 +: SET_W] : mig_set;
  assign table_wr_way   = s4_table_write ? s4[P+21 +: 2] : mig_way;
  assign table_wr_word  = {new_parity, 1'b1, new_stag, new_spare, 10'd0};

  // S5
  logic [3:0]          s5_way_parity_error;
  logic                s5_parity_error;
  logic                s5_mig_row;
  logic                s5_hit;
  logic [SPARE_W-1:0]  s5_hit_spare;
  logic                s5_set_full;
  logic                s5_refused;
  logic                s5_clk;

  rru_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  // Executing CONFIG commands, decoded a cycle early, because they steer the free list and the sequencer
  logic s5_free_push;
  logic s5_migrate;
  logic s5_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid     <= 1'b0;
      s5_free_push <= 1'b0;
      s5_migrate   <= 1'b0;
      s5_commit    <= 1'b0;
    end else begin
      s5_valid     <= s4_valid;
      s5_free_push <= s4_executes & (s4[P+34 +: 3] == CMD_FREE_PUSH);
      s5_migrate   <= s4_executes & (s4[P+34 +: 3] == CMD_MIGRATE);
      s5_commit    <= s4_commit;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5                  <= s4;
    s5_way_parity_error <= way_parity_error;
    s5_mig_row          <= s4[ROW_LSB +: KEY_W] == (mig_start ? mig_start_key : mig_key);
    s5_hit              <= |way_hit;
    s5_hit_spare        <= hit_spare;
    s5_set_full         <= &way_valid;
    s5_free_way         <= free_way;
    s5_refused          <= s4_refused;
  end

  logic                     s5_config;
  cmd_e                     s5_command;
  logic                     s5_migrate_row;
  logic [ROW_W-1:0]         spare_row;
  logic                     parity_seen;
  resp_e                    migrate_code;

  logic [OP_W-1:0]          s5_op;
  logic [CH_W-1:0]          s5_ch;
  logic [DBANK_W-1:0]       s5_dbank;
  logic [ROW_W-1:0]         s5_row;
  logic [BURST_W-1:0]       s5_burst;
  logic [TAG_W-1:0]         s5_tag;
  refuse_e                  s5_refuse;

  assign {s5_op, s5_ch, s5_dbank, s5_row, s5_burst, s5_tag} = s5[LKQ_W-1:TAG_LSB];
  assign s5_refuse = refuse_e'(s5[1:0]);

  assign s5_config  = s5_op == OP_CONFIG;
  assign s5_command = cmd_e'(s5[P+34 +: 3]);

  // The row compare is done in S4, against the row of a MIGRATE that starts in the same cycle.
  assign s5_parity_error = |s5_way_parity_error;
  assign s5_migrate_row  = mig_active & s5_mig_row;
  assign spare_row       = (mig_state == MIG_IDLE) ? '0 : {SPARE_ROW_BASE, mig_spare};

  // The FREE_PUSH entry and the MIGRATE row share their channel and DRAM bank fields.
  assign free_query_ch    = s4[P+28 +: CH_W];
  assign free_query_dbank = s4[P+23 +: DBANK_W];
  assign free_ch          = s5[P+28 +: CH_W];
  assign free_dbank       = s5[P+23 +: DBANK_W];

  always_comb begin
    if (mig_active)
      migrate_code = RESP_BUSY;
    else if (s5_parity_error)
      migrate_code = RESP_PARITY;
    else if (s5_hit)
      migrate_code = RESP_HIT;
    else if (s5_set_full)
      migrate_code = RESP_SET_FULL;
    else if (!free_match)
      migrate_code = RESP_NO_SPARE;
    else
      migrate_code = RESP_OK;
  end

  // Configuration effects at S6
  assign mig_start       = s5_migrate & (migrate_code == RESP_OK);
  assign mig_start_key   = s5[P+8 +: KEY_W];
  assign mig_start_set   = s5[SET_LSB +: SET_W];
  assign mig_start_way   = s5_free_way;
  assign mig_start_spare = free_spare;
  assign mig_commit      = s5_commit & ~s5_refused;

  assign free_push       = s5_free_push & ~free_full;
  assign free_push_spare = s5[P +: SPARE_W];
  assign free_take       = mig_start;

  // Response
  resp_e             code;
  logic [ROW_W-1:0]  result_row;
  logic [ROW_W-1:0]  result_mirror_row;
  logic              mirror;
  logic              remapped;
  logic              parity_response;

  always_comb begin
    code              = RESP_OK;
    result_row        = s5_row;
    result_mirror_row = '0;
    mirror            = 1'b0;
    remapped          = 1'b0;
    parity_response   = 1'b0;

    if (s5_config) begin
      result_row = '0;
      if (s5_refuse != REFUSE_NONE) begin
        code = RESP_WRONG_PORT;
      end else begin
        case (s5_command)
          CMD_TABLE_WRITE: begin
            if (s5_refused)
              code = RESP_WAY_RESERVED;
          end
          CMD_FREE_PUSH: begin
            if (free_full)
              code = RESP_LIST_FULL;
            else
              result_row = {10'd0, free_count + 5'd1};
          end
          CMD_MIGRATE: begin
            code            = migrate_code;
            parity_response = migrate_code == RESP_PARITY;
            if (migrate_code == RESP_OK)
              result_row = {SPARE_ROW_BASE, free_spare};
          end
          CMD_COMMIT: begin
            if (s5_refused)
              code = RESP_NOT_COPIED;
          end
          CMD_STATUS: begin
            result_row        = {mig_state, mig_copied, free_count, parity_seen};
            result_mirror_row = spare_row;
          end
          CMD_RESERVED: begin
            code = RESP_BAD_COMMAND;
          end
          default: begin
            code = RESP_OK;
          end
        endcase
      end
    end else if (s5_refuse == REFUSE_NOT_ENABLED) begin
      code = RESP_NOT_ENABLED;
    end else if (s5_refuse != REFUSE_NONE) begin
      code = RESP_BAD_OP;
    end else if (s5_migrate_row) begin
      if (s5_op == OP_WRITE && {1'b0, s5_burst} < mig_copied) begin
        mirror            = 1'b1;
        result_mirror_row = {SPARE_ROW_BASE, mig_spare};
      end
    end else if (s5_parity_error) begin
      code            = RESP_PARITY;
      parity_response = 1'b1;
    end else if (s5_hit) begin
      result_row = {SPARE_ROW_BASE, s5_hit_spare};
      remapped   = 1'b1;
    end

    if (!s5_config && code != RESP_OK)
      result_mirror_row = {10'd0, code};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_seen <= 1'b0;
    else if (s5_valid && parity_response)
      parity_seen <= 1'b1;
  end

  // Tracker entry, written at S6 for every slot but CONFIG and ACTIVATE
  assign alloc_valid = s5_valid & ~s5_config & (s5_op != OP_ACTIVATE);
  assign alloc_ch    = s5_ch;
  assign alloc_tag   = s5_tag;
  assign alloc_dbank = s5_dbank;
  assign alloc_row   = s5_row;
  assign alloc_burst = s5_burst;
  assign alloc_write = s5_op == OP_WRITE;

  // Open-row map, from the ACTIVATEs and PRECHARGEs that are executed
  // This is the response's refusal rule for these two ops, taken from registers, since the map's enables fan out to
  // 256 flip-flops and the response code comes too late for them.
  logic s5_executes;

  assign s5_executes = (s5_refuse == REFUSE_NONE) & (s5_migrate_row | ~s5_parity_error);
  assign row_opened  = s5_valid & (s5_op == OP_ACTIVATE) & s5_executes;
  assign row_closed  = s5_valid & (s5_op == OP_PRECHARGE) & s5_executes;

  // S6
  logic s6_clk;

  rru_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lkr_valid <= 1'b0;
    else
      lkr_valid <= s5_valid;
  end

  // Translated request is {op, bank, row, burst, tag, mirror, mirror_row, remapped, error}.
  always_ff @(posedge s6_clk) begin
    lkr_ch   <= s5_ch;
    lkr_data <= {s5_op,
                 s5_dbank,
                 result_row,
                 s5_config ? code : s5_burst,
                 s5_tag,
                 mirror,
                 result_mirror_row,
                 remapped,
                 code != RESP_OK};
  end

  // HOLD CHECK OF THE PIPELINE
  // The S6 register needs no check, because the tracker entry is written at the same edge.
  assign pipe_hold_match = holds(s3_valid, s3[LKQ_W-1:OP_LSB], s3[CH_LSB+CH_W-1:ROW_LSB], s3[ROW_LSB-1:BURST_LSB],
                                 mig_key, mig_copied[4:0], hold_activate_only)
                         | holds(s4_valid, s4[LKQ_W-1:OP_LSB], s4[CH_LSB+CH_W-1:ROW_LSB], s4[ROW_LSB-1:BURST_LSB],
                                 mig_key, mig_copied[4:0], hold_activate_only)
                         | holds(s5_valid, s5[LKQ_W-1:OP_LSB], s5[CH_LSB+CH_W-1:ROW_LSB], s5[ROW_LSB-1:BURST_LSB],
                                 mig_key, mig_copied[4:0], hold_activate_only);

endmodule

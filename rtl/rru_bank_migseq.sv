// Migration sequencer of one remap bank: copy of a weak row into its spare row, commit and drain.
module rru_bank_migseq
  import rru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // START AND COMMIT FROM THE LOOKUP, TAKING EFFECT AT S6
  input  logic                        start,
  input  logic [KEY_W-1:0]            start_key,
  input  logic [SET_W-1:0]            start_set,
  input  logic [1:0]                  start_way,
  input  logic [SPARE_W-1:0]          start_spare,
  input  logic                        commit,

  // MIGRATION REGISTERS
  output mig_state_e                  state,
  output logic [KEY_W-1:0]            row_key,
  output logic [SET_W-1:0]            set,
  output logic [1:0]                  way,
  output logic [SPARE_W-1:0]          spare,
  output logic [5:0]                  copied,

  // HOLD
  output logic [HOLD_W-1:0]           hold_key,
  output logic                        hold_activate_only,
  input  logic                        pipe_match,
  input  logic                        tracker_match,

  // MIGRATION BUS
  output logic                        mig_out_valid,
  output logic [MIG_BANK_CMD_W-1:0]   mig_out_cmd,
  output logic [MIG_DATA_W-1:0]       mig_out_data,
  input  logic                        mig_grant,
  input  logic                        mig_in_valid,
  input  logic [MIG_TAG_W-4:0]        mig_in_tag,      // {completion, burst, beat}
  input  logic [MIG_DATA_W-1:0]       mig_in_data
);

  // Copy steps of one burst
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_HOLD,        // hold key settling, then waiting for the row to drain
    STEP_READ,        // copy read on the bus
    STEP_DATA0,       // waiting for read beat 0
    STEP_DATA1,       // waiting for read beat 1, then buffer write
    STEP_FETCH,       // buffer read
    STEP_LOAD,        // buffer data out, beat 0 loaded
    STEP_WRITE0,      // copy write beat 0 on the bus
    STEP_WRITE1,      // copy write beat 1 on the bus
    STEP_COMPLETE     // waiting for the write completion
  } step_e;

  step_e       step;
  logic [2:0]  settle;
  logic        armed;
  logic        busy;
  logic        slot;
  logic        go;
  logic        go_copy;
  logic        last_burst;
  logic [4:0]  burst;

  assign burst      = copied[4:0];
  assign last_burst = &burst;

  // MIGRATION BUS INPUT PIN REGISTERS
  logic                   in_valid;
  logic [MIG_TAG_W-4:0]   in_tag;
  logic [MIG_DATA_W-1:0]  in_data;
  logic                   in_read0;
  logic                   in_read1;
  logic                   in_done;
  logic                   in_burst_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= mig_in_valid;
  end

  always_ff @(posedge clk) begin
    in_tag  <= mig_in_tag;
    in_data <= mig_in_data;
  end

  assign in_burst_ok = in_valid & (in_tag[5:1] == burst);
  assign in_read0    = in_burst_ok & ~in_tag[6] & ~in_tag[0] & (step == STEP_DATA0);
  assign in_read1    = in_burst_ok & ~in_tag[6] & in_tag[0] & (step == STEP_DATA1);
  assign in_done     = in_burst_ok & in_tag[6] & (step == STEP_COMPLETE);

  // MIGRATION REGISTERS
  logic mig_clk;

  rru_clock_gate u_mig_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (mig_clk)
  );

  always_ff @(posedge mig_clk) begin
    row_key <= start_key;
    set     <= start_set;
    way     <= start_way;
    spare   <= start_spare;
  end

  // Buffer halves alternate between migrations.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 1'b0;
    else if (start)
      slot <= ~slot;
  end

  // DRAIN CHECK
  // The check looks at the pipeline only from the cycle after the hold key has settled at the arbiters.
  assign go      = (step == STEP_HOLD) & armed & ~busy;
  assign go_copy = go & (state == MIG_COPY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy  <= 1'b1;
    end else begin
      armed <= (step == STEP_HOLD) & (settle == 3'd0);
      busy  <= pipe_match | tracker_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else if (start || commit || (in_done && !last_burst))
      settle <= 3'(HOLD_SETTLE);
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // STATE
  logic transfer;

  assign transfer = mig_out_valid & mig_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= MIG_IDLE;
      step               <= STEP_IDLE;
      copied             <= '0;
      hold_activate_only <= 1'b0;
    end else begin
      if (start) begin
        state              <= MIG_COPY;
        step               <= STEP_HOLD;
        copied             <= '0;
        hold_activate_only <= 1'b0;
      end else if (commit) begin
        state              <= MIG_DRAIN;
        step               <= STEP_HOLD;
        hold_activate_only <= 1'b1;
      end else begin
        case (step)
          STEP_HOLD: begin
            if (go_copy) begin
              step <= STEP_READ;
            end else if (go) begin
              state <= MIG_DONE;
              step  <= STEP_IDLE;
            end
          end
          STEP_READ: begin
            if (transfer)
              step <= STEP_DATA0;
          end
          STEP_DATA0: begin
            if (in_read0)
              step <= STEP_DATA1;
          end
          STEP_DATA1: begin
            if (in_read1)
              step <= STEP_FETCH;
          end
          STEP_FETCH: begin
            step <= STEP_LOAD;
          end
          STEP_LOAD: begin
            step <= STEP_WRITE0;
          end
          STEP_WRITE0: begin
            if (transfer)
              step <= STEP_WRITE1;
          end
          STEP_WRITE1: begin
            if (transfer)
              step <= STEP_COMPLETE;
          end
          STEP_COMPLETE: begin
            if (in_done) begin
              copied <= copied + 6'd1;
              if (last_burst) begin
                state <= MIG_COPIED;
                step  <= STEP_IDLE;
              end else begin
                step <= STEP_HOLD;
              end
            end
          end
          default: begin
            step <= STEP_IDLE;
          end
        endcase
      end
    end
  end

  // HOLD KEY
  // The key at the partition pin has a register of its own, because the copies inside fan out to every
  // tracker entry. It is {valid, activate_only, row key, burst}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_key <= '0;
    end else if (start) begin
      hold_key <= {2'b10, start_key, 5'd0};
    end else if (commit) begin
      hold_key <= {2'b11, row_key, 5'd0};
    end else if (in_done && !last_burst) begin
      hold_key[BURST_W-1:0] <= burst + 5'd1;
    end else if (in_done || (go && !go_copy)) begin
      hold_key[HOLD_W-1] <= 1'b0;
    end
  end

  // READ BEAT 0
  logic [MIG_DATA_W-1:0] beat0;
  logic                  beat0_clk;

  rru_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (in_read0),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= in_data;
  end

  // COPY BUFFER
  // Kept enabled from the fetch to the transfer of beat 0, so beat 1 is still on its output then.
  logic         buffer_ce;
  logic [255:0] buffer_rd;

  assign buffer_ce = in_read1 | (step == STEP_FETCH) | (step == STEP_LOAD) | (step == STEP_WRITE0);

  rru_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (in_read1),
    .addr  ({slot, burst}),
    .wdata ({in_data, beat0}),
    .rdata (buffer_rd)
  );

  // BUS OUTPUT REGISTERS
  logic data_load;
  logic data_clk;
  logic cmd_load;
  logic cmd_clk;
  logic read_cmd;

  assign data_load = (step == STEP_LOAD) | ((step == STEP_WRITE0) & transfer);
  assign cmd_load  = go_copy | (step == STEP_LOAD) | ((step == STEP_WRITE0) & transfer);
  assign read_cmd  = step == STEP_HOLD;

  rru_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  rru_clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (cmd_load),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge data_clk) begin
    if (step == STEP_LOAD)
      mig_out_data <= buffer_rd[127:0];
    else
      mig_out_data <= buffer_rd[255:128];
  end

  // Command is {write, channel, DRAM bank, row, burst, beat}.
  always_ff @(posedge cmd_clk) begin
    mig_out_cmd <= {~read_cmd,
                    row_key[KEY_W-1 -: CH_W + DBANK_W],
                    read_cmd ? row_key[ROW_W-1:0] : {SPARE_ROW_BASE, spare},
                    burst,
                    step == STEP_WRITE0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mig_out_valid <= 1'b0;
    else if (go_copy || step == STEP_LOAD)
      mig_out_valid <= 1'b1;
    else if (transfer && step != STEP_WRITE0)
      mig_out_valid <= 1'b0;
  end

  // CHECKS
  // Held off until a reset has been seen, since a simulation can start from any state.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && start)
      assert (state != MIG_COPY && state != MIG_COPIED && state != MIG_DRAIN)
        else $error("migration: start while a migration is active");
    if (reset_seen && rst_n && commit)
      assert (state == MIG_COPIED)
        else $error("migration: commit outside COPIED");
  end
`endif

endmodule

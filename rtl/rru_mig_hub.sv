// Migration hub: grants one bank's migration output at a time towards the north port and fans copy data back in.
module rru_mig_hub
  import rru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,     // port reset, for mig_out_valid
  input  logic                                  rst_n_q,
  input  logic                                  running,
  input  logic                                  running_north, // running one edge later, for mig_out_valid

  // BANK SIDE
  input  logic [NUM_BANKS-1:0]                  bank_out_valid,
  input  logic [NUM_BANKS-1:0][MIG_BANK_CMD_W-1:0] bank_out_cmd,
  input  logic [NUM_BANKS-1:0][MIG_DATA_W-1:0]  bank_out_data,
  output logic [NUM_BANKS-1:0]                  bank_grant,
  output logic [NUM_BANKS-1:0]                  bank_in_valid,
  output logic [MIG_TAG_W-1:0]                  bank_in_tag,
  output logic [MIG_DATA_W-1:0]                 bank_in_data,

  // NORTH PORT
  output logic                                  mig_out_valid,
  input  logic                                  mig_out_ready,
  output logic [MIG_CMD_W-1:0]                  mig_out_cmd,
  output logic [MIG_DATA_W-1:0]                 mig_out_data,
  input  logic                                  mig_in_valid,
  input  logic [MIG_TAG_W-1:0]                  mig_in_tag,
  input  logic [MIG_DATA_W-1:0]                 mig_in_data
);
  // OUTBOUND GRANT
  // A grant is given only while the stage register and the output queue have room for every beat that may still
  // land, counting an entry of the output queue as full until it has left, so mig_out_ready reaches no grant logic.
  logic                 stage_valid;
  logic [NUM_BANKS-1:0] priority_mask;
  logic [NUM_BANKS-1:0] pick;
  logic                 room;

  assign room = 3'(count) + 3'(stage_valid) + 3'(bank_grant != '0) <= 3'd1;

  always_comb begin
    logic [NUM_BANKS-1:0] preferred;
    logic [NUM_BANKS-1:0] candidates;
    logic                 found;

    preferred  = bank_out_valid & priority_mask;
    candidates = preferred != '0 ? preferred : bank_out_valid;
    found      = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick[b] = candidates[b] && !found;
      found   = found || candidates[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      bank_grant    <= '0;
      priority_mask <= '0;
    end else if (room && bank_out_valid != '0) begin
      bank_grant    <= pick;
      priority_mask <= ~(pick | (pick - NUM_BANKS'(1)));
    end else begin
      bank_grant    <= '0;
    end
  end

  // STAGE REGISTER
  // The banks' buses are AND-ORed with the grant register alone, and the source bank is appended. A bank's valid
  // reaches only stage_valid and the arbiter, not the 158 select bits, since it comes from the far partitions
  // (placed timing of the wide floorplan: -140.8 ps on that fan-out). Without a transfer the stage holds
  // whatever the granted bank drives, and stage_valid stays low.
  logic [NUM_BANKS-1:0] transfer;
  logic [MIG_CMD_W-1:0] stage_cmd;
  logic [MIG_DATA_W-1:0] stage_data;

  assign transfer = bank_grant & bank_out_valid;

  always_ff @(posedge clk) begin
    if (!running)
      stage_valid <= 1'b0;
    else
      stage_valid <= transfer != '0;
  end

  always_ff @(posedge clk) begin
    logic [MIG_BANK_CMD_W-1:0] cmd;
    logic [MIG_DATA_W-1:0]     data;
    logic [BANK_W-1:0]         source;

    cmd    = '0;
    data   = '0;
    source = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      cmd    |= bank_grant[b] ? bank_out_cmd[b] : '0;
      data   |= bank_grant[b] ? bank_out_data[b] : '0;
      source |= bank_grant[b] ? BANK_W'(b) : '0;
    end
    stage_cmd  <= {cmd, source};
    stage_data <= data;
  end

  // OUTPUT QUEUE
  // Two entries, written from the stage by a write pointer and read out through a multiplexer on the read pointer,
  // so mig_out_ready reaches only the pointers and the count. As an output register with a skid buffer, its fan-out
  // to the enables of 324 data bits missed by 31 ps at SS.
  logic                  leave;
  logic [1:0]            count;
  logic                  write_ptr;
  logic                  read_ptr;
  logic [MIG_CMD_W-1:0]  queue_cmd  [2];
  logic [MIG_DATA_W-1:0] queue_data [2];

  assign mig_out_valid = count != 2'd0;
  assign leave         = mig_out_valid && mig_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !running_north) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      count     <= count + 2'(stage_valid) - 2'(leave);
      write_ptr <= write_ptr ^ stage_valid;
      read_ptr  <= read_ptr ^ leave;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_cmd[write_ptr]  <= stage_cmd;
      queue_data[write_ptr] <= stage_data;
    end
  end

  assign mig_out_cmd  = queue_cmd[read_ptr];
  assign mig_out_data = queue_data[read_ptr];

  // INBOUND
  // Two registers towards the banks; the second decodes the source bank of the tag into that bank's valid.
  logic                  in_valid;
  logic [MIG_TAG_W-1:0]  in_tag;
  logic [MIG_DATA_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q || !running)
      in_valid <= 1'b0;
    else
      in_valid <= mig_in_valid;
  end

  // The first stage loads every cycle, so mig_in_valid drives one register and not the enables of 137 (placed
  // timing: -28.5 ps at SS on that fan-out). Its contents are read only with in_valid.
  always_ff @(posedge clk) begin
    in_tag  <= mig_in_tag;
    in_data <= mig_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      bank_in_valid <= '0;
    else begin
      for (int b = 0; b < NUM_BANKS; b++)
        bank_in_valid[b] <= in_valid && in_tag[8:6] == BANK_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      bank_in_tag  <= in_tag;
      bank_in_data <= in_data;
    end
  end
endmodule

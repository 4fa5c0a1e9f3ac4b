// Request crossbar: one round-robin arbiter per bank over the port heads, with credits, hold keys and second slots.
module rru_req_xbar
  import rru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n_q,
  input  logic                                  running,

  // PORT HEADS
  input  logic [NUM_CH-1:0]                     head_valid,
  input  logic [NUM_CH-1:0][LKQ_W-1:0]          head_slot,
  input  logic [NUM_CH-1:0][NUM_BANKS-1:0]      head_bank,
  input  logic [NUM_CH-1:0]                     head_needs_credit,
  input  logic [NUM_CH-1:0]                     head_two_slot,
  input  logic [NUM_CH-1:0]                     head_activate,
  input  logic [NUM_CH-1:0]                     head_write,
  output logic [NUM_CH-1:0]                     pop,

  // SLOTS TO THE BANKS
  output logic [NUM_BANKS-1:0]                  lkq_valid,
  output logic [NUM_BANKS-1:0][LKQ_W-1:0]       lkq_data,

  // BANK STATE
  input  logic [NUM_BANKS-1:0][HOLD_W-1:0]      hold_key,
  input  logic [NUM_BANKS-1:0][3:0]             trk_freed,

  // RETIRES, SOUTH BAND TO BANKS
  input  logic [NUM_CH-1:0]                     ret_valid_south,
  input  logic [NUM_CH*TAG_W-1:0]               ret_tag_south,
  output logic [NUM_CH-1:0]                     ret_valid,
  output logic [NUM_CH*TAG_W-1:0]               ret_tag
);
  // HEAD FIELDS
  logic [NUM_CH-1:0][DBANK_W-1:0] head_dbank;
  logic [NUM_CH-1:0][ROW_W-1:0]   head_row;
  logic [NUM_CH-1:0][BURST_W-1:0] head_burst;

  always_comb begin
    for (int p = 0; p < NUM_CH; p++) begin
      head_dbank[p] = head_slot[p][46:42];
      head_row[p]   = head_slot[p][41:27];
      head_burst[p] = head_slot[p][26:22];
    end
  end

  // HOLD KEYS
  // The keys are registered once here, so a hold set at edge h blocks grants from edge h + 2 on.
  logic [NUM_BANKS-1:0][HOLD_W-1:0] hold_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n_q)
        hold_q[b][HOLD_W-1] <= 1'b0;
      else
        hold_q[b][HOLD_W-1] <= hold_key[b][HOLD_W-1];
      hold_q[b][HOLD_W-2:0] <= hold_key[b][HOLD_W-2:0];
    end
  end

  // Each head is compared only with the key of its own bank, picked by the one-hot bank of the head.
  logic [NUM_CH-1:0][HOLD_W-1:0] head_key;
  logic [NUM_CH-1:0]             blocked;

  always_comb begin
    for (int p = 0; p < NUM_CH; p++) begin
      head_key[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        head_key[p] |= head_bank[p][b] ? hold_q[b] : '0;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_CH; p++) begin
      logic row_match;
      logic op_match;

      row_match = head_key[p][29]
               && head_key[p][27:25] == CH_W'(p)
               && head_key[p][24:20] == head_dbank[p]
               && head_key[p][19:5] == head_row[p];
      op_match  = head_key[p][28] ? head_activate[p] : head_write[p] && head_key[p][4:0] == head_burst[p];
      blocked[p] = row_match && op_match;
    end
  end

  // CREDITS
  // Freed tracker entries are counted only while running, so a stale count from before a reset is never added.
  logic [NUM_BANKS-1:0][3:0]          freed_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0] credit;
  logic [NUM_BANKS-1:0]               credit_ok;
  logic [NUM_BANKS-1:0]               bubble;    // second slot of a TABLE_WRITE or COMMIT

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!running)
        freed_q[b] <= '0;
      else
        freed_q[b] <= trk_freed[b];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      credit_ok[b] = credit[b] != '0;
  end

  // ARBITERS
  logic [NUM_BANKS-1:0][NUM_CH-1:0] request;
  logic [NUM_BANKS-1:0][NUM_CH-1:0] grant;
  logic [NUM_BANKS-1:0][NUM_CH-1:0] priority_mask;  // ports after the last winner
  logic [NUM_BANKS-1:0]             granted;
  logic [NUM_BANKS-1:0]             granted_credit;
  logic [NUM_BANKS-1:0]             granted_two_slot;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_CH; p++)
        request[b][p] = head_valid[p] && head_bank[p][b] && !blocked[p] && !bubble[b]
                     && (credit_ok[b] || !head_needs_credit[p]);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_CH-1:0] preferred;
      logic [NUM_CH-1:0] candidates;
      logic              found;

      preferred  = request[b] & priority_mask[b];
      candidates = preferred != '0 ? preferred : request[b];
      grant[b]   = '0;
      found      = 1'b0;
      for (int p = 0; p < NUM_CH; p++) begin
        grant[b][p] = candidates[p] && !found;
        found       = found || candidates[p];
      end
      granted[b]          = request[b] != '0;
      granted_credit[b]   = (grant[b] & head_needs_credit) != '0;
      granted_two_slot[b] = (grant[b] & head_two_slot) != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n_q) begin
        priority_mask[b] <= '0;
        bubble[b]        <= 1'b0;
      end else begin
        if (granted[b])
          priority_mask[b] <= ~(grant[b] | (grant[b] - NUM_CH'(1)));
        bubble[b] <= granted_two_slot[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!running)
        credit[b] <= CREDIT_W'(TRACKER_ENTRIES);
      else if (granted_credit[b])
        credit[b] <= credit[b] + CREDIT_W'(freed_q[b]) - CREDIT_W'(1);
      else
        credit[b] <= credit[b] + CREDIT_W'(freed_q[b]);
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      pop |= grant[b];
  end

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      lkq_valid <= '0;
    else
      lkq_valid <= granted;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [LKQ_W-1:0] slot;

      slot = '0;
      for (int p = 0; p < NUM_CH; p++)
        slot |= grant[b][p] ? head_slot[p] : '0;
      lkq_data[b] <= slot;
    end
  end

  // RETIRES, CENTRE CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      ret_valid <= '0;
    else
      ret_valid <= ret_valid_south;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CH; c++) begin
      if (ret_valid_south[c])
        ret_tag[c*TAG_W +: TAG_W] <= ret_tag_south[c*TAG_W +: TAG_W];
    end
  end
endmodule

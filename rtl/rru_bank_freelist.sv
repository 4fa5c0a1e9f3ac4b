// Free list of spare rows of one remap bank.
module rru_bank_freelist
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // QUERY BY CHANNEL AND DRAM BANK, ONE CYCLE AHEAD OF ITS USE
  input  logic [CH_W-1:0]       query_ch,
  input  logic [DBANK_W-1:0]    query_dbank,

  // RESULT OF THE QUERY AND STATE
  output logic                  match,
  output logic [SPARE_W-1:0]    match_spare,
  output logic                  full,
  output logic [4:0]            count,

  // UPDATES
  input  logic                  push,
  input  logic [CH_W-1:0]       push_ch,
  input  logic [DBANK_W-1:0]    push_dbank,
  input  logic [SPARE_W-1:0]    push_spare,
  input  logic                  take
);

  localparam int N = FREELIST_DEPTH;

  logic [N-1:0]        entry_valid;
  logic [CH_W-1:0]     entry_ch    [N];
  logic [DBANK_W-1:0]  entry_dbank [N];
  logic [SPARE_W-1:0]  entry_spare [N];

  // QUERY
  // The match is registered. A push in the same cycle is the slot ahead of the query, so its entry is added.
  logic [N-1:0] empty_entry;
  logic [N-1:0] push_select;
  logic [N-1:0] query_match;
  logic [N-1:0] key_match;
  logic [N-1:0] take_select;
  logic         push_matches;

  assign empty_entry  = ~entry_valid;
  assign push_matches = push & (push_ch == query_ch) & (push_dbank == query_dbank);

  for (genvar i = 0; i < N; i++) begin : g_match
    assign query_match[i] = (entry_valid[i] & (entry_ch[i] == query_ch) & (entry_dbank[i] == query_dbank))
                          | (push_matches & push_select[i]);
    if (i == 0) begin : g_first
      assign push_select[i] = empty_entry[i];
      assign take_select[i] = key_match[i];
    end else begin : g_rest
      assign push_select[i] = empty_entry[i] & ~(|empty_entry[i-1:0]);
      assign take_select[i] = key_match[i] & ~(|key_match[i-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    key_match <= query_match;
  end

  assign match = |key_match;
  assign full  = &entry_valid;

  always_comb begin
    match_spare = '0;
    for (int i = 0; i < N; i++)
      match_spare = match_spare | ({SPARE_W{take_select[i]}} & entry_spare[i]);
  end

  // ENTRIES
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;

    rru_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & push_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [CH_W-1:0]     ch_q;
    logic [DBANK_W-1:0]  dbank_q;
    logic [SPARE_W-1:0]  spare_q;

    always_ff @(posedge entry_clk) begin
      ch_q    <= push_ch;
      dbank_q <= push_dbank;
      spare_q <= push_spare;
    end

    assign entry_ch[i]    = ch_q;
    assign entry_dbank[i] = dbank_q;
    assign entry_spare[i] = spare_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[i] <= 1'b0;
      else if (push & push_select[i])
        entry_valid[i] <= 1'b1;
      else if (take & take_select[i])
        entry_valid[i] <= 1'b0;
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (push)
      count <= count + 5'd1;
    else if (take)
      count <= count - 5'd1;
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
    if (reset_seen && rst_n && push)
      assert (!full && !take)
        else $error("free list: push into a full list or beside a take");
    if (reset_seen && rst_n && take)
      assert (match)
        else $error("free list: take without a matching entry");
  end
`endif

endmodule

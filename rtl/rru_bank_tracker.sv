// Outstanding-request tracker and open-row map of one remap bank.
module rru_bank_tracker
  import rru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ALLOCATION AT S6
  input  logic                      alloc_valid,
  input  logic [CH_W-1:0]           alloc_ch,
  input  logic [TAG_W-1:0]          alloc_tag,
  input  logic [DBANK_W-1:0]        alloc_dbank,
  input  logic [ROW_W-1:0]          alloc_row,
  input  logic [BURST_W-1:0]        alloc_burst,
  input  logic                      alloc_write,

  // OPEN ROWS AT S6
  input  logic                      row_opened,
  input  logic                      row_closed,

  // RETIRES FROM THE PARTITION PINS
  input  logic [NUM_CH-1:0]         ret_valid,
  input  logic [NUM_CH*TAG_W-1:0]   ret_tag,
  output logic [3:0]                freed,

  // HOLD QUERY
  input  logic                      query_activate_only,
  input  logic [KEY_W-1:0]          query_key,
  input  logic [BURST_W-1:0]        query_burst,
  output logic                      query_match
);

  localparam int N = TRACKER_ENTRIES;

  // RETIRE PIN REGISTERS
  logic [NUM_CH-1:0]  ret_valid_q;
  logic [TAG_W-1:0]   ret_tag_q [NUM_CH];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid_q <= '0;
    else
      ret_valid_q <= ret_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CH; k++)
      ret_tag_q[k] <= ret_tag[k*TAG_W +: TAG_W];
  end

  // ENTRIES
  logic [N-1:0]        entry_valid;
  logic [NUM_CH-1:0]   entry_ch    [N];   // one-hot channel
  logic [TAG_W-1:0]    entry_tag   [N];
  logic [DBANK_W-1:0]  entry_dbank [N];
  logic [ROW_W-1:0]    entry_row   [N];
  logic [BURST_W-1:0]  entry_burst [N];
  logic [N-1:0]        entry_write;

  logic [NUM_CH-1:0]   alloc_ch_onehot;
  logic [N-1:0]        alloc_select;
  logic [N-1:0]        retire_hit;

  always_comb begin
    alloc_ch_onehot = '0;
    alloc_ch_onehot[alloc_ch] = 1'b1;
  end

  // LOWEST FREE ENTRY
  // Log-depth prefix OR over the free entries keeps the selection within the cycle.
  logic [N-1:0] free_entry;
  logic [N-1:0] free_prefix;

  assign free_entry = ~entry_valid;

  always_comb begin
    free_prefix = free_entry;
    for (int step = 1; step < N; step = step * 2) begin
      free_prefix = free_prefix | (free_prefix << step);
    end
  end

  assign alloc_select = free_entry & ~(free_prefix << 1);

  // ENTRY STORAGE
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;

    rru_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_valid & alloc_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [NUM_CH-1:0]   ch_q;
    logic [TAG_W-1:0]    tag_q;
    logic [DBANK_W-1:0]  dbank_q;
    logic [ROW_W-1:0]    row_q;
    logic [BURST_W-1:0]  burst_q;
    logic                write_q;

    always_ff @(posedge entry_clk) begin
      ch_q    <= alloc_ch_onehot;
      tag_q   <= alloc_tag;
      dbank_q <= alloc_dbank;
      row_q   <= alloc_row;
      burst_q <= alloc_burst;
      write_q <= alloc_write;
    end

    assign entry_ch[i]    = ch_q;
    assign entry_tag[i]   = tag_q;
    assign entry_dbank[i] = dbank_q;
    assign entry_row[i]   = row_q;
    assign entry_burst[i] = burst_q;
    assign entry_write[i] = write_q;

    // Retire match
    logic [TAG_W-1:0] own_tag;
    logic             own_valid;

    always_comb begin
      own_tag   = '0;
      own_valid = 1'b0;
      for (int k = 0; k < NUM_CH; k++) begin
        own_tag   = own_tag | ({TAG_W{entry_ch[i][k]}} & ret_tag_q[k]);
        own_valid = own_valid | (entry_ch[i][k] & ret_valid_q[k]);
      end
    end

    assign retire_hit[i] = entry_valid[i] & own_valid & (own_tag == entry_tag[i]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[i] <= 1'b0;
      else
        entry_valid[i] <= (entry_valid[i] & ~retire_hit[i]) | (alloc_valid & alloc_select[i]);
    end
  end

  // FREED COUNT
  // A channel retires at most one entry a cycle, so the count is the number of channels that hit.
  logic [NUM_CH-1:0] channel_hit;
  logic [3:0]        freed_next;

  always_comb begin
    channel_hit = '0;
    for (int i = 0; i < N; i++)
      channel_hit = channel_hit | ({NUM_CH{retire_hit[i]}} & entry_ch[i]);
  end

  always_comb begin
    freed_next = '0;
    for (int k = 0; k < NUM_CH; k++)
      freed_next = freed_next + {3'b000, channel_hit[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      freed <= '0;
    else
      freed <= freed_next;
  end

  // OPEN-ROW MAP
  // One bit per channel and DRAM bank: a row of that DRAM bank that hashes to this bank is open. A row without
  // its PRECHARGE may stay open for as long as the decoder likes, so its ACTIVATE is kept here and not in an entry.
  localparam int OPEN_W = CH_W + DBANK_W;

  logic [(1 << OPEN_W)-1:0] row_open;
  logic [OPEN_W-1:0]        open_index;
  logic [OPEN_W-1:0]        query_index;
  logic                     open_query;

  assign open_index  = {alloc_ch, alloc_dbank};
  assign query_index = query_key[KEY_W-1 -: OPEN_W];

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_open <= '0;
    else if (row_opened || row_closed)
      row_open[open_index] <= row_opened;
  end

  assign open_query = query_activate_only & row_open[query_index];

  // HOLD QUERY
  logic [NUM_CH-1:0]  query_ch_onehot;
  logic [N-1:0]       entry_query;

  always_comb begin
    query_ch_onehot = '0;
    query_ch_onehot[query_key[KEY_W-1 -: CH_W]] = 1'b1;
  end

  for (genvar i = 0; i < N; i++) begin : g_query
    assign entry_query[i] = entry_valid[i]
                          & (|(entry_ch[i] & query_ch_onehot))
                          & (entry_dbank[i] == query_key[ROW_W +: DBANK_W])
                          & (entry_row[i] == query_key[ROW_W-1:0])
                          & (query_activate_only | (entry_write[i] & (entry_burst[i] == query_burst)));
  end

  assign query_match = (|entry_query) | open_query;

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
    if (reset_seen && rst_n && alloc_valid)
      assert (|free_entry)
        else $error("tracker: allocation with no free entry");
  end
`endif

endmodule

// Return crossbar: an AND-OR bus per channel from the banks' results, then the xreq output registers.
module rru_ret_xbar
  import rru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,     // port reset, for xreq_valid
  input  logic                                  running,
  input  logic                                  running_north, // running one edge later, for xreq_valid

  // RESULTS FROM THE BANKS
  input  logic [NUM_BANKS-1:0]                  lkr_valid,
  input  logic [NUM_BANKS-1:0][CH_W-1:0]        lkr_ch,
  input  logic [NUM_BANKS-1:0][XREQ_W-1:0]      lkr_data,

  // TRANSLATED REQUESTS, NORTH BAND
  output logic [NUM_CH-1:0]                     xreq_valid,
  output logic [NUM_CH*XREQ_W-1:0]              xreq_data
);
  // CHANNEL SELECT
  // Every bank has the same latency and a port wins at most once a cycle, so at most one bank hits a channel.
  logic [NUM_CH-1:0][NUM_BANKS-1:0] hit;

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        hit[c][b] = lkr_valid[b] && lkr_ch[b] == CH_W'(c);
    end
  end

  // S7, CENTRE CHANNEL
  logic [NUM_CH-1:0]             s7_valid;
  logic [NUM_CH-1:0][XREQ_W-1:0] s7_data;

  always_ff @(posedge clk) begin
    if (!running)
      s7_valid <= '0;
    else begin
      for (int c = 0; c < NUM_CH; c++)
        s7_valid[c] <= hit[c] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CH; c++) begin
      logic [XREQ_W-1:0] bus;

      bus = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        bus |= hit[c][b] ? lkr_data[b] : '0;
      s7_data[c] <= bus;
    end
  end

  // S8, NORTH BAND
  always_ff @(posedge clk) begin
    if (!rst_n)
      xreq_valid <= '0;
    else
      xreq_valid <= s7_valid & {NUM_CH{running_north}};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CH; c++)
      xreq_data[c*XREQ_W +: XREQ_W] <= s7_data[c];
  end
endmodule

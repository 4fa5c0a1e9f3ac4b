// Weak-row remap and refresh unit of one quadrant: eight remap banks, crossbars, refresh and pass-through.
module rru_top
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out,

  // REQUEST PORTS, SOUTH
  input  logic [NUM_CH-1:0]             req_valid,
  output logic [NUM_CH-1:0]             req_ready,
  input  logic [NUM_CH*REQ_W-1:0]       req_data,
  input  logic [NUM_CH-1:0]             ret_valid,
  input  logic [NUM_CH*TAG_W-1:0]       ret_tag,

  // PASS-THROUGH
  input  logic [511:0]                  pt_in,
  output logic [511:0]                  pt_out,

  // TRANSLATED REQUESTS, NORTH
  output logic [NUM_CH-1:0]             xreq_valid,
  output logic [NUM_CH*XREQ_W-1:0]      xreq_data,

  // REFRESH COMMANDS, NORTH
  output logic [NUM_CH-1:0]             ref_valid,
  output logic [NUM_CH*REF_W-1:0]       ref_data,

  // MIGRATION BUS, NORTH
  output logic                          mig_out_valid,
  input  logic                          mig_out_ready,
  output logic [MIG_CMD_W-1:0]          mig_out_cmd,
  output logic [MIG_DATA_W-1:0]         mig_out_data,
  input  logic                          mig_in_valid,
  input  logic [MIG_TAG_W-1:0]          mig_in_tag,
  input  logic [MIG_DATA_W-1:0]         mig_in_data
);
  // RESET
  // The port's own reset clears the output valids and req_ready; this registered copy resets the rest and the banks.
  // The north band gets copies of its own of rst_n_q and running, so that no gate that combines one of them with
  // rst_n is shared between the north and south bands. A shared gate took the reset's north paths through the
  // south band (routed timing: -204 ps at SS). running_north lags running by one edge, which cannot be seen
  // because rst_n is low for at least four edges and no request is accepted before running rises.
  // Each band's raw reset also has a buffer of its own at the input, so that even the inverter of rst_n is not
  // shared between the bands; one shared inverter in the south band still took the north paths there (-96 ps).
  // The banks take their reset from a copy whose net reaches only their eight pins. On the shared net the channel
  // mask's reset loads put u_bank3's rst_n 42 ps past its 600 ps budget (port budgets, routed top at SS).
  logic rst_n_q;
  logic rst_n_q_north;
  logic rst_n_q_banks;
  logic running_north;
  logic rst_n_north;
  logic rst_n_south;

  rru_reset_buffer u_reset_north (
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_north)
  );

  rru_reset_buffer u_reset_south (
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_south)
  );

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    rst_n_q_north <= rst_n;
    rst_n_q_banks <= rst_n;
  end

  // INTERNAL BUSES
  logic                                  running;
  logic                                  enabled;
  logic [NUM_CH-1:0]                     port_open;
  logic [15:0]                           std_interval;
  logic [15:0]                           relaxed_interval;
  logic [NUM_CH-1:0]                     channel_relaxed;

  // Only port 0's register is decoded by the configuration.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_CH-1:0]                     s0_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_CH-1:0][REQ_W-1:0]          s0_data;
  logic [NUM_CH-1:0][LKQ_W-1:0]          hashed_slot;
  logic [NUM_CH-1:0][NUM_BANKS-1:0]      hashed_bank;
  logic [NUM_CH-1:0]                     hashed_needs_credit;
  logic [NUM_CH-1:0]                     hashed_two_slot;
  logic [NUM_CH-1:0]                     hashed_activate;
  logic [NUM_CH-1:0]                     hashed_write;

  logic [NUM_CH-1:0]                     pop;
  logic [NUM_CH-1:0]                     head_valid;
  logic [NUM_CH-1:0][LKQ_W-1:0]          head_slot;
  logic [NUM_CH-1:0][NUM_BANKS-1:0]      head_bank;
  logic [NUM_CH-1:0]                     head_needs_credit;
  logic [NUM_CH-1:0]                     head_two_slot;
  logic [NUM_CH-1:0]                     head_activate;
  logic [NUM_CH-1:0]                     head_write;

  logic [NUM_CH-1:0]                     ret_valid_south;
  logic [NUM_CH*TAG_W-1:0]               ret_tag_south;
  logic [NUM_CH-1:0]                     ret_valid_centre;
  logic [NUM_CH*TAG_W-1:0]               ret_tag_centre;

  logic [NUM_BANKS-1:0]                  lkq_valid;
  logic [NUM_BANKS-1:0][LKQ_W-1:0]       lkq_data;
  logic [NUM_BANKS-1:0]                  lkr_valid;
  logic [NUM_BANKS-1:0][CH_W-1:0]        lkr_ch;
  logic [NUM_BANKS-1:0][XREQ_W-1:0]      lkr_data;
  logic [NUM_BANKS-1:0][3:0]             trk_freed;
  logic [NUM_BANKS-1:0][HOLD_W-1:0]      hold_key;
  logic [NUM_BANKS-1:0]                  bank_ready;

  logic [NUM_BANKS-1:0]                  bank_mig_valid;
  logic [NUM_BANKS-1:0][MIG_BANK_CMD_W-1:0] bank_mig_cmd;
  logic [NUM_BANKS-1:0][MIG_DATA_W-1:0]  bank_mig_data;
  logic [NUM_BANKS-1:0]                  bank_mig_grant;
  logic [NUM_BANKS-1:0]                  bank_mig_in_valid;
  logic [MIG_TAG_W-1:0]                  bank_mig_in_tag;
  logic [MIG_DATA_W-1:0]                 bank_mig_in_data;

  // CHANNELS
  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
    rru_req_port #(
      .CHANNEL (c)
    ) u_req_port (
      .clk               (clk),
      .rst_n             (rst_n_south),
      .rst_n_q           (rst_n_q),
      .scan_en           (scan_en),
      .open              (port_open[c]),
      .req_valid         (req_valid[c]),
      .req_ready         (req_ready[c]),
      .req_data          (req_data[c*REQ_W +: REQ_W]),
      .ret_valid         (ret_valid[c]),
      .ret_tag           (ret_tag[c*TAG_W +: TAG_W]),
      .s0_valid          (s0_valid[c]),
      .s0_data           (s0_data[c]),
      .in_slot           (hashed_slot[c]),
      .in_bank           (hashed_bank[c]),
      .in_needs_credit   (hashed_needs_credit[c]),
      .in_two_slot       (hashed_two_slot[c]),
      .in_activate       (hashed_activate[c]),
      .in_write          (hashed_write[c]),
      .pop               (pop[c]),
      .head_valid        (head_valid[c]),
      .head_slot         (head_slot[c]),
      .head_bank         (head_bank[c]),
      .head_needs_credit (head_needs_credit[c]),
      .head_two_slot     (head_two_slot[c]),
      .head_activate     (head_activate[c]),
      .head_write        (head_write[c]),
      .ret_valid_q       (ret_valid_south[c]),
      .ret_tag_q         (ret_tag_south[c*TAG_W +: TAG_W])
    );

    rru_hash #(
      .CHANNEL (c)
    ) u_hash (
      .req          (s0_data[c]),
      .enabled      (enabled),
      .slot         (hashed_slot[c]),
      .bank         (hashed_bank[c]),
      .needs_credit (hashed_needs_credit[c]),
      .two_slot     (hashed_two_slot[c]),
      .is_activate  (hashed_activate[c]),
      .is_write     (hashed_write[c])
    );

    rru_refresh u_refresh (
      .clk              (clk),
      .rst_n            (rst_n_north),
      .rst_n_q          (rst_n_q_north),
      .std_interval     (std_interval),
      .relaxed_interval (relaxed_interval),
      .relaxed_enable   (channel_relaxed[c]),
      .ref_valid        (ref_valid[c]),
      .ref_data         (ref_data[c*REF_W +: REF_W])
    );
  end

  // CONFIGURATION
  rru_cfg u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .s0_valid         (s0_valid[0]),
    .s0_data          (s0_data[0]),
    .bank_ready       (bank_ready),
    .running          (running),
    .enabled          (enabled),
    .port_open        (port_open),
    .std_interval     (std_interval),
    .relaxed_interval (relaxed_interval),
    .channel_relaxed  (channel_relaxed)
  );

  always_ff @(posedge clk) begin
    running_north <= running;
  end

  // REQUEST CROSSBAR
  rru_req_xbar u_req_xbar (
    .clk               (clk),
    .rst_n_q           (rst_n_q),
    .running           (running),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_bank         (head_bank),
    .head_needs_credit (head_needs_credit),
    .head_two_slot     (head_two_slot),
    .head_activate     (head_activate),
    .head_write        (head_write),
    .pop               (pop),
    .lkq_valid         (lkq_valid),
    .lkq_data          (lkq_data),
    .hold_key          (hold_key),
    .trk_freed         (trk_freed),
    .ret_valid_south   (ret_valid_south),
    .ret_tag_south     (ret_tag_south),
    .ret_valid         (ret_valid_centre),
    .ret_tag           (ret_tag_centre)
  );

  // RETURN CROSSBAR
  rru_ret_xbar u_ret_xbar (
    .clk           (clk),
    .rst_n         (rst_n_north),
    .running       (running),
    .running_north (running_north),
    .lkr_valid     (lkr_valid),
    .lkr_ch        (lkr_ch),
    .lkr_data      (lkr_data),
    .xreq_valid    (xreq_valid),
    .xreq_data     (xreq_data)
  );

  // MIGRATION HUB
  rru_mig_hub u_mig_hub (
    .clk            (clk),
    .rst_n          (rst_n_north),
    .rst_n_q        (rst_n_q),
    .running        (running),
    .running_north  (running_north),
    .bank_out_valid (bank_mig_valid),
    .bank_out_cmd   (bank_mig_cmd),
    .bank_out_data  (bank_mig_data),
    .bank_grant     (bank_mig_grant),
    .bank_in_valid  (bank_mig_in_valid),
    .bank_in_tag    (bank_mig_in_tag),
    .bank_in_data   (bank_mig_in_data),
    .mig_out_valid  (mig_out_valid),
    .mig_out_ready  (mig_out_ready),
    .mig_out_cmd    (mig_out_cmd),
    .mig_out_data   (mig_out_data),
    .mig_in_valid   (mig_in_valid),
    .mig_in_tag     (mig_in_tag),
    .mig_in_data    (mig_in_data)
  );

  // PASS-THROUGH
  rru_pt_station u_pt_station (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // REMAP BANKS
  // Banks 0 to 3 form the north row and 4 to 7 the south row.
  rru_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lkq_valid     (lkq_valid[0]),
    .lkq_data      (lkq_data[0]),
    .lkr_valid     (lkr_valid[0]),
    .lkr_ch        (lkr_ch[0]),
    .lkr_data      (lkr_data[0]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[0]),
    .hold_key      (hold_key[0]),
    .mig_out_valid (bank_mig_valid[0]),
    .mig_out_cmd   (bank_mig_cmd[0]),
    .mig_out_data  (bank_mig_data[0]),
    .mig_grant     (bank_mig_grant[0]),
    .mig_in_valid  (bank_mig_in_valid[0]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[0])
  );

  rru_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lkq_valid     (lkq_valid[1]),
    .lkq_data      (lkq_data[1]),
    .lkr_valid     (lkr_valid[1]),
    .lkr_ch        (lkr_ch[1]),
    .lkr_data      (lkr_data[1]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[1]),
    .hold_key      (hold_key[1]),
    .mig_out_valid (bank_mig_valid[1]),
    .mig_out_cmd   (bank_mig_cmd[1]),
    .mig_out_data  (bank_mig_data[1]),
    .mig_grant     (bank_mig_grant[1]),
    .mig_in_valid  (bank_mig_in_valid[1]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[1])
  );

  rru_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lkq_valid     (lkq_valid[2]),
    .lkq_data      (lkq_data[2]),
    .lkr_valid     (lkr_valid[2]),
    .lkr_ch        (lkr_ch[2]),
    .lkr_data      (lkr_data[2]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[2]),
    .hold_key      (hold_key[2]),
    .mig_out_valid (bank_mig_valid[2]),
    .mig_out_cmd   (bank_mig_cmd[2]),
    .mig_out_data  (bank_mig_data[2]),
    .mig_grant     (bank_mig_grant[2]),
    .mig_in_valid  (bank_mig_in_valid[2]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[2])
  );

  rru_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lkq_valid     (lkq_valid[3]),
    .lkq_data      (lkq_data[3]),
    .lkr_valid     (lkr_valid[3]),
    .lkr_ch        (lkr_ch[3]),
    .lkr_data      (lkr_data[3]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[3]),
    .hold_key      (hold_key[3]),
    .mig_out_valid (bank_mig_valid[3]),
    .mig_out_cmd   (bank_mig_cmd[3]),
    .mig_out_data  (bank_mig_data[3]),
    .mig_grant     (bank_mig_grant[3]),
    .mig_in_valid  (bank_mig_in_valid[3]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[3])
  );

  rru_bank u_bank4 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .lkq_valid     (lkq_valid[4]),
    .lkq_data      (lkq_data[4]),
    .lkr_valid     (lkr_valid[4]),
    .lkr_ch        (lkr_ch[4]),
    .lkr_data      (lkr_data[4]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[4]),
    .hold_key      (hold_key[4]),
    .mig_out_valid (bank_mig_valid[4]),
    .mig_out_cmd   (bank_mig_cmd[4]),
    .mig_out_data  (bank_mig_data[4]),
    .mig_grant     (bank_mig_grant[4]),
    .mig_in_valid  (bank_mig_in_valid[4]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[4])
  );

  rru_bank u_bank5 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .lkq_valid     (lkq_valid[5]),
    .lkq_data      (lkq_data[5]),
    .lkr_valid     (lkr_valid[5]),
    .lkr_ch        (lkr_ch[5]),
    .lkr_data      (lkr_data[5]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[5]),
    .hold_key      (hold_key[5]),
    .mig_out_valid (bank_mig_valid[5]),
    .mig_out_cmd   (bank_mig_cmd[5]),
    .mig_out_data  (bank_mig_data[5]),
    .mig_grant     (bank_mig_grant[5]),
    .mig_in_valid  (bank_mig_in_valid[5]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[5])
  );

  rru_bank u_bank6 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .lkq_valid     (lkq_valid[6]),
    .lkq_data      (lkq_data[6]),
    .lkr_valid     (lkr_valid[6]),
    .lkr_ch        (lkr_ch[6]),
    .lkr_data      (lkr_data[6]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[6]),
    .hold_key      (hold_key[6]),
    .mig_out_valid (bank_mig_valid[6]),
    .mig_out_cmd   (bank_mig_cmd[6]),
    .mig_out_data  (bank_mig_data[6]),
    .mig_grant     (bank_mig_grant[6]),
    .mig_in_valid  (bank_mig_in_valid[6]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[6])
  );

  rru_bank u_bank7 (
    .clk           (clk),
    .rst_n         (rst_n_q_banks),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .lkq_valid     (lkq_valid[7]),
    .lkq_data      (lkq_data[7]),
    .lkr_valid     (lkr_valid[7]),
    .lkr_ch        (lkr_ch[7]),
    .lkr_data      (lkr_data[7]),
    .ret_valid     (ret_valid_centre),
    .ret_tag       (ret_tag_centre),
    .trk_freed     (trk_freed[7]),
    .hold_key      (hold_key[7]),
    .mig_out_valid (bank_mig_valid[7]),
    .mig_out_cmd   (bank_mig_cmd[7]),
    .mig_out_data  (bank_mig_data[7]),
    .mig_grant     (bank_mig_grant[7]),
    .mig_in_valid  (bank_mig_in_valid[7]),
    .mig_in_tag    (bank_mig_in_tag),
    .mig_in_data   (bank_mig_in_data),
    .bank_ready    (bank_ready[7])
  );
endmodule

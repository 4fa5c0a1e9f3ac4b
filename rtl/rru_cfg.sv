// Configuration beside port 0: REFRESH and ENABLE, the refresh settings, and the opening of the ports after reset.
module rru_cfg
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,         // port reset, for running
  input  logic                  rst_n_q,
  input  logic                  scan_en,

  // PORT 0 REGISTER
  input  logic                  s0_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_W-1:0]      s0_data,
  // verilator lint_on UNUSEDSIGNAL

  // BANKS
  input  logic [NUM_BANKS-1:0]  bank_ready,

  output logic                  running,
  output logic                  enabled,
  output logic [NUM_CH-1:0]     port_open,
  output logic [15:0]           std_interval,
  output logic [15:0]           relaxed_interval,
  output logic [NUM_CH-1:0]     channel_relaxed    // relaxed enable of each channel's rest counter
);
  // DECODE
  logic [OP_W-1:0] op;
  logic [2:0]      cmd;
  logic            refresh_write;
  logic            settings_write;
  logic            mask_write;
  logic            enable_write;

  assign op             = s0_data[REQ_OP_HI -: OP_W];
  assign cmd            = s0_data[36:34];
  assign refresh_write  = s0_valid && op == OP_CONFIG && cmd == CMD_REFRESH;
  assign settings_write = refresh_write && !s0_data[0];
  assign mask_write     = refresh_write && s0_data[0];
  assign enable_write   = s0_valid && op == OP_CONFIG && cmd == CMD_ENABLE;

  // REFRESH SETTINGS
  // An interval below 2 is stored as 2.
  logic        settings_clk;
  logic        relaxed_enable;
  logic [15:0] std_in;
  logic [15:0] relaxed_in;

  assign std_in     = s0_data[32:17] < 16'd2 ? 16'd2 : s0_data[32:17];
  assign relaxed_in = s0_data[16:1] < 16'd2 ? 16'd2 : s0_data[16:1];

  rru_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_write || !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n_q) begin
      std_interval     <= STD_INTERVAL_RESET;
      relaxed_interval <= STD_INTERVAL_RESET;
      relaxed_enable   <= 1'b0;
    end else begin
      std_interval     <= std_in;
      relaxed_interval <= relaxed_in;
      relaxed_enable   <= s0_data[33];
    end
  end

  // CHANNEL MASK
  // A channel whose bit is clear refreshes its whole array at the standard interval.
  logic [NUM_CH-1:0] channel_mask;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      channel_mask <= '1;
    else if (mask_write)
      channel_mask <= s0_data[NUM_CH:1];
  end

  assign channel_relaxed = {NUM_CH{relaxed_enable}} & channel_mask;

  // ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      enabled <= 1'b0;
    else if (enable_write)
      enabled <= 1'b1;
  end

  // RUNNING
  // A bank's ready counts only after it has been seen low since the reset, so a stale ready never opens the ports.
  logic [NUM_BANKS-1:0] bank_ready_q;
  logic [NUM_BANKS-1:0] seen_low;

  always_ff @(posedge clk) begin
    bank_ready_q <= bank_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= '0;
      running  <= 1'b0;
    end else begin
      seen_low <= seen_low | ~bank_ready_q;
      if ((seen_low & bank_ready_q) == '1)
        running <= 1'b1;
    end
  end

  // Port 0 opens with the banks, the others with ENABLE.
  assign port_open = {{(NUM_CH-1){running && enabled}}, running};
endmodule

// Refresh scheduler of one channel: the spare region at the standard interval, the rest at the relaxed one.
module rru_refresh
  import rru_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,             // port reset, for ref_valid
  input  logic               rst_n_q,
  input  logic [15:0]        std_interval,
  input  logic [15:0]        relaxed_interval,
  input  logic               relaxed_enable,

  output logic               ref_valid,
  output logic [REF_W-1:0]   ref_data
);
  // Each counter is loaded with the interval at its command and fires when it reaches 1, so commands are exactly
  // one interval apart and a new interval is taken at the next command.

  // SPARE REGION
  logic [15:0]        spare_count;
  logic [DBANK_W-1:0] spare_bank;
  logic               spare_due;

  assign spare_due = spare_count == 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spare_count <= STD_INTERVAL_RESET;
      spare_bank  <= '0;
    end else if (spare_due) begin
      spare_count <= std_interval;
      spare_bank  <= spare_bank + DBANK_W'(1);
    end else begin
      spare_count <= spare_count - 16'd1;
    end
  end

  // REST OF THE ARRAY
  // A nominal time that meets a spare command goes out one cycle later, but the count runs on from the nominal time.
  logic [15:0]        rest_count;
  logic [DBANK_W-1:0] rest_bank;
  logic               rest_due;
  logic               rest_late;
  logic               rest_issue;

  assign rest_due   = rest_count == 16'd1;
  assign rest_issue = !spare_due && (rest_due || rest_late);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rest_count <= STD_INTERVAL_RESET;
      rest_late  <= 1'b0;
    end else begin
      if (rest_due)
        rest_count <= relaxed_enable ? relaxed_interval : std_interval;
      else
        rest_count <= rest_count - 16'd1;
      rest_late <= rest_due && spare_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      rest_bank <= '0;
    else if (rest_issue)
      rest_bank <= rest_bank + DBANK_W'(1);
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      ref_valid <= 1'b0;
    else
      ref_valid <= rst_n_q && (spare_due || rest_issue);
  end

  always_ff @(posedge clk) begin
    if (spare_due)
      ref_data <= {1'b1, spare_bank};
    else if (rest_issue)
      ref_data <= {1'b0, rest_bank};
  end
endmodule

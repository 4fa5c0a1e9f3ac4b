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
endmodule

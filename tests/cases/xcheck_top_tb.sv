// Reset of rru_top from an all-X start, with the control outputs checked for X and Z at every edge.
`timescale 1ns/1ps
module xcheck_top_tb;
  import rru_pkg::*;

  localparam int RESET_EDGES = 8;
  localparam int IDLE_EDGES  = 400;

  // DUT PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = '0;
  logic [15:0]              scan_out;
  logic [NUM_CH-1:0]        req_valid = '0;
  logic [NUM_CH-1:0]        req_ready;
  logic [NUM_CH*REQ_W-1:0]  req_data = '0;
  logic [NUM_CH-1:0]        ret_valid = '0;
  logic [NUM_CH*TAG_W-1:0]  ret_tag = '0;
  logic [511:0]             pt_in = '0;
  logic [511:0]             pt_out;
  logic [NUM_CH-1:0]        xreq_valid;
  logic [NUM_CH*XREQ_W-1:0] xreq_data;
  logic [NUM_CH-1:0]        ref_valid;
  logic [NUM_CH*REF_W-1:0]  ref_data;
  logic                     mig_out_valid;
  logic                     mig_out_ready = 1'b0;
  logic [MIG_CMD_W-1:0]     mig_out_cmd;
  logic [MIG_DATA_W-1:0]    mig_out_data;
  logic                     mig_in_valid = 1'b0;
  logic [MIG_TAG_W-1:0]     mig_in_tag = '0;
  logic [MIG_DATA_W-1:0]    mig_in_data = '0;

  rru_top dut (.*);

  // CONTROL OUTPUTS
  logic [3*NUM_CH:0] control;
  assign control = {req_ready, xreq_valid, ref_valid, mig_out_valid};

  initial begin
    int unknown;
    int ready_edge;

    unknown = 0;
    ready_edge = -1;
    // rst_n is low at edge 0, so the outputs seen after edge e are those sampled at edge e + 1.
    for (int edge_number = 0; edge_number < RESET_EDGES + IDLE_EDGES; edge_number++) begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
      if (edge_number == RESET_EDGES - 1) rst_n = 1'b1;
      if ($isunknown(control)) begin
        if (unknown < 5)
          $display("edge %0d: req_ready %b xreq_valid %b ref_valid %b mig_out_valid %b", edge_number + 1,
                   req_ready, xreq_valid, ref_valid, mig_out_valid);
        unknown++;
      end
      if (ready_edge < 0 && req_ready[0] === 1'b1) ready_edge = edge_number + 1;
    end

    $display("req_ready[0] first high at edge %0d", ready_edge);
    if (unknown != 0)
      $error("xcheck rru_top: FAIL, control outputs unknown at %0d edges", unknown);
    else
      $display("xcheck rru_top: PASS, %0d edges", RESET_EDGES + IDLE_EDGES);
    $finish;
  end
endmodule

// Reset of rru_bank from an all-X start, with the control outputs checked for X and Z at every edge.
`timescale 1ns/1ps
module xcheck_bank_tb;
  import rru_pkg::*;

  localparam int RESET_EDGES = 8;
  localparam int IDLE_EDGES  = 400;
  // The partition registers rst_n at its pin like every other input, so its outputs are checked one edge later.
  localparam int FIRST_CHECKED = 2;

  // DUT PORTS
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [1:0]                scan_in = '0;
  logic [1:0]                scan_out;
  logic                      lkq_valid = 1'b0;
  logic [LKQ_W-1:0]          lkq_data = '0;
  logic                      lkr_valid;
  logic [CH_W-1:0]           lkr_ch;
  logic [XREQ_W-1:0]         lkr_data;
  logic [NUM_CH-1:0]         ret_valid = '0;
  logic [NUM_CH*TAG_W-1:0]   ret_tag = '0;
  logic [3:0]                trk_freed;
  logic [HOLD_W-1:0]         hold_key;
  logic                      mig_out_valid;
  logic [MIG_BANK_CMD_W-1:0] mig_out_cmd;
  logic [MIG_DATA_W-1:0]     mig_out_data;
  logic                      mig_grant = 1'b0;
  logic                      mig_in_valid = 1'b0;
  logic [MIG_TAG_W-1:0]      mig_in_tag = '0;
  logic [MIG_DATA_W-1:0]     mig_in_data = '0;
  logic                      bank_ready;

  rru_bank dut (.*);

  // CONTROL OUTPUTS
  logic [7:0] control;
  assign control = {lkr_valid, trk_freed, hold_key[HOLD_W-1], mig_out_valid, bank_ready};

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
      if (edge_number + 1 >= FIRST_CHECKED && $isunknown(control)) begin
        if (unknown < 5)
          $display("edge %0d: lkr_valid %b trk_freed %b hold_key valid %b mig_out_valid %b bank_ready %b",
                   edge_number + 1, lkr_valid, trk_freed, hold_key[HOLD_W-1], mig_out_valid, bank_ready);
        unknown++;
      end
      if (ready_edge < 0 && bank_ready === 1'b1) ready_edge = edge_number + 1;
    end

    $display("bank_ready first high at edge %0d", ready_edge);
    if (unknown != 0)
      $error("xcheck rru_bank: FAIL, control outputs unknown at %0d edges", unknown);
    else
      $display("xcheck rru_bank: PASS, %0d edges", RESET_EDGES + IDLE_EDGES);
    $finish;
  end
endmodule

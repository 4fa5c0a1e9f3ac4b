// Request port of one channel: port register, four-entry queue with credit-based ready, and retire register.
module rru_req_port
  import rru_pkg::*;
#(
  parameter int CHANNEL = 0
)
(
  input  logic                  clk,
  input  logic                  rst_n,         // port reset, for req_ready
  input  logic                  rst_n_q,       // registered reset
  input  logic                  scan_en,
  input  logic                  open,          // port may accept

  // SOUTH
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,
  input  logic                  ret_valid,
  input  logic [TAG_W-1:0]      ret_tag,

  // PORT REGISTER TO HASH AND CONFIGURATION
  output logic                  s0_valid,
  output logic [REQ_W-1:0]      s0_data,

  // HASHED REQUEST INTO THE QUEUE
  // The channel field is the port's own and is not stored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LKQ_W-1:0]      in_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_BANKS-1:0]  in_bank,
  input  logic                  in_needs_credit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  in_two_slot,       // used by port 0 alone
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  in_activate,
  input  logic                  in_write,

  // QUEUE HEAD TO THE ARBITERS
  input  logic                  pop,
  output logic                  head_valid,
  output logic [LKQ_W-1:0]      head_slot,
  output logic [NUM_BANKS-1:0]  head_bank,
  output logic                  head_needs_credit,
  output logic                  head_two_slot,
  output logic                  head_activate,
  output logic                  head_write,

  // RETIRE, SOUTH BAND
  output logic                  ret_valid_q,
  output logic [TAG_W-1:0]      ret_tag_q
);
  localparam int STORED_W = LKQ_W - CH_W;
  localparam int ENTRY_W  = STORED_W + NUM_BANKS + 3;
  localparam logic [CH_W-1:0] CH = CH_W'(CHANNEL);

  // PORT REGISTER
  logic accept;

  assign accept = req_valid && req_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      s0_valid <= 1'b0;
    else
      s0_valid <= accept;
  end

  // The data register loads on valid and ready alone: rst_n reaches only s0_valid and req_ready, so the reset
  // input, which enters at the west edge, has no fan-out to the far ports' data registers. s0_data is read only
  // with s0_valid.
  always_ff @(posedge clk) begin
    if (req_valid && req_ready)
      s0_data <= req_data;
  end

  // QUEUE
  // Entry 0 is the head, so the arbiters see flops. A pop shifts every entry down by one.
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] valid_down;
  logic [QUEUE_DEPTH-1:0] valid_shifted;
  logic [QUEUE_DEPTH-1:0] write_hold;            // write position without a pop
  logic [QUEUE_DEPTH-1:0] write_pop;             // write position with a pop
  logic [ENTRY_W-1:0]     entry [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]     entry_in;
  logic                   queue_clk;

  assign entry_in = {in_slot[LKQ_W-1 -: OP_W], in_slot[STORED_W-OP_W-1:0], in_bank, in_needs_credit, in_activate,
                     in_write};
  assign valid_down    = valid >> 1;
  assign valid_shifted = pop ? valid_down : valid;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_hold[i] = !valid[i] && (i == 0 || valid[i-1]);
      write_pop[i]  = !valid_down[i] && (i == 0 || valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      valid <= '0;
    else if (s0_valid)
      valid <= valid_shifted | (pop ? write_pop : write_hold);
    else
      valid <= valid_shifted;
  end

  rru_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (s0_valid || valid[0]),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (s0_valid && write_pop[i])
          entry[i] <= entry_in;
        else if (i < QUEUE_DEPTH - 1)
          entry[i] <= entry[i+1];
      end else if (s0_valid && write_hold[i]) begin
        entry[i] <= entry_in;
      end
    end
  end

  // Only port 0 executes a TABLE_WRITE or COMMIT, so only it stores the second-slot mark.
  generate
    if (CHANNEL == 0) begin : g_two_slot
      logic [QUEUE_DEPTH-1:0] two_slot;

      always_ff @(posedge queue_clk) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (pop) begin
            if (s0_valid && write_pop[i])
              two_slot[i] <= in_two_slot;
            else if (i < QUEUE_DEPTH - 1)
              two_slot[i] <= two_slot[i+1];
          end else if (s0_valid && write_hold[i]) begin
            two_slot[i] <= in_two_slot;
          end
        end
      end

      assign head_two_slot = two_slot[0];
    end else begin : g_one_slot
      assign head_two_slot = 1'b0;
    end
  endgenerate

  assign head_valid = valid[0];
  assign {head_slot[LKQ_W-1 -: OP_W], head_slot[STORED_W-OP_W-1:0], head_bank, head_needs_credit, head_activate,
          head_write} = entry[0];
  assign head_slot[STORED_W-1 -: CH_W] = CH;

  // READY FROM QUEUE CREDIT
  // Pops are not counted until they show in the queue's valid bits, so the arbiters have no path to the south band.
  // Three room flags are registered beside the queue and always equal what its valid bits give; the south band picks
  // one by its own s0_valid and accept. Summed at the south band, the cone was rebuilt next to the queue and
  // req_valid ran to the centre and back (routed timing of the wide floorplan: -177 ps at SS).
  logic [QUEUE_DEPTH-1:0] valid_hold;            // valid bits after this cycle without a pop
  logic [QUEUE_DEPTH-1:0] valid_pop;             // and with one
  logic [2:0]             room;                  // room[k]: fewer than QUEUE_DEPTH - k entries are valid
  logic                   ready_next;

  function automatic logic [2:0] room_of(input logic [QUEUE_DEPTH-1:0] bits);
    logic [2:0] count;
    count = 3'($countones(bits));
    return {count < 3'(QUEUE_DEPTH - 2), count < 3'(QUEUE_DEPTH - 1), count < 3'(QUEUE_DEPTH)};
  endfunction

  assign valid_hold = s0_valid ? valid | write_hold : valid;
  assign valid_pop  = s0_valid ? valid_down | write_pop : valid_down;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      room <= '1;
    else
      room <= pop ? room_of(valid_pop) : room_of(valid_hold);
  end

  always_comb begin
    case ({s0_valid, accept})
      2'b00:   ready_next = room[0];
      2'b11:   ready_next = room[2];
      default: ready_next = room[1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= open && ready_next;
  end

  // RETIRE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      ret_valid_q <= 1'b0;
    else
      ret_valid_q <= ret_valid;
  end

  always_ff @(posedge clk) begin
    if (ret_valid)
      ret_tag_q <= ret_tag;
  end
endmodule

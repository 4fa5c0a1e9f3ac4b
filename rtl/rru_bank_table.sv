// Remap table of one bank: two set memories, read-modify-write merge and the sweep after reset.
module rru_bank_table
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // READ OF A SET FOR THE SLOT IN S3
  input  logic                  rd_valid,
  input  logic [SET_W-1:0]      rd_set,

  // WRITE OF ONE WAY, IN THE CYCLE AFTER ITS OWN READ
  // wr_slot selects the address, so the late refusal reaches only the write enables.
  input  logic                  wr_slot,
  input  logic                  wr_valid,
  input  logic [SET_W-1:0]      wr_set,
  input  logic [1:0]            wr_way,
  input  logic [31:0]           wr_word,

  // SET READ, VALID IN S4
  output logic [3:0][31:0]      ways,

  output logic                  bank_ready
);

  // SWEEP
  // bank_ready low means the sweep is running.
  logic [SET_W-1:0] sweep_set;
  logic             sweeping;

  assign sweeping = ~bank_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set  <= '0;
      bank_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (&sweep_set)
        bank_ready <= 1'b1;
    end
  end

  // ADDRESS AND ENABLES
  logic [SET_W-1:0] addr;
  logic             write_a;
  logic             write_b;
  logic             ce_a;
  logic             ce_b;
  logic             we_a;
  logic             we_b;

  assign addr    = sweeping ? sweep_set : (wr_slot ? wr_set : rd_set);
  assign write_a = wr_valid & ~wr_way[1];
  assign write_b = wr_valid & wr_way[1];
  assign we_a    = sweeping | write_a;
  assign we_b    = sweeping | write_b;
  assign ce_a    = we_a | rd_valid;
  assign ce_b    = we_b | rd_valid;

  // MERGE
  // The memories have no write mask, so the way is merged into the word read in the previous cycle.
  logic [31:0] new_way;
  logic [63:0] rd_a;
  logic [63:0] rd_b;
  logic [63:0] wd_a;
  logic [63:0] wd_b;
  logic        take_even;
  logic        take_odd;

  assign new_way   = sweeping ? 32'd0 : wr_word;
  assign take_even = sweeping | ~wr_way[0];
  assign take_odd  = sweeping | wr_way[0];

  assign wd_a = {take_odd ? new_way : rd_a[63:32], take_even ? new_way : rd_a[31:0]};
  assign wd_b = {take_odd ? new_way : rd_b[63:32], take_even ? new_way : rd_b[31:0]};

  // MEMORIES
  rru_sram_256x64 u_sram_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr),
    .wdata (wd_a),
    .rdata (rd_a)
  );

  rru_sram_256x64 u_sram_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr),
    .wdata (wd_b),
    .rdata (rd_b)
  );

  assign ways = {rd_b[63:32], rd_b[31:0], rd_a[63:32], rd_a[31:0]};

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
    if (reset_seen && rst_n)
      assert (!(wr_slot && rd_valid) && !(sweeping && (wr_slot || rd_valid)) && !(wr_valid && !wr_slot))
        else $error("table: lookup in a write slot, access during the sweep, or write outside its slot");
  end
`endif

endmodule

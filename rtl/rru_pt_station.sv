// Pass-through station: one register stage on the 512-bit bus, with no reset.
module rru_pt_station (
  input  logic         clk,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);
  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end
endmodule

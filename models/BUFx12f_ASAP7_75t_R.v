// Simulation model of the kit's buffer.
module BUFx12f_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = A;

endmodule

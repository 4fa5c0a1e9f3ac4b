// Reset buffer for one band, kept through synthesis and repair.
module rru_reset_buffer (
  input  logic rst_n_in,
  output logic rst_n_out
);

  BUFx12f_ASAP7_75t_R u_buffer (
    .A (rst_n_in),
    .Y (rst_n_out)
  );

endmodule

module kowhai_reset_mux (
  input  logic functional_reset_n,
  input  logic test_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  // a kit cell, so that synthesis can't fold the bypass into the reset logic
  sg13g2_mux2_2 u_cell (
    .A0(functional_reset_n),
    .A1(test_reset_n),
    .S(test_mode),
    .X(reset_n)
  );

endmodule

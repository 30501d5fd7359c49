module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  kowhai_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // in test mode the pad drives the reset directly, so that scan controls it
  kowhai_reset_mux u_bypass (
    .functional_reset_n(released),
    .test_reset_n(rst_n_in),
    .test_mode(test_mode),
    .reset_n(rst_n_out)
  );

endmodule

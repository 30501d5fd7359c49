module kowhai_pad_out16 (
  input  logic c2p,
  output wire pad
);

  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(c2p)
  );

endmodule

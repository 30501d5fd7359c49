module kowhai_pad_out4 (
  input  logic c2p,
  output wire pad
);

  sg13g2_IOPadOut4mA u_cell (
    .pad(pad),
    .c2p(c2p)
  );

endmodule

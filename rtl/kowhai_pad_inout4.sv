module kowhai_pad_inout4 (
  input  logic c2p,
  input  logic c2p_en,
  output logic p2c,
  inout  wire pad
);

  sg13g2_IOPadInOut4mA u_cell (
    .pad(pad),
    .c2p(c2p),
    .c2p_en(c2p_en),
    .p2c(p2c)
  );

endmodule

module rmii_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic refclk,
  output logic rmii_sample,
  output logic rmii_launch
);

  // Synthesis must not merge the four dividers, because each sits beside the pads of its side.
  (* keep *) logic div_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  kowhai_clock_buffer u_refclk_buffer (
    .clk(div_q),
    .clk_out(refclk)
  );

  assign rmii_sample = ~div_q;
  assign rmii_launch = div_q;

endmodule

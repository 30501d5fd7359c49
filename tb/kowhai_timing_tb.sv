`timescale 1ns / 1ps

module rmii_reference_checks #(
  parameter string SIDE = "w"
) (
  input logic clk,
  input logic rst_n,
  input logic refclk,
  input logic rmii_sample,
  input logic rmii_launch
);

  // The first edge after reset release samples with no reference edge behind
  // it, so both relations are checked from the third edge on.
  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  // rmii_sample is high in the core cycle that ends at edge k exactly when the
  // reference rose at edge k - 2, one reference period before
  sample_phase: assert property ($past(rst_n, 2) |-> rmii_sample == ($past(refclk, 1) && !$past(refclk, 2)))
    else $error("side %s: rmii_sample %s", SIDE, $sampled(rmii_sample) ? "high with no rising reference edge one period before"
                                                 : "low one reference period after a rising edge");

  // rmii_launch is high in the core cycle that ends at edge k exactly when the
  // reference rose at edge k - 1, half a reference period before
  launch_phase: assert property ($past(rst_n, 2) |-> rmii_launch == (refclk && !$past(refclk, 1)))
    else $error("side %s: rmii_launch %s", SIDE, $sampled(rmii_launch) ? "high with no rising reference edge half a period before"
                                                 : "low half a reference period after a rising edge");

endmodule

module rmii_port_checks #(
  parameter int PORT = 0
) (
  input logic       receive_clk,
  input logic       transmit_clk,
  input logic       rst_n,
  input logic       rmii_sample,
  input logic       rmii_launch,
  input logic [1:0] rmii_rxd,
  input logic       rmii_crs_dv,
  input logic       rmii_rx_er,
  input logic [1:0] rxd_sample,
  input logic       crs_sample,
  input logic       error_sample,
  input logic [1:0] rmii_txd,
  input logic       rmii_tx_en
);

  int loads;
  int launches;

  // receive registers
  receive_strobe: assert property (@(posedge receive_clk) disable iff (!rst_n)
      $changed({rxd_sample, crs_sample, error_sample}) |-> $past(rmii_sample))
    else $error("port %0d: receive registers changed to %b with rmii_sample low", PORT,
                $sampled({rxd_sample, crs_sample, error_sample}));

  receive_data: assert property (@(posedge receive_clk) disable iff (!rst_n)
      $past(rst_n) && $past(rmii_sample) |-> {rxd_sample, crs_sample, error_sample}
                                             == $past({rmii_rxd, rmii_crs_dv, rmii_rx_er}))
    else $error("port %0d: receive registers took %b, not the pins, on a sample edge", PORT,
                $sampled({rxd_sample, crs_sample, error_sample}));

  // transmit registers
  transmit_strobe: assert property (@(posedge transmit_clk) disable iff (!rst_n)
      $changed({rmii_txd, rmii_tx_en}) |-> $past(rmii_launch))
    else $error("port %0d: transmit registers changed to %b with rmii_launch low", PORT, $sampled({rmii_txd, rmii_tx_en}));

  // activity
  always @(posedge receive_clk)
    if (rst_n && rmii_sample && rmii_crs_dv)
      loads++;

  always @(posedge transmit_clk)
    if (rst_n && rmii_launch && rmii_tx_en)
      launches++;

  final
    $display("TIMING port %0d: %0d carrier samples, %0d transmit launches", PORT, loads, launches);

endmodule

module kowhai_timing_tb;

  kowhai_tb bench ();

`define KOWHAI_REFERENCE(side) \
  rmii_reference_checks #(.SIDE(`"side`")) reference_``side ( \
    .clk(bench.dut.u_core.u_rmii_div_``side.clk), \
    .rst_n(bench.dut.u_core.u_rmii_div_``side.rst_n), \
    .refclk(bench.dut.u_core.u_rmii_div_``side.refclk), \
    .rmii_sample(bench.dut.u_core.u_rmii_div_``side.rmii_sample), \
    .rmii_launch(bench.dut.u_core.u_rmii_div_``side.rmii_launch) \
  );

  `KOWHAI_REFERENCE(w)
  `KOWHAI_REFERENCE(e)
  `KOWHAI_REFERENCE(n5)
  `KOWHAI_REFERENCE(n6)

`undef KOWHAI_REFERENCE

`define KOWHAI_PORT(n, side) \
  rmii_port_checks #(.PORT(n)) port``n ( \
    .receive_clk(bench.dut.u_core.u_rx_port``n.u_receiver.clk), \
    .transmit_clk(bench.dut.u_core.u_tx_port``n.u_transmitter.output_clk), \
    .rst_n(bench.dut.u_core.u_rx_port``n.u_receiver.rst_n), \
    .rmii_sample(bench.dut.u_core.u_rmii_div_``side.rmii_sample), \
    .rmii_launch(bench.dut.u_core.u_rmii_div_``side.rmii_launch), \
    .rmii_rxd(bench.dut.u_core.u_rx_port``n.u_receiver.rmii_rxd), \
    .rmii_crs_dv(bench.dut.u_core.u_rx_port``n.u_receiver.rmii_crs_dv), \
    .rmii_rx_er(bench.dut.u_core.u_rx_port``n.u_receiver.rmii_rx_er), \
    .rxd_sample(bench.dut.u_core.u_rx_port``n.u_receiver.rxd_sample), \
    .crs_sample(bench.dut.u_core.u_rx_port``n.u_receiver.crs_sample), \
    .error_sample(bench.dut.u_core.u_rx_port``n.u_receiver.error_sample), \
    .rmii_txd(bench.dut.u_core.u_tx_port``n.u_transmitter.rmii_txd), \
    .rmii_tx_en(bench.dut.u_core.u_tx_port``n.u_transmitter.rmii_tx_en) \
  );

  `KOWHAI_PORT(0, w)
  `KOWHAI_PORT(1, w)
  `KOWHAI_PORT(2, w)
  `KOWHAI_PORT(3, e)
  `KOWHAI_PORT(4, e)
  `KOWHAI_PORT(5, n5)
  `KOWHAI_PORT(6, n6)
  `KOWHAI_PORT(7, e)

`undef KOWHAI_PORT

endmodule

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

module slow_output_checks (
  input logic clk,
  input logic rst_n,
  input logic mdc,
  input logic mdio_out,
  input logic mdio_oe,
  input logic irq,
  input logic pps
);

  // The constraints bound irq, pps, mdc and mdio at two core periods from
  // their registers, with no clock at the pin. That bound is safe only while
  // each output holds every value for longer than it: irq and pps for at least
  // two core cycles, and mdc and mdio for the half slot of 20 cycles that the
  // MDIO section of the interface specification gives, so that mdio changes
  // 20 cycles from each rising edge of mdc on both sides.
  localparam int BOUND = 2;
  localparam int HALF_SLOT = 20;
  localparam int FAR = 1 << 20;

  logic       mdc_q;
  logic [1:0] drive_q;
  logic       irq_q;
  logic       pps_q;
  // cycles for which the value sampled last has been held
  int held_mdc;
  int held_drive;
  int held_irq;
  int held_pps;
  int since_rise;
  int mdc_changes;
  int drive_changes;
  int irq_changes;
  int pps_changes;

  function automatic int step(int count);
    return count >= FAR ? FAR : count + 1;
  endfunction

  // Each edge compares the values held in the cycle that it ends with those
  // of the cycle before, so a change made at edge k is seen at edge k + 1.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mdc_q <= 1'b0;
      drive_q <= 2'b01;
      irq_q <= 1'b0;
      pps_q <= 1'b0;
      held_mdc <= FAR;
      held_drive <= FAR;
      held_irq <= FAR;
      held_pps <= FAR;
      since_rise <= FAR;
    end else begin
      mdc_q <= mdc;
      drive_q <= {mdio_oe, mdio_out};
      irq_q <= irq;
      pps_q <= pps;
      held_mdc <= mdc != mdc_q ? 1 : step(held_mdc);
      held_drive <= {mdio_oe, mdio_out} != drive_q ? 1 : step(held_drive);
      held_irq <= irq != irq_q ? 1 : step(held_irq);
      held_pps <= pps != pps_q ? 1 : step(held_pps);
      since_rise <= mdc && !mdc_q ? 1 : step(since_rise);

      if (mdc != mdc_q) begin
        mdc_changes++;
        mdc_half_slot: assert (held_mdc >= HALF_SLOT)
          else $error("mdc: changed to %b after %0d cycles, under the half slot of %0d", mdc, held_mdc, HALF_SLOT);
      end
      if (mdc && !mdc_q) begin
        mdio_setup: assert (held_drive >= HALF_SLOT)
          else $error("mdio: mdc rose %0d cycles after mdio changed, under %0d", held_drive, HALF_SLOT);
      end
      if ({mdio_oe, mdio_out} != drive_q) begin
        drive_changes++;
        mdio_hold: assert (!mdc && since_rise >= HALF_SLOT)
          else $error("mdio: changed to oe %b out %b %0d cycles after mdc rose, with mdc %b", mdio_oe, mdio_out,
                      since_rise, mdc);
      end
      if (irq != irq_q) begin
        irq_changes++;
        irq_held: assert (held_irq >= BOUND)
          else $error("irq: changed to %b after %0d cycles, under %0d", irq, held_irq, BOUND);
      end
      if (pps != pps_q) begin
        pps_changes++;
        pps_held: assert (held_pps >= BOUND)
          else $error("pps: changed to %b after %0d cycles, under %0d", pps, held_pps, BOUND);
      end
    end
  end

  final
    $display("TIMING slow outputs: %0d mdc, %0d mdio, %0d irq and %0d pps changes", mdc_changes, drive_changes,
             irq_changes, pps_changes);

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

  slow_output_checks slow_outputs (
    .clk(bench.dut.u_core.u_mdio_master.clk),
    .rst_n(bench.dut.u_core.u_mdio_master.rst_n),
    .mdc(bench.dut.mdc_core),
    .mdio_out(bench.dut.mdio_out),
    .mdio_oe(bench.dut.mdio_oe),
    .irq(bench.dut.irq_core),
    .pps(bench.dut.pps_core)
  );

endmodule

`timescale 1ns / 1ps

module kowhai_chip_four_state_tb;

  localparam realtime CLOCK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 30;
  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 3000;
  localparam logic [15:0] IRQ_ENABLE = 16'h0003;

  logic clk = 1'b0;
  logic rst_n;
  logic [7:0][1:0] rxd = '0;
  logic [7:0] crs_dv = '0;
  logic [7:0] rx_er = '0;
  wire [7:0][1:0] txd;
  wire [7:0] tx_en;
  wire rmii_refclk_w;
  wire rmii_refclk_e;
  wire rmii_refclk_n5;
  wire rmii_refclk_n6;
  wire mdc;
  wire mdio;
  wire spi_miso;
  wire irq;
  wire pps;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  bit checking = 1'b0;
  int errors = 0;

  // the PHY side pulls MDIO up
  pullup (mdio);

  kowhai_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .rmii0_rxd(rxd[0]),
    .rmii0_crs_dv(crs_dv[0]),
    .rmii0_rx_er(rx_er[0]),
    .rmii0_txd(txd[0]),
    .rmii0_tx_en(tx_en[0]),
    .rmii1_rxd(rxd[1]),
    .rmii1_crs_dv(crs_dv[1]),
    .rmii1_rx_er(rx_er[1]),
    .rmii1_txd(txd[1]),
    .rmii1_tx_en(tx_en[1]),
    .rmii2_rxd(rxd[2]),
    .rmii2_crs_dv(crs_dv[2]),
    .rmii2_rx_er(rx_er[2]),
    .rmii2_txd(txd[2]),
    .rmii2_tx_en(tx_en[2]),
    .rmii3_rxd(rxd[3]),
    .rmii3_crs_dv(crs_dv[3]),
    .rmii3_rx_er(rx_er[3]),
    .rmii3_txd(txd[3]),
    .rmii3_tx_en(tx_en[3]),
    .rmii4_rxd(rxd[4]),
    .rmii4_crs_dv(crs_dv[4]),
    .rmii4_rx_er(rx_er[4]),
    .rmii4_txd(txd[4]),
    .rmii4_tx_en(tx_en[4]),
    .rmii5_rxd(rxd[5]),
    .rmii5_crs_dv(crs_dv[5]),
    .rmii5_rx_er(rx_er[5]),
    .rmii5_txd(txd[5]),
    .rmii5_tx_en(tx_en[5]),
    .rmii6_rxd(rxd[6]),
    .rmii6_crs_dv(crs_dv[6]),
    .rmii6_rx_er(rx_er[6]),
    .rmii6_txd(txd[6]),
    .rmii6_tx_en(tx_en[6]),
    .rmii7_rxd(rxd[7]),
    .rmii7_crs_dv(crs_dv[7]),
    .rmii7_rx_er(rx_er[7]),
    .rmii7_txd(txd[7]),
    .rmii7_tx_en(tx_en[7]),
    .rmii_refclk_w(rmii_refclk_w),
    .rmii_refclk_e(rmii_refclk_e),
    .rmii_refclk_n5(rmii_refclk_n5),
    .rmii_refclk_n6(rmii_refclk_n6),
    .mdc(mdc),
    .mdio(mdio),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .pps(pps)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // In the routed netlist the enable reaches the pad through repair buffers,
  // so it is taken at the pad's own pin.
`ifdef NETLIST
  wire mdio_enable = dut.\u_pad_mdio.u_cell .c2p_en;
`else
  wire mdio_enable = dut.mdio_oe;
`endif

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic expect_irq(input logic level, input string name);
    if (irq !== level) begin
      errors++;
      $error("irq is %b %s, expected %b", irq, name, level);
    end
  endtask

  // one write frame at 12.5 MHz, MOSI changed after rising SCLK edges
  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] bits;

    bits = {8'h80, address, 8'h00, data};
    spi_cs_n = 1'b0;
    #40ns;
    for (int k = 63; k >= 0; k--) begin
      spi_sclk = 1'b1;
      spi_mosi = bits[k];
      #40ns;
      spi_sclk = 1'b0;
      #40ns;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // control outputs, sampled between core edges
  always @(negedge clk) begin
    if (checking) begin
      check("irq", irq);
      check("pps", pps);
      check("spi_miso", spi_miso);
      check("mdc", mdc);
      check("mdio output enable", mdio_enable);
      check("mdio", mdio);
      check("rmii_refclk_w", rmii_refclk_w);
      check("rmii_refclk_e", rmii_refclk_e);
      check("rmii_refclk_n5", rmii_refclk_n5);
      check("rmii_refclk_n6", rmii_refclk_n6);
      for (int port = 0; port < 8; port++) begin
        check($sformatf("rmii%0d_tx_en", port), tx_en[port]);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // rst_n starts unknown and then falls, so every asynchronous reset sees an edge
    #1ns;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // IRQ_ENABLE.active_low from reset, then set, then clear again
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    expect_irq(1'b0, "after reset");
    spi_write(IRQ_ENABLE, 32'h8000_0000);
    repeat (CHECK_CYCLES) @(negedge clk);
    expect_irq(1'b1, "with active_low set");
    spi_write(IRQ_ENABLE, 32'h0000_0000);
    repeat (CHECK_CYCLES) @(negedge clk);
    expect_irq(1'b0, "with active_low cleared");
    checking = 1'b0;

    if (errors == 0) begin
      $display("FOUR STATE PASS: no unknown control output for %0d cycles after reset, with active_low clear, set and clear",
               3 * CHECK_CYCLES);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown samples or wrong irq levels", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

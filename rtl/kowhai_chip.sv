module kowhai_chip (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [1:0] rmii0_rxd,
  input  wire rmii0_crs_dv,
  input  wire rmii0_rx_er,
  output wire [1:0] rmii0_txd,
  output wire rmii0_tx_en,
  input  wire [1:0] rmii1_rxd,
  input  wire rmii1_crs_dv,
  input  wire rmii1_rx_er,
  output wire [1:0] rmii1_txd,
  output wire rmii1_tx_en,
  input  wire [1:0] rmii2_rxd,
  input  wire rmii2_crs_dv,
  input  wire rmii2_rx_er,
  output wire [1:0] rmii2_txd,
  output wire rmii2_tx_en,
  input  wire [1:0] rmii3_rxd,
  input  wire rmii3_crs_dv,
  input  wire rmii3_rx_er,
  output wire [1:0] rmii3_txd,
  output wire rmii3_tx_en,
  input  wire [1:0] rmii4_rxd,
  input  wire rmii4_crs_dv,
  input  wire rmii4_rx_er,
  output wire [1:0] rmii4_txd,
  output wire rmii4_tx_en,
  input  wire [1:0] rmii5_rxd,
  input  wire rmii5_crs_dv,
  input  wire rmii5_rx_er,
  output wire [1:0] rmii5_txd,
  output wire rmii5_tx_en,
  input  wire [1:0] rmii6_rxd,
  input  wire rmii6_crs_dv,
  input  wire rmii6_rx_er,
  output wire [1:0] rmii6_txd,
  output wire rmii6_tx_en,
  input  wire [1:0] rmii7_rxd,
  input  wire rmii7_crs_dv,
  input  wire rmii7_rx_er,
  output wire [1:0] rmii7_txd,
  output wire rmii7_tx_en,
  output wire rmii_refclk_w,
  output wire rmii_refclk_e,
  output wire rmii_refclk_n5,
  output wire rmii_refclk_n6,
  output wire mdc,
  inout  wire mdio,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  output wire pps
);

  wire clk_core;
  wire rst_n_core;
  wire test_mode_core;
  wire scan_en_core;
  wire [1:0] rmii0_rxd_core;
  wire rmii0_crs_dv_core;
  wire rmii0_rx_er_core;
  wire [1:0] rmii0_txd_core;
  wire rmii0_tx_en_core;
  wire [1:0] rmii1_rxd_core;
  wire rmii1_crs_dv_core;
  wire rmii1_rx_er_core;
  wire [1:0] rmii1_txd_core;
  wire rmii1_tx_en_core;
  wire [1:0] rmii2_rxd_core;
  wire rmii2_crs_dv_core;
  wire rmii2_rx_er_core;
  wire [1:0] rmii2_txd_core;
  wire rmii2_tx_en_core;
  wire [1:0] rmii3_rxd_core;
  wire rmii3_crs_dv_core;
  wire rmii3_rx_er_core;
  wire [1:0] rmii3_txd_core;
  wire rmii3_tx_en_core;
  wire [1:0] rmii4_rxd_core;
  wire rmii4_crs_dv_core;
  wire rmii4_rx_er_core;
  wire [1:0] rmii4_txd_core;
  wire rmii4_tx_en_core;
  wire [1:0] rmii5_rxd_core;
  wire rmii5_crs_dv_core;
  wire rmii5_rx_er_core;
  wire [1:0] rmii5_txd_core;
  wire rmii5_tx_en_core;
  wire [1:0] rmii6_rxd_core;
  wire rmii6_crs_dv_core;
  wire rmii6_rx_er_core;
  wire [1:0] rmii6_txd_core;
  wire rmii6_tx_en_core;
  wire [1:0] rmii7_rxd_core;
  wire rmii7_crs_dv_core;
  wire rmii7_rx_er_core;
  wire [1:0] rmii7_txd_core;
  wire rmii7_tx_en_core;
  wire rmii_refclk_w_core;
  wire rmii_refclk_e_core;
  wire rmii_refclk_n5_core;
  wire rmii_refclk_n6_core;
  wire mdc_core;
  wire mdio_out;
  wire mdio_oe;
  wire mdio_in;
  wire spi_sclk_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire irq_core;
  wire pps_core;

  // pad ring
  // south, west to east
  kowhai_pad_in u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );

  kowhai_pad_in u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  kowhai_pad_in u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  kowhai_pad_in u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  (* keep *)
  kowhai_pad_iovdd u_pad_iovdd_s ();

  (* keep *)
  kowhai_pad_vdd u_pad_vdd_s ();

  kowhai_pad_in u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  kowhai_pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  kowhai_pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  kowhai_pad_out4 u_pad_spi_miso (
    .c2p(spi_miso_core),
    .pad(spi_miso)
  );

  (* keep *)
  kowhai_pad_vss u_pad_vss_s ();

  (* keep *)
  kowhai_pad_iovss u_pad_iovss_s ();

  kowhai_pad_out4 u_pad_irq (
    .c2p(irq_core),
    .pad(irq)
  );

  kowhai_pad_out4 u_pad_pps (
    .c2p(pps_core),
    .pad(pps)
  );

  // west, south to north
  (* keep *)
  kowhai_pad_iovdd u_pad_iovdd_w ();

  kowhai_pad_in u_pad_rmii1_rxd0 (
    .pad(rmii1_rxd[0]),
    .p2c(rmii1_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii1_rxd1 (
    .pad(rmii1_rxd[1]),
    .p2c(rmii1_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii1_crs_dv (
    .pad(rmii1_crs_dv),
    .p2c(rmii1_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii1_rx_er (
    .pad(rmii1_rx_er),
    .p2c(rmii1_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii1_txd0 (
    .c2p(rmii1_txd_core[0]),
    .pad(rmii1_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii1_txd1 (
    .c2p(rmii1_txd_core[1]),
    .pad(rmii1_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii1_tx_en (
    .c2p(rmii1_tx_en_core),
    .pad(rmii1_tx_en)
  );

  (* keep *)
  kowhai_pad_vdd u_pad_vdd_w ();

  kowhai_pad_in u_pad_rmii0_rxd0 (
    .pad(rmii0_rxd[0]),
    .p2c(rmii0_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii0_rxd1 (
    .pad(rmii0_rxd[1]),
    .p2c(rmii0_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii0_crs_dv (
    .pad(rmii0_crs_dv),
    .p2c(rmii0_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii0_rx_er (
    .pad(rmii0_rx_er),
    .p2c(rmii0_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii0_txd0 (
    .c2p(rmii0_txd_core[0]),
    .pad(rmii0_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii0_txd1 (
    .c2p(rmii0_txd_core[1]),
    .pad(rmii0_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii0_tx_en (
    .c2p(rmii0_tx_en_core),
    .pad(rmii0_tx_en)
  );

  kowhai_pad_out16 u_pad_rmii_refclk_w (
    .c2p(rmii_refclk_w_core),
    .pad(rmii_refclk_w)
  );

  kowhai_pad_in u_pad_rmii2_rxd0 (
    .pad(rmii2_rxd[0]),
    .p2c(rmii2_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii2_rxd1 (
    .pad(rmii2_rxd[1]),
    .p2c(rmii2_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii2_crs_dv (
    .pad(rmii2_crs_dv),
    .p2c(rmii2_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii2_rx_er (
    .pad(rmii2_rx_er),
    .p2c(rmii2_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii2_txd0 (
    .c2p(rmii2_txd_core[0]),
    .pad(rmii2_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii2_txd1 (
    .c2p(rmii2_txd_core[1]),
    .pad(rmii2_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii2_tx_en (
    .c2p(rmii2_tx_en_core),
    .pad(rmii2_tx_en)
  );

  (* keep *)
  kowhai_pad_vss u_pad_vss_w ();

  (* keep *)
  kowhai_pad_iovss u_pad_iovss_w ();

  // east, south to north
  (* keep *)
  kowhai_pad_iovdd u_pad_iovdd_e ();

  kowhai_pad_in u_pad_rmii3_rxd0 (
    .pad(rmii3_rxd[0]),
    .p2c(rmii3_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii3_rxd1 (
    .pad(rmii3_rxd[1]),
    .p2c(rmii3_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii3_crs_dv (
    .pad(rmii3_crs_dv),
    .p2c(rmii3_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii3_rx_er (
    .pad(rmii3_rx_er),
    .p2c(rmii3_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii3_txd0 (
    .c2p(rmii3_txd_core[0]),
    .pad(rmii3_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii3_txd1 (
    .c2p(rmii3_txd_core[1]),
    .pad(rmii3_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii3_tx_en (
    .c2p(rmii3_tx_en_core),
    .pad(rmii3_tx_en)
  );

  (* keep *)
  kowhai_pad_vdd u_pad_vdd_e ();

  kowhai_pad_in u_pad_rmii7_rxd0 (
    .pad(rmii7_rxd[0]),
    .p2c(rmii7_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii7_rxd1 (
    .pad(rmii7_rxd[1]),
    .p2c(rmii7_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii7_crs_dv (
    .pad(rmii7_crs_dv),
    .p2c(rmii7_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii7_rx_er (
    .pad(rmii7_rx_er),
    .p2c(rmii7_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii7_txd0 (
    .c2p(rmii7_txd_core[0]),
    .pad(rmii7_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii7_txd1 (
    .c2p(rmii7_txd_core[1]),
    .pad(rmii7_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii7_tx_en (
    .c2p(rmii7_tx_en_core),
    .pad(rmii7_tx_en)
  );

  kowhai_pad_out16 u_pad_rmii_refclk_e (
    .c2p(rmii_refclk_e_core),
    .pad(rmii_refclk_e)
  );

  kowhai_pad_in u_pad_rmii4_rxd0 (
    .pad(rmii4_rxd[0]),
    .p2c(rmii4_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii4_rxd1 (
    .pad(rmii4_rxd[1]),
    .p2c(rmii4_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii4_crs_dv (
    .pad(rmii4_crs_dv),
    .p2c(rmii4_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii4_rx_er (
    .pad(rmii4_rx_er),
    .p2c(rmii4_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii4_txd0 (
    .c2p(rmii4_txd_core[0]),
    .pad(rmii4_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii4_txd1 (
    .c2p(rmii4_txd_core[1]),
    .pad(rmii4_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii4_tx_en (
    .c2p(rmii4_tx_en_core),
    .pad(rmii4_tx_en)
  );

  (* keep *)
  kowhai_pad_vss u_pad_vss_e ();

  (* keep *)
  kowhai_pad_iovss u_pad_iovss_e ();

  // north, west to east
  (* keep *)
  kowhai_pad_iovdd u_pad_iovdd_n ();

  (* keep *)
  kowhai_pad_vdd u_pad_vdd_n0 ();

  kowhai_pad_in u_pad_rmii5_rxd0 (
    .pad(rmii5_rxd[0]),
    .p2c(rmii5_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii5_rxd1 (
    .pad(rmii5_rxd[1]),
    .p2c(rmii5_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii5_crs_dv (
    .pad(rmii5_crs_dv),
    .p2c(rmii5_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii5_rx_er (
    .pad(rmii5_rx_er),
    .p2c(rmii5_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii5_txd0 (
    .c2p(rmii5_txd_core[0]),
    .pad(rmii5_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii5_txd1 (
    .c2p(rmii5_txd_core[1]),
    .pad(rmii5_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii5_tx_en (
    .c2p(rmii5_tx_en_core),
    .pad(rmii5_tx_en)
  );

  kowhai_pad_out16 u_pad_rmii_refclk_n5 (
    .c2p(rmii_refclk_n5_core),
    .pad(rmii_refclk_n5)
  );

  (* keep *)
  kowhai_pad_vss u_pad_vss_n0 ();

  kowhai_pad_out4 u_pad_mdc (
    .c2p(mdc_core),
    .pad(mdc)
  );

  kowhai_pad_inout4 u_pad_mdio (
    .c2p(mdio_out),
    .c2p_en(mdio_oe),
    .p2c(mdio_in),
    .pad(mdio)
  );

  (* keep *)
  kowhai_pad_vdd u_pad_vdd_n1 ();

  kowhai_pad_out16 u_pad_rmii_refclk_n6 (
    .c2p(rmii_refclk_n6_core),
    .pad(rmii_refclk_n6)
  );

  kowhai_pad_in u_pad_rmii6_rxd0 (
    .pad(rmii6_rxd[0]),
    .p2c(rmii6_rxd_core[0])
  );

  kowhai_pad_in u_pad_rmii6_rxd1 (
    .pad(rmii6_rxd[1]),
    .p2c(rmii6_rxd_core[1])
  );

  kowhai_pad_in u_pad_rmii6_crs_dv (
    .pad(rmii6_crs_dv),
    .p2c(rmii6_crs_dv_core)
  );

  kowhai_pad_in u_pad_rmii6_rx_er (
    .pad(rmii6_rx_er),
    .p2c(rmii6_rx_er_core)
  );

  kowhai_pad_out16 u_pad_rmii6_txd0 (
    .c2p(rmii6_txd_core[0]),
    .pad(rmii6_txd[0])
  );

  kowhai_pad_out16 u_pad_rmii6_txd1 (
    .c2p(rmii6_txd_core[1]),
    .pad(rmii6_txd[1])
  );

  kowhai_pad_out16 u_pad_rmii6_tx_en (
    .c2p(rmii6_tx_en_core),
    .pad(rmii6_tx_en)
  );

  (* keep *)
  kowhai_pad_vss u_pad_vss_n1 ();

  (* keep *)
  kowhai_pad_iovss u_pad_iovss_n ();

  // core
  kowhai_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .rmii0_rxd(rmii0_rxd_core),
    .rmii0_crs_dv(rmii0_crs_dv_core),
    .rmii0_rx_er(rmii0_rx_er_core),
    .rmii0_txd(rmii0_txd_core),
    .rmii0_tx_en(rmii0_tx_en_core),
    .rmii1_rxd(rmii1_rxd_core),
    .rmii1_crs_dv(rmii1_crs_dv_core),
    .rmii1_rx_er(rmii1_rx_er_core),
    .rmii1_txd(rmii1_txd_core),
    .rmii1_tx_en(rmii1_tx_en_core),
    .rmii2_rxd(rmii2_rxd_core),
    .rmii2_crs_dv(rmii2_crs_dv_core),
    .rmii2_rx_er(rmii2_rx_er_core),
    .rmii2_txd(rmii2_txd_core),
    .rmii2_tx_en(rmii2_tx_en_core),
    .rmii3_rxd(rmii3_rxd_core),
    .rmii3_crs_dv(rmii3_crs_dv_core),
    .rmii3_rx_er(rmii3_rx_er_core),
    .rmii3_txd(rmii3_txd_core),
    .rmii3_tx_en(rmii3_tx_en_core),
    .rmii4_rxd(rmii4_rxd_core),
    .rmii4_crs_dv(rmii4_crs_dv_core),
    .rmii4_rx_er(rmii4_rx_er_core),
    .rmii4_txd(rmii4_txd_core),
    .rmii4_tx_en(rmii4_tx_en_core),
    .rmii5_rxd(rmii5_rxd_core),
    .rmii5_crs_dv(rmii5_crs_dv_core),
    .rmii5_rx_er(rmii5_rx_er_core),
    .rmii5_txd(rmii5_txd_core),
    .rmii5_tx_en(rmii5_tx_en_core),
    .rmii6_rxd(rmii6_rxd_core),
    .rmii6_crs_dv(rmii6_crs_dv_core),
    .rmii6_rx_er(rmii6_rx_er_core),
    .rmii6_txd(rmii6_txd_core),
    .rmii6_tx_en(rmii6_tx_en_core),
    .rmii7_rxd(rmii7_rxd_core),
    .rmii7_crs_dv(rmii7_crs_dv_core),
    .rmii7_rx_er(rmii7_rx_er_core),
    .rmii7_txd(rmii7_txd_core),
    .rmii7_tx_en(rmii7_tx_en_core),
    .rmii_refclk_w(rmii_refclk_w_core),
    .rmii_refclk_e(rmii_refclk_e_core),
    .rmii_refclk_n5(rmii_refclk_n5_core),
    .rmii_refclk_n6(rmii_refclk_n6_core),
    .mdc(mdc_core),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .pps(pps_core)
  );

endmodule

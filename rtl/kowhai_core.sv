module kowhai_core
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] rmii0_rxd,
  input  logic rmii0_crs_dv,
  input  logic rmii0_rx_er,
  output logic [1:0] rmii0_txd,
  output logic rmii0_tx_en,
  input  logic [1:0] rmii1_rxd,
  input  logic rmii1_crs_dv,
  input  logic rmii1_rx_er,
  output logic [1:0] rmii1_txd,
  output logic rmii1_tx_en,
  input  logic [1:0] rmii2_rxd,
  input  logic rmii2_crs_dv,
  input  logic rmii2_rx_er,
  output logic [1:0] rmii2_txd,
  output logic rmii2_tx_en,
  input  logic [1:0] rmii3_rxd,
  input  logic rmii3_crs_dv,
  input  logic rmii3_rx_er,
  output logic [1:0] rmii3_txd,
  output logic rmii3_tx_en,
  input  logic [1:0] rmii4_rxd,
  input  logic rmii4_crs_dv,
  input  logic rmii4_rx_er,
  output logic [1:0] rmii4_txd,
  output logic rmii4_tx_en,
  input  logic [1:0] rmii5_rxd,
  input  logic rmii5_crs_dv,
  input  logic rmii5_rx_er,
  output logic [1:0] rmii5_txd,
  output logic rmii5_tx_en,
  input  logic [1:0] rmii6_rxd,
  input  logic rmii6_crs_dv,
  input  logic rmii6_rx_er,
  output logic [1:0] rmii6_txd,
  output logic rmii6_tx_en,
  input  logic [1:0] rmii7_rxd,
  input  logic rmii7_crs_dv,
  input  logic rmii7_rx_er,
  output logic [1:0] rmii7_txd,
  output logic rmii7_tx_en,
  output logic rmii_refclk_w,
  output logic rmii_refclk_e,
  output logic rmii_refclk_n5,
  output logic rmii_refclk_n6,
  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq,
  output logic pps
);


  // clocks and resets
  logic [3:0] group_clk;
  logic [7:0] port_register_clk;
  logic scan_enable;
  logic core_rst_n;
  logic spi_sclk_n;
  logic spi_clk;
  logic sample_w;
  logic sample_e;
  logic sample_n5;
  logic sample_n6;
  logic launch_w;
  logic launch_e;
  logic launch_n5;
  logic launch_n6;
  logic [NUM_PORTS-1:0] rmii_sample;
  logic [NUM_PORTS-1:0] rmii_launch;

  // RMII pins by port
  logic [NUM_PORTS-1:0][1:0] rmii_rxd;
  logic [NUM_PORTS-1:0] rmii_crs_dv;
  logic [NUM_PORTS-1:0] rmii_rx_er;
  logic [NUM_PORTS-1:0][1:0] rmii_txd;
  logic [NUM_PORTS-1:0] rmii_tx_en;

  // register access
  logic req_valid;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic req_done;
  logic [31:0] req_rdata;
  logic req_refused;
  logic tbl_valid;
  logic tbl_write;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic fdb_tbl_done;
  logic [31:0] fdb_tbl_rdata;
  logic frer_tbl_done;
  logic [31:0] frer_tbl_rdata;
  logic gcl_tbl_done;
  logic [31:0] gcl_tbl_rdata;

  // configuration
  logic [NUM_PORTS-1:0] rx_enable;
  logic [NUM_PORTS-1:0] tx_enable;
  logic [NUM_PORTS-1:0][11:0] default_vid;
  logic [NUM_PORTS-1:0][2:0] default_pcp;
  logic ring_block_enable;
  logic ring_block_port;
  logic frer_enable;
  logic [11:0] frer_reset_ms;
  logic [15:0][31:0] vlan_table;
  logic [NUM_PORTS-1:0][QUEUES_PER_PORT-1:0][10:0] queue_quota;
  logic [NUM_PORTS-1:0] gcl_enable;
  logic [NUM_PORTS-1:0][6:0] gcl_last_index;
  logic [NUM_PORTS-1:0][63:0] gcl_base_time;
  logic [NUM_PORTS-1:0][31:0] gcl_cycle_ns;

  // time of day and management
  logic tod_set;
  logic [63:0] tod_set_value;
  logic [7:0] tod_increment_ns;
  logic [63:0] tod;
  logic pps_pulse;
  logic [11:0] ms_count;
  logic mdio_start;
  logic [31:0] mdio_command;
  logic mdio_busy;
  logic mdio_done;
  logic [15:0] mdio_rdata;

  // events
  logic [NUM_PORTS-1:0] ev_rx_frame;
  logic [NUM_PORTS-1:0] ev_rx_crc_error;
  logic [NUM_PORTS-1:0] ev_rx_drop;
  logic [NUM_PORTS-1:0] ev_tx_frame;
  logic ev_frer_discard;
  logic ev_frer_alias;
  logic ev_admission_drop;
  logic [NUM_PORTS-1:0] ptp_valid;
  logic [NUM_PORTS-1:0][63:0] ptp_stamp;
  logic [10:0] free_cells;

  // initialization sweep
  logic buffer_sweep_done;
  logic lookup_sweep_done;
  logic sweep_done;

  // lookup
  logic [NUM_PORTS-1:0] lk_req_valid;
  logic [NUM_PORTS-1:0][47:0] lk_req_dst;
  logic [NUM_PORTS-1:0][11:0] lk_req_vid;
  logic [NUM_PORTS-1:0] lk_req_rtag;
  logic [NUM_PORTS-1:0][15:0] lk_req_seq;
  logic [NUM_PORTS-1:0] lk_req_grant;
  logic lk_res_valid;
  logic [2:0] lk_res_port;
  logic [NUM_PORTS-1:0] lk_res_mask;
  logic lk_res_recovered;
  logic lk_res_takeany;
  logic [8:0] lk_res_handle;
  logic [NUM_PORTS-1:0] undo_valid;
  logic [NUM_PORTS-1:0][8:0] undo_handle;
  logic [NUM_PORTS-1:0][15:0] undo_seq;
  logic [NUM_PORTS-1:0] undo_takeany;
  logic [NUM_PORTS-1:0] undo_grant;

  // receive side to the cell buffer
  logic [NUM_PORTS-1:0][2:0] frame_pcp;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] frame_first_cell;
  logic [NUM_PORTS-1:0] alloc_req;
  logic [NUM_PORTS-1:0] alloc_first;
  logic [NUM_PORTS-1:0] alloc_grant;
  logic [NUM_PORTS-1:0] alloc_deny;
  logic [NUM_PORTS-1:0] alloc_early;
  logic [CELL_BITS-1:0] alloc_cell;
  logic [NUM_PORTS-1:0] bank_write_req;
  logic [NUM_PORTS-1:0][1:0] bank_write_bank;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] bank_write_cell;
  logic [NUM_PORTS-1:0][31:0] bank_write_data;
  logic [NUM_PORTS-1:0] bank_write_grant;
  logic [NUM_PORTS-1:0] rx_link_req;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] rx_link_cell;
  logic [NUM_PORTS-1:0][15:0] rx_link_data;
  logic [NUM_PORTS-1:0][1:0] rx_link_mask;
  logic [NUM_PORTS-1:0] rx_link_grant;
  logic [NUM_PORTS-1:0] end_req;
  logic [NUM_PORTS-1:0] end_push;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_first;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_last;
  logic [NUM_PORTS-1:0][6:0] end_push_cells;
  logic [NUM_PORTS-1:0][6:0] end_unused;
  logic [NUM_PORTS-1:0][6:0] end_chain_cells;
  logic [NUM_PORTS-1:0] end_grant;
  logic [NUM_PORTS-1:0] write_active;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] write_cell;

  // cell buffer to the transmit side
  logic [CELL_BITS-1:0] enq_first_cell;
  logic [2:0] enq_pcp;
  logic [NUM_PORTS-1:0] enq_accept;
  logic done_valid;
  logic [2:0] done_port;
  logic [6:0] done_cells;
  logic [NUM_PORTS-1:0] bank_read_req;
  logic [NUM_PORTS-1:0][1:0] bank_read_bank;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] bank_read_cell;
  logic [NUM_PORTS-1:0] bank_read_grant;
  logic [31:0] bank_read_data;
  logic [NUM_PORTS-1:0] tx_link_req;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] tx_link_cell;
  logic [NUM_PORTS-1:0] tx_link_grant;
  logic [15:0] link_read_data;
  logic [NUM_PORTS-1:0] release_req;
  logic [NUM_PORTS-1:0] release_count;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_first;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_last;
  logic [NUM_PORTS-1:0][6:0] release_cells;
  logic [NUM_PORTS-1:0] release_grant;

  // gate control entries
  logic [NUM_PORTS-1:0] gcl_need;
  logic [NUM_PORTS-1:0] gcl_load;
  logic [NUM_PORTS-1:0] gcl_restart;
  logic gcl_load_zero;
  logic [31:0] gcl_entry;

  // pins by port
  assign rmii_rxd[0] = rmii0_rxd;
  assign rmii_crs_dv[0] = rmii0_crs_dv;
  assign rmii_rx_er[0] = rmii0_rx_er;
  assign rmii0_txd = rmii_txd[0];
  assign rmii0_tx_en = rmii_tx_en[0];
  assign rmii_rxd[1] = rmii1_rxd;
  assign rmii_crs_dv[1] = rmii1_crs_dv;
  assign rmii_rx_er[1] = rmii1_rx_er;
  assign rmii1_txd = rmii_txd[1];
  assign rmii1_tx_en = rmii_tx_en[1];
  assign rmii_rxd[2] = rmii2_rxd;
  assign rmii_crs_dv[2] = rmii2_crs_dv;
  assign rmii_rx_er[2] = rmii2_rx_er;
  assign rmii2_txd = rmii_txd[2];
  assign rmii2_tx_en = rmii_tx_en[2];
  assign rmii_rxd[3] = rmii3_rxd;
  assign rmii_crs_dv[3] = rmii3_crs_dv;
  assign rmii_rx_er[3] = rmii3_rx_er;
  assign rmii3_txd = rmii_txd[3];
  assign rmii3_tx_en = rmii_tx_en[3];
  assign rmii_rxd[4] = rmii4_rxd;
  assign rmii_crs_dv[4] = rmii4_crs_dv;
  assign rmii_rx_er[4] = rmii4_rx_er;
  assign rmii4_txd = rmii_txd[4];
  assign rmii4_tx_en = rmii_tx_en[4];
  assign rmii_rxd[5] = rmii5_rxd;
  assign rmii_crs_dv[5] = rmii5_crs_dv;
  assign rmii_rx_er[5] = rmii5_rx_er;
  assign rmii5_txd = rmii_txd[5];
  assign rmii5_tx_en = rmii_tx_en[5];
  assign rmii_rxd[6] = rmii6_rxd;
  assign rmii_crs_dv[6] = rmii6_crs_dv;
  assign rmii_rx_er[6] = rmii6_rx_er;
  assign rmii6_txd = rmii_txd[6];
  assign rmii6_tx_en = rmii_tx_en[6];
  assign rmii_rxd[7] = rmii7_rxd;
  assign rmii_crs_dv[7] = rmii7_crs_dv;
  assign rmii_rx_er[7] = rmii7_rx_er;
  assign rmii7_txd = rmii_txd[7];
  assign rmii7_tx_en = rmii_tx_en[7];

  // ports take the strobes of the divider on their side
  assign rmii_sample[0] = sample_w;
  assign rmii_launch[0] = launch_w;
  assign rmii_sample[1] = sample_w;
  assign rmii_launch[1] = launch_w;
  assign rmii_sample[2] = sample_w;
  assign rmii_launch[2] = launch_w;
  assign rmii_sample[3] = sample_e;
  assign rmii_launch[3] = launch_e;
  assign rmii_sample[4] = sample_e;
  assign rmii_launch[4] = launch_e;
  assign rmii_sample[5] = sample_n5;
  assign rmii_launch[5] = launch_n5;
  assign rmii_sample[6] = sample_n6;
  assign rmii_launch[6] = launch_n6;
  assign rmii_sample[7] = sample_e;
  assign rmii_launch[7] = launch_e;

  // test clock controller and reset
  test_clock_controller u_test_clock (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .scan_enable(scan_enable)
  );

  // The shift groups hold equal flop counts. Each port's register block
  // takes the clock of its receive side, except that of port 6, which joins
  // the hub group with the transmit sides of ports 2 and 4.
  assign port_register_clk = {group_clk[1], group_clk[3], group_clk[2], group_clk[1],
                              group_clk[1], group_clk[0], group_clk[0], group_clk[0]};

  reset_sync u_reset_sync (
    .clk(group_clk[2]),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rmii_clock_divider u_rmii_div_w (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .refclk(rmii_refclk_w),
    .rmii_sample(sample_w),
    .rmii_launch(launch_w)
  );

  rmii_clock_divider u_rmii_div_e (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .refclk(rmii_refclk_e),
    .rmii_sample(sample_e),
    .rmii_launch(launch_e)
  );

  rmii_clock_divider u_rmii_div_n5 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .refclk(rmii_refclk_n5),
    .rmii_sample(sample_n5),
    .rmii_launch(launch_n5)
  );

  rmii_clock_divider u_rmii_div_n6 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .refclk(rmii_refclk_n6),
    .rmii_sample(sample_n6),
    .rmii_launch(launch_n6)
  );

  // control
  regs u_regs (
    .clk(group_clk[2]),
    .port_clk(port_register_clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_done(req_done),
    .req_rdata(req_rdata),
    .req_refused(req_refused),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .fdb_tbl_done(fdb_tbl_done),
    .fdb_tbl_rdata(fdb_tbl_rdata),
    .frer_tbl_done(frer_tbl_done),
    .frer_tbl_rdata(frer_tbl_rdata),
    .gcl_tbl_done(gcl_tbl_done),
    .gcl_tbl_rdata(gcl_tbl_rdata),
    .sweep_done(sweep_done),
    .rx_enable(rx_enable),
    .tx_enable(tx_enable),
    .default_vid(default_vid),
    .default_pcp(default_pcp),
    .ring_block_enable(ring_block_enable),
    .ring_block_port(ring_block_port),
    .frer_enable(frer_enable),
    .frer_reset_ms(frer_reset_ms),
    .vlan_table(vlan_table),
    .queue_quota(queue_quota),
    .gcl_enable(gcl_enable),
    .gcl_last_index(gcl_last_index),
    .gcl_base_time(gcl_base_time),
    .gcl_cycle_ns(gcl_cycle_ns),
    .tod_set(tod_set),
    .tod_set_value(tod_set_value),
    .tod_increment_ns(tod_increment_ns),
    .tod(tod),
    .mdio_start(mdio_start),
    .mdio_command(mdio_command),
    .mdio_busy(mdio_busy),
    .mdio_done(mdio_done),
    .mdio_rdata(mdio_rdata),
    .ev_rx_frame(ev_rx_frame),
    .ev_rx_crc_error(ev_rx_crc_error),
    .ev_rx_drop(ev_rx_drop),
    .ev_tx_frame(ev_tx_frame),
    .ev_frer_discard(ev_frer_discard),
    .ev_frer_alias(ev_frer_alias),
    .ev_admission_drop(ev_admission_drop),
    .ptp_valid(ptp_valid),
    .ptp_stamp(ptp_stamp),
    .pps_pulse(pps_pulse),
    .free_cells(free_cells),
    .irq(irq)
  );

  // the SPI domain runs on the inverted SCLK, or on the control group clock
  // for scan
  kowhai_clock_inverter u_spi_clock_inverter (
    .clk(spi_sclk),
    .clk_n(spi_sclk_n)
  );

  kowhai_clock_mux u_spi_clock_mux (
    .clk0(spi_sclk_n),
    .clk1(group_clk[2]),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n_async(rst_n),
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_done(req_done),
    .req_rdata(req_rdata),
    .req_refused(req_refused),
    .sweep_done(sweep_done)
  );

  tod u_tod (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .tod_set(tod_set),
    .tod_set_value(tod_set_value),
    .tod_increment_ns(tod_increment_ns),
    .tod(tod),
    .pps_pulse(pps_pulse),
    .pps(pps),
    .ms_count(ms_count)
  );

  mdio_master u_mdio_master (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .mdio_start(mdio_start),
    .mdio_command(mdio_command),
    .mdio_busy(mdio_busy),
    .mdio_done(mdio_done),
    .mdio_rdata(mdio_rdata),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in)
  );

  // hub
  // The grant registers, which select among the eight requests ahead of the
  // hash, are clocked in g2, and the forwarding ways with their read
  // registers in g0 and g1. Their cones then switch in those slots of shift
  // rather than in g3's, and every group stays within 5% of a quarter of the
  // flops.
  fwd_lookup u_fwd_lookup (
    .clk(group_clk[3]),
    .grant_clk(group_clk[2]),
    .way_clk({group_clk[1], group_clk[0]}),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .lk_req_valid(lk_req_valid),
    .lk_req_dst(lk_req_dst),
    .lk_req_vid(lk_req_vid),
    .lk_req_rtag(lk_req_rtag),
    .lk_req_seq(lk_req_seq),
    .lk_req_grant(lk_req_grant),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_mask(lk_res_mask),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .undo_valid(undo_valid),
    .undo_handle(undo_handle),
    .undo_seq(undo_seq),
    .undo_takeany(undo_takeany),
    .undo_grant(undo_grant),
    .frer_enable(frer_enable),
    .frer_reset_ms(frer_reset_ms),
    .ms_count(ms_count),
    .ring_block_enable(ring_block_enable),
    .ring_block_port(ring_block_port),
    .vlan_table(vlan_table),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .fdb_tbl_done(fdb_tbl_done),
    .fdb_tbl_rdata(fdb_tbl_rdata),
    .frer_tbl_done(frer_tbl_done),
    .frer_tbl_rdata(frer_tbl_rdata),
    .sweep_done(lookup_sweep_done),
    .ev_frer_discard(ev_frer_discard),
    .ev_frer_alias(ev_frer_alias)
  );

  cell_buffer u_cell_buffer (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .alloc_req(alloc_req),
    .alloc_first(alloc_first),
    .alloc_grant(alloc_grant),
    .alloc_deny(alloc_deny),
    .alloc_early(alloc_early),
    .alloc_cell(alloc_cell),
    .bank_write_req(bank_write_req),
    .bank_write_bank(bank_write_bank),
    .bank_write_cell(bank_write_cell),
    .bank_write_data(bank_write_data),
    .bank_write_grant(bank_write_grant),
    .rx_link_req(rx_link_req),
    .rx_link_cell(rx_link_cell),
    .rx_link_data(rx_link_data),
    .rx_link_mask(rx_link_mask),
    .rx_link_grant(rx_link_grant),
    .end_req(end_req),
    .end_push(end_push),
    .end_push_first(end_push_first),
    .end_push_last(end_push_last),
    .end_push_cells(end_push_cells),
    .end_unused(end_unused),
    .end_chain_cells(end_chain_cells),
    .end_grant(end_grant),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .rx_first_cell(frame_first_cell),
    .rx_pcp(frame_pcp),
    .lk_res_port(lk_res_port),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .bank_read_req(bank_read_req),
    .bank_read_bank(bank_read_bank),
    .bank_read_cell(bank_read_cell),
    .bank_read_grant(bank_read_grant),
    .bank_read_data(bank_read_data),
    .tx_link_req(tx_link_req),
    .tx_link_cell(tx_link_cell),
    .tx_link_grant(tx_link_grant),
    .link_read_data(link_read_data),
    .release_req(release_req),
    .release_count(release_count),
    .release_first(release_first),
    .release_last(release_last),
    .release_cells(release_cells),
    .release_grant(release_grant),
    .sweep_done(buffer_sweep_done),
    .free_cells(free_cells),
    .ev_admission_drop(ev_admission_drop)
  );

  gcl_reader u_gcl_reader (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .gcl_enable(gcl_enable),
    .gcl_last_index(gcl_last_index),
    .gcl_base_time(gcl_base_time),
    .gcl_cycle_ns(gcl_cycle_ns),
    .tod(tod),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .gcl_tbl_done(gcl_tbl_done),
    .gcl_tbl_rdata(gcl_tbl_rdata),
    .gcl_need(gcl_need),
    .gcl_load(gcl_load),
    .gcl_restart(gcl_restart),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry)
  );

  // receive gating waits for both sweeps
  always_ff @(posedge group_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= buffer_sweep_done && lookup_sweep_done;
    end
  end

  rx_port #(.PORT_INDEX(0)) u_rx_port0 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[0]),
    .rmii_rxd(rmii_rxd[0]),
    .rmii_crs_dv(rmii_crs_dv[0]),
    .rmii_rx_er(rmii_rx_er[0]),
    .rx_enable(rx_enable[0]),
    .default_vid(default_vid[0]),
    .default_pcp(default_pcp[0]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[0]),
    .lk_req_dst(lk_req_dst[0]),
    .lk_req_vid(lk_req_vid[0]),
    .lk_req_rtag(lk_req_rtag[0]),
    .lk_req_seq(lk_req_seq[0]),
    .lk_req_grant(lk_req_grant[0]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[0]),
    .undo_handle(undo_handle[0]),
    .undo_seq(undo_seq[0]),
    .undo_takeany(undo_takeany[0]),
    .undo_grant(undo_grant[0]),
    .frame_pcp(frame_pcp[0]),
    .frame_first_cell(frame_first_cell[0]),
    .alloc_req(alloc_req[0]),
    .alloc_first(alloc_first[0]),
    .alloc_grant(alloc_grant[0]),
    .alloc_deny(alloc_deny[0]),
    .alloc_early(alloc_early[0]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[0]),
    .bank_index(bank_write_bank[0]),
    .bank_cell(bank_write_cell[0]),
    .bank_data(bank_write_data[0]),
    .bank_grant(bank_write_grant[0]),
    .link_req(rx_link_req[0]),
    .link_cell(rx_link_cell[0]),
    .link_data(rx_link_data[0]),
    .link_mask(rx_link_mask[0]),
    .link_grant(rx_link_grant[0]),
    .end_req(end_req[0]),
    .end_push(end_push[0]),
    .end_push_first(end_push_first[0]),
    .end_push_last(end_push_last[0]),
    .end_push_cells(end_push_cells[0]),
    .end_unused(end_unused[0]),
    .end_chain_cells(end_chain_cells[0]),
    .end_grant(end_grant[0]),
    .write_active(write_active[0]),
    .write_cell(write_cell[0]),
    .ev_rx_frame(ev_rx_frame[0]),
    .ev_rx_crc_error(ev_rx_crc_error[0]),
    .ev_rx_drop(ev_rx_drop[0]),
    .ptp_valid(ptp_valid[0]),
    .ptp_stamp(ptp_stamp[0])
  );

  rx_port #(.PORT_INDEX(1)) u_rx_port1 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[1]),
    .rmii_rxd(rmii_rxd[1]),
    .rmii_crs_dv(rmii_crs_dv[1]),
    .rmii_rx_er(rmii_rx_er[1]),
    .rx_enable(rx_enable[1]),
    .default_vid(default_vid[1]),
    .default_pcp(default_pcp[1]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[1]),
    .lk_req_dst(lk_req_dst[1]),
    .lk_req_vid(lk_req_vid[1]),
    .lk_req_rtag(lk_req_rtag[1]),
    .lk_req_seq(lk_req_seq[1]),
    .lk_req_grant(lk_req_grant[1]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[1]),
    .undo_handle(undo_handle[1]),
    .undo_seq(undo_seq[1]),
    .undo_takeany(undo_takeany[1]),
    .undo_grant(undo_grant[1]),
    .frame_pcp(frame_pcp[1]),
    .frame_first_cell(frame_first_cell[1]),
    .alloc_req(alloc_req[1]),
    .alloc_first(alloc_first[1]),
    .alloc_grant(alloc_grant[1]),
    .alloc_deny(alloc_deny[1]),
    .alloc_early(alloc_early[1]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[1]),
    .bank_index(bank_write_bank[1]),
    .bank_cell(bank_write_cell[1]),
    .bank_data(bank_write_data[1]),
    .bank_grant(bank_write_grant[1]),
    .link_req(rx_link_req[1]),
    .link_cell(rx_link_cell[1]),
    .link_data(rx_link_data[1]),
    .link_mask(rx_link_mask[1]),
    .link_grant(rx_link_grant[1]),
    .end_req(end_req[1]),
    .end_push(end_push[1]),
    .end_push_first(end_push_first[1]),
    .end_push_last(end_push_last[1]),
    .end_push_cells(end_push_cells[1]),
    .end_unused(end_unused[1]),
    .end_chain_cells(end_chain_cells[1]),
    .end_grant(end_grant[1]),
    .write_active(write_active[1]),
    .write_cell(write_cell[1]),
    .ev_rx_frame(ev_rx_frame[1]),
    .ev_rx_crc_error(ev_rx_crc_error[1]),
    .ev_rx_drop(ev_rx_drop[1]),
    .ptp_valid(ptp_valid[1]),
    .ptp_stamp(ptp_stamp[1])
  );

  rx_port #(.PORT_INDEX(2)) u_rx_port2 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[2]),
    .rmii_rxd(rmii_rxd[2]),
    .rmii_crs_dv(rmii_crs_dv[2]),
    .rmii_rx_er(rmii_rx_er[2]),
    .rx_enable(rx_enable[2]),
    .default_vid(default_vid[2]),
    .default_pcp(default_pcp[2]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[2]),
    .lk_req_dst(lk_req_dst[2]),
    .lk_req_vid(lk_req_vid[2]),
    .lk_req_rtag(lk_req_rtag[2]),
    .lk_req_seq(lk_req_seq[2]),
    .lk_req_grant(lk_req_grant[2]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[2]),
    .undo_handle(undo_handle[2]),
    .undo_seq(undo_seq[2]),
    .undo_takeany(undo_takeany[2]),
    .undo_grant(undo_grant[2]),
    .frame_pcp(frame_pcp[2]),
    .frame_first_cell(frame_first_cell[2]),
    .alloc_req(alloc_req[2]),
    .alloc_first(alloc_first[2]),
    .alloc_grant(alloc_grant[2]),
    .alloc_deny(alloc_deny[2]),
    .alloc_early(alloc_early[2]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[2]),
    .bank_index(bank_write_bank[2]),
    .bank_cell(bank_write_cell[2]),
    .bank_data(bank_write_data[2]),
    .bank_grant(bank_write_grant[2]),
    .link_req(rx_link_req[2]),
    .link_cell(rx_link_cell[2]),
    .link_data(rx_link_data[2]),
    .link_mask(rx_link_mask[2]),
    .link_grant(rx_link_grant[2]),
    .end_req(end_req[2]),
    .end_push(end_push[2]),
    .end_push_first(end_push_first[2]),
    .end_push_last(end_push_last[2]),
    .end_push_cells(end_push_cells[2]),
    .end_unused(end_unused[2]),
    .end_chain_cells(end_chain_cells[2]),
    .end_grant(end_grant[2]),
    .write_active(write_active[2]),
    .write_cell(write_cell[2]),
    .ev_rx_frame(ev_rx_frame[2]),
    .ev_rx_crc_error(ev_rx_crc_error[2]),
    .ev_rx_drop(ev_rx_drop[2]),
    .ptp_valid(ptp_valid[2]),
    .ptp_stamp(ptp_stamp[2])
  );

  rx_port #(.PORT_INDEX(3)) u_rx_port3 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[3]),
    .rmii_rxd(rmii_rxd[3]),
    .rmii_crs_dv(rmii_crs_dv[3]),
    .rmii_rx_er(rmii_rx_er[3]),
    .rx_enable(rx_enable[3]),
    .default_vid(default_vid[3]),
    .default_pcp(default_pcp[3]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[3]),
    .lk_req_dst(lk_req_dst[3]),
    .lk_req_vid(lk_req_vid[3]),
    .lk_req_rtag(lk_req_rtag[3]),
    .lk_req_seq(lk_req_seq[3]),
    .lk_req_grant(lk_req_grant[3]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[3]),
    .undo_handle(undo_handle[3]),
    .undo_seq(undo_seq[3]),
    .undo_takeany(undo_takeany[3]),
    .undo_grant(undo_grant[3]),
    .frame_pcp(frame_pcp[3]),
    .frame_first_cell(frame_first_cell[3]),
    .alloc_req(alloc_req[3]),
    .alloc_first(alloc_first[3]),
    .alloc_grant(alloc_grant[3]),
    .alloc_deny(alloc_deny[3]),
    .alloc_early(alloc_early[3]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[3]),
    .bank_index(bank_write_bank[3]),
    .bank_cell(bank_write_cell[3]),
    .bank_data(bank_write_data[3]),
    .bank_grant(bank_write_grant[3]),
    .link_req(rx_link_req[3]),
    .link_cell(rx_link_cell[3]),
    .link_data(rx_link_data[3]),
    .link_mask(rx_link_mask[3]),
    .link_grant(rx_link_grant[3]),
    .end_req(end_req[3]),
    .end_push(end_push[3]),
    .end_push_first(end_push_first[3]),
    .end_push_last(end_push_last[3]),
    .end_push_cells(end_push_cells[3]),
    .end_unused(end_unused[3]),
    .end_chain_cells(end_chain_cells[3]),
    .end_grant(end_grant[3]),
    .write_active(write_active[3]),
    .write_cell(write_cell[3]),
    .ev_rx_frame(ev_rx_frame[3]),
    .ev_rx_crc_error(ev_rx_crc_error[3]),
    .ev_rx_drop(ev_rx_drop[3]),
    .ptp_valid(ptp_valid[3]),
    .ptp_stamp(ptp_stamp[3])
  );

  rx_port #(.PORT_INDEX(4)) u_rx_port4 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[4]),
    .rmii_rxd(rmii_rxd[4]),
    .rmii_crs_dv(rmii_crs_dv[4]),
    .rmii_rx_er(rmii_rx_er[4]),
    .rx_enable(rx_enable[4]),
    .default_vid(default_vid[4]),
    .default_pcp(default_pcp[4]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[4]),
    .lk_req_dst(lk_req_dst[4]),
    .lk_req_vid(lk_req_vid[4]),
    .lk_req_rtag(lk_req_rtag[4]),
    .lk_req_seq(lk_req_seq[4]),
    .lk_req_grant(lk_req_grant[4]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[4]),
    .undo_handle(undo_handle[4]),
    .undo_seq(undo_seq[4]),
    .undo_takeany(undo_takeany[4]),
    .undo_grant(undo_grant[4]),
    .frame_pcp(frame_pcp[4]),
    .frame_first_cell(frame_first_cell[4]),
    .alloc_req(alloc_req[4]),
    .alloc_first(alloc_first[4]),
    .alloc_grant(alloc_grant[4]),
    .alloc_deny(alloc_deny[4]),
    .alloc_early(alloc_early[4]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[4]),
    .bank_index(bank_write_bank[4]),
    .bank_cell(bank_write_cell[4]),
    .bank_data(bank_write_data[4]),
    .bank_grant(bank_write_grant[4]),
    .link_req(rx_link_req[4]),
    .link_cell(rx_link_cell[4]),
    .link_data(rx_link_data[4]),
    .link_mask(rx_link_mask[4]),
    .link_grant(rx_link_grant[4]),
    .end_req(end_req[4]),
    .end_push(end_push[4]),
    .end_push_first(end_push_first[4]),
    .end_push_last(end_push_last[4]),
    .end_push_cells(end_push_cells[4]),
    .end_unused(end_unused[4]),
    .end_chain_cells(end_chain_cells[4]),
    .end_grant(end_grant[4]),
    .write_active(write_active[4]),
    .write_cell(write_cell[4]),
    .ev_rx_frame(ev_rx_frame[4]),
    .ev_rx_crc_error(ev_rx_crc_error[4]),
    .ev_rx_drop(ev_rx_drop[4]),
    .ptp_valid(ptp_valid[4]),
    .ptp_stamp(ptp_stamp[4])
  );

  rx_port #(.PORT_INDEX(5)) u_rx_port5 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[5]),
    .rmii_rxd(rmii_rxd[5]),
    .rmii_crs_dv(rmii_crs_dv[5]),
    .rmii_rx_er(rmii_rx_er[5]),
    .rx_enable(rx_enable[5]),
    .default_vid(default_vid[5]),
    .default_pcp(default_pcp[5]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[5]),
    .lk_req_dst(lk_req_dst[5]),
    .lk_req_vid(lk_req_vid[5]),
    .lk_req_rtag(lk_req_rtag[5]),
    .lk_req_seq(lk_req_seq[5]),
    .lk_req_grant(lk_req_grant[5]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[5]),
    .undo_handle(undo_handle[5]),
    .undo_seq(undo_seq[5]),
    .undo_takeany(undo_takeany[5]),
    .undo_grant(undo_grant[5]),
    .frame_pcp(frame_pcp[5]),
    .frame_first_cell(frame_first_cell[5]),
    .alloc_req(alloc_req[5]),
    .alloc_first(alloc_first[5]),
    .alloc_grant(alloc_grant[5]),
    .alloc_deny(alloc_deny[5]),
    .alloc_early(alloc_early[5]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[5]),
    .bank_index(bank_write_bank[5]),
    .bank_cell(bank_write_cell[5]),
    .bank_data(bank_write_data[5]),
    .bank_grant(bank_write_grant[5]),
    .link_req(rx_link_req[5]),
    .link_cell(rx_link_cell[5]),
    .link_data(rx_link_data[5]),
    .link_mask(rx_link_mask[5]),
    .link_grant(rx_link_grant[5]),
    .end_req(end_req[5]),
    .end_push(end_push[5]),
    .end_push_first(end_push_first[5]),
    .end_push_last(end_push_last[5]),
    .end_push_cells(end_push_cells[5]),
    .end_unused(end_unused[5]),
    .end_chain_cells(end_chain_cells[5]),
    .end_grant(end_grant[5]),
    .write_active(write_active[5]),
    .write_cell(write_cell[5]),
    .ev_rx_frame(ev_rx_frame[5]),
    .ev_rx_crc_error(ev_rx_crc_error[5]),
    .ev_rx_drop(ev_rx_drop[5]),
    .ptp_valid(ptp_valid[5]),
    .ptp_stamp(ptp_stamp[5])
  );

  rx_port #(.PORT_INDEX(6)) u_rx_port6 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[6]),
    .rmii_rxd(rmii_rxd[6]),
    .rmii_crs_dv(rmii_crs_dv[6]),
    .rmii_rx_er(rmii_rx_er[6]),
    .rx_enable(rx_enable[6]),
    .default_vid(default_vid[6]),
    .default_pcp(default_pcp[6]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[6]),
    .lk_req_dst(lk_req_dst[6]),
    .lk_req_vid(lk_req_vid[6]),
    .lk_req_rtag(lk_req_rtag[6]),
    .lk_req_seq(lk_req_seq[6]),
    .lk_req_grant(lk_req_grant[6]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[6]),
    .undo_handle(undo_handle[6]),
    .undo_seq(undo_seq[6]),
    .undo_takeany(undo_takeany[6]),
    .undo_grant(undo_grant[6]),
    .frame_pcp(frame_pcp[6]),
    .frame_first_cell(frame_first_cell[6]),
    .alloc_req(alloc_req[6]),
    .alloc_first(alloc_first[6]),
    .alloc_grant(alloc_grant[6]),
    .alloc_deny(alloc_deny[6]),
    .alloc_early(alloc_early[6]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[6]),
    .bank_index(bank_write_bank[6]),
    .bank_cell(bank_write_cell[6]),
    .bank_data(bank_write_data[6]),
    .bank_grant(bank_write_grant[6]),
    .link_req(rx_link_req[6]),
    .link_cell(rx_link_cell[6]),
    .link_data(rx_link_data[6]),
    .link_mask(rx_link_mask[6]),
    .link_grant(rx_link_grant[6]),
    .end_req(end_req[6]),
    .end_push(end_push[6]),
    .end_push_first(end_push_first[6]),
    .end_push_last(end_push_last[6]),
    .end_push_cells(end_push_cells[6]),
    .end_unused(end_unused[6]),
    .end_chain_cells(end_chain_cells[6]),
    .end_grant(end_grant[6]),
    .write_active(write_active[6]),
    .write_cell(write_cell[6]),
    .ev_rx_frame(ev_rx_frame[6]),
    .ev_rx_crc_error(ev_rx_crc_error[6]),
    .ev_rx_drop(ev_rx_drop[6]),
    .ptp_valid(ptp_valid[6]),
    .ptp_stamp(ptp_stamp[6])
  );

  rx_port #(.PORT_INDEX(7)) u_rx_port7 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample[7]),
    .rmii_rxd(rmii_rxd[7]),
    .rmii_crs_dv(rmii_crs_dv[7]),
    .rmii_rx_er(rmii_rx_er[7]),
    .rx_enable(rx_enable[7]),
    .default_vid(default_vid[7]),
    .default_pcp(default_pcp[7]),
    .sweep_done(sweep_done),
    .tod(tod),
    .lk_req_valid(lk_req_valid[7]),
    .lk_req_dst(lk_req_dst[7]),
    .lk_req_vid(lk_req_vid[7]),
    .lk_req_rtag(lk_req_rtag[7]),
    .lk_req_seq(lk_req_seq[7]),
    .lk_req_grant(lk_req_grant[7]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_recovered(lk_res_recovered),
    .lk_res_takeany(lk_res_takeany),
    .lk_res_handle(lk_res_handle),
    .enq_accept(enq_accept),
    .undo_valid(undo_valid[7]),
    .undo_handle(undo_handle[7]),
    .undo_seq(undo_seq[7]),
    .undo_takeany(undo_takeany[7]),
    .undo_grant(undo_grant[7]),
    .frame_pcp(frame_pcp[7]),
    .frame_first_cell(frame_first_cell[7]),
    .alloc_req(alloc_req[7]),
    .alloc_first(alloc_first[7]),
    .alloc_grant(alloc_grant[7]),
    .alloc_deny(alloc_deny[7]),
    .alloc_early(alloc_early[7]),
    .alloc_cell(alloc_cell),
    .bank_req(bank_write_req[7]),
    .bank_index(bank_write_bank[7]),
    .bank_cell(bank_write_cell[7]),
    .bank_data(bank_write_data[7]),
    .bank_grant(bank_write_grant[7]),
    .link_req(rx_link_req[7]),
    .link_cell(rx_link_cell[7]),
    .link_data(rx_link_data[7]),
    .link_mask(rx_link_mask[7]),
    .link_grant(rx_link_grant[7]),
    .end_req(end_req[7]),
    .end_push(end_push[7]),
    .end_push_first(end_push_first[7]),
    .end_push_last(end_push_last[7]),
    .end_push_cells(end_push_cells[7]),
    .end_unused(end_unused[7]),
    .end_chain_cells(end_chain_cells[7]),
    .end_grant(end_grant[7]),
    .write_active(write_active[7]),
    .write_cell(write_cell[7]),
    .ev_rx_frame(ev_rx_frame[7]),
    .ev_rx_crc_error(ev_rx_crc_error[7]),
    .ev_rx_drop(ev_rx_drop[7]),
    .ptp_valid(ptp_valid[7]),
    .ptp_stamp(ptp_stamp[7])
  );

  tx_port u_tx_port0 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[0]),
    .rmii_txd(rmii_txd[0]),
    .rmii_tx_en(rmii_tx_en[0]),
    .tx_enable(tx_enable[0]),
    .queue_quota(queue_quota[0]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[0]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[0]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[0]),
    .gcl_load(gcl_load[0]),
    .gcl_restart(gcl_restart[0]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[0]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[0]),
    .bank_read_bank(bank_read_bank[0]),
    .bank_read_cell(bank_read_cell[0]),
    .bank_read_grant(bank_read_grant[0]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[0]),
    .link_cell(tx_link_cell[0]),
    .link_grant(tx_link_grant[0]),
    .link_data(link_read_data),
    .release_req(release_req[0]),
    .release_count(release_count[0]),
    .release_first(release_first[0]),
    .release_last(release_last[0]),
    .release_cells(release_cells[0]),
    .release_grant(release_grant[0]),
    .ev_tx_frame(ev_tx_frame[0])
  );

  tx_port u_tx_port1 (
    .clk(group_clk[0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[1]),
    .rmii_txd(rmii_txd[1]),
    .rmii_tx_en(rmii_tx_en[1]),
    .tx_enable(tx_enable[1]),
    .queue_quota(queue_quota[1]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[1]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[1]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[1]),
    .gcl_load(gcl_load[1]),
    .gcl_restart(gcl_restart[1]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[1]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[1]),
    .bank_read_bank(bank_read_bank[1]),
    .bank_read_cell(bank_read_cell[1]),
    .bank_read_grant(bank_read_grant[1]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[1]),
    .link_cell(tx_link_cell[1]),
    .link_grant(tx_link_grant[1]),
    .link_data(link_read_data),
    .release_req(release_req[1]),
    .release_count(release_count[1]),
    .release_first(release_first[1]),
    .release_last(release_last[1]),
    .release_cells(release_cells[1]),
    .release_grant(release_grant[1]),
    .ev_tx_frame(ev_tx_frame[1])
  );

  tx_port u_tx_port2 (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[2]),
    .rmii_txd(rmii_txd[2]),
    .rmii_tx_en(rmii_tx_en[2]),
    .tx_enable(tx_enable[2]),
    .queue_quota(queue_quota[2]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[2]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[2]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[2]),
    .gcl_load(gcl_load[2]),
    .gcl_restart(gcl_restart[2]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[2]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[2]),
    .bank_read_bank(bank_read_bank[2]),
    .bank_read_cell(bank_read_cell[2]),
    .bank_read_grant(bank_read_grant[2]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[2]),
    .link_cell(tx_link_cell[2]),
    .link_grant(tx_link_grant[2]),
    .link_data(link_read_data),
    .release_req(release_req[2]),
    .release_count(release_count[2]),
    .release_first(release_first[2]),
    .release_last(release_last[2]),
    .release_cells(release_cells[2]),
    .release_grant(release_grant[2]),
    .ev_tx_frame(ev_tx_frame[2])
  );

  tx_port u_tx_port3 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[3]),
    .rmii_txd(rmii_txd[3]),
    .rmii_tx_en(rmii_tx_en[3]),
    .tx_enable(tx_enable[3]),
    .queue_quota(queue_quota[3]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[3]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[3]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[3]),
    .gcl_load(gcl_load[3]),
    .gcl_restart(gcl_restart[3]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[3]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[3]),
    .bank_read_bank(bank_read_bank[3]),
    .bank_read_cell(bank_read_cell[3]),
    .bank_read_grant(bank_read_grant[3]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[3]),
    .link_cell(tx_link_cell[3]),
    .link_grant(tx_link_grant[3]),
    .link_data(link_read_data),
    .release_req(release_req[3]),
    .release_count(release_count[3]),
    .release_first(release_first[3]),
    .release_last(release_last[3]),
    .release_cells(release_cells[3]),
    .release_grant(release_grant[3]),
    .ev_tx_frame(ev_tx_frame[3])
  );

  tx_port u_tx_port4 (
    .clk(group_clk[3]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[4]),
    .rmii_txd(rmii_txd[4]),
    .rmii_tx_en(rmii_tx_en[4]),
    .tx_enable(tx_enable[4]),
    .queue_quota(queue_quota[4]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[4]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[4]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[4]),
    .gcl_load(gcl_load[4]),
    .gcl_restart(gcl_restart[4]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[4]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[4]),
    .bank_read_bank(bank_read_bank[4]),
    .bank_read_cell(bank_read_cell[4]),
    .bank_read_grant(bank_read_grant[4]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[4]),
    .link_cell(tx_link_cell[4]),
    .link_grant(tx_link_grant[4]),
    .link_data(link_read_data),
    .release_req(release_req[4]),
    .release_count(release_count[4]),
    .release_first(release_first[4]),
    .release_last(release_last[4]),
    .release_cells(release_cells[4]),
    .release_grant(release_grant[4]),
    .ev_tx_frame(ev_tx_frame[4])
  );

  tx_port u_tx_port5 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[5]),
    .rmii_txd(rmii_txd[5]),
    .rmii_tx_en(rmii_tx_en[5]),
    .tx_enable(tx_enable[5]),
    .queue_quota(queue_quota[5]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[5]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[5]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[5]),
    .gcl_load(gcl_load[5]),
    .gcl_restart(gcl_restart[5]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[5]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[5]),
    .bank_read_bank(bank_read_bank[5]),
    .bank_read_cell(bank_read_cell[5]),
    .bank_read_grant(bank_read_grant[5]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[5]),
    .link_cell(tx_link_cell[5]),
    .link_grant(tx_link_grant[5]),
    .link_data(link_read_data),
    .release_req(release_req[5]),
    .release_count(release_count[5]),
    .release_first(release_first[5]),
    .release_last(release_last[5]),
    .release_cells(release_cells[5]),
    .release_grant(release_grant[5]),
    .ev_tx_frame(ev_tx_frame[5])
  );

  tx_port u_tx_port6 (
    .clk(group_clk[2]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[6]),
    .rmii_txd(rmii_txd[6]),
    .rmii_tx_en(rmii_tx_en[6]),
    .tx_enable(tx_enable[6]),
    .queue_quota(queue_quota[6]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[6]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[6]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[6]),
    .gcl_load(gcl_load[6]),
    .gcl_restart(gcl_restart[6]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[6]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[6]),
    .bank_read_bank(bank_read_bank[6]),
    .bank_read_cell(bank_read_cell[6]),
    .bank_read_grant(bank_read_grant[6]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[6]),
    .link_cell(tx_link_cell[6]),
    .link_grant(tx_link_grant[6]),
    .link_data(link_read_data),
    .release_req(release_req[6]),
    .release_count(release_count[6]),
    .release_first(release_first[6]),
    .release_last(release_last[6]),
    .release_cells(release_cells[6]),
    .release_grant(release_grant[6]),
    .ev_tx_frame(ev_tx_frame[6])
  );

  tx_port u_tx_port7 (
    .clk(group_clk[1]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch[7]),
    .rmii_txd(rmii_txd[7]),
    .rmii_tx_en(rmii_tx_en[7]),
    .tx_enable(tx_enable[7]),
    .queue_quota(queue_quota[7]),
    .lk_res_valid(lk_res_valid),
    .lk_res_port(lk_res_port),
    .lk_res_member(lk_res_mask[7]),
    .enq_first_cell(enq_first_cell),
    .enq_pcp(enq_pcp),
    .enq_accept(enq_accept[7]),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .gcl_enable(gcl_enable[7]),
    .gcl_load(gcl_load[7]),
    .gcl_restart(gcl_restart[7]),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need[7]),
    .write_active(write_active),
    .write_cell(write_cell),
    .bank_read_req(bank_read_req[7]),
    .bank_read_bank(bank_read_bank[7]),
    .bank_read_cell(bank_read_cell[7]),
    .bank_read_grant(bank_read_grant[7]),
    .bank_read_data(bank_read_data),
    .link_req(tx_link_req[7]),
    .link_cell(tx_link_cell[7]),
    .link_grant(tx_link_grant[7]),
    .link_data(link_read_data),
    .release_req(release_req[7]),
    .release_count(release_count[7]),
    .release_first(release_first[7]),
    .release_last(release_last[7]),
    .release_cells(release_cells[7]),
    .release_grant(release_grant[7]),
    .ev_tx_frame(ev_tx_frame[7])
  );

endmodule

module cell_buffer
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // receive side cell allocation
  input  logic [NUM_PORTS-1:0] alloc_req,
  input  logic [NUM_PORTS-1:0] alloc_first,
  output logic [NUM_PORTS-1:0] alloc_grant,
  output logic [NUM_PORTS-1:0] alloc_deny,
  output logic [NUM_PORTS-1:0] alloc_early,
  output logic [CELL_BITS-1:0] alloc_cell,
  // receive side word writes
  input  logic [NUM_PORTS-1:0] bank_write_req,
  input  logic [NUM_PORTS-1:0][1:0] bank_write_bank,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] bank_write_cell,
  input  logic [NUM_PORTS-1:0][31:0] bank_write_data,
  output logic [NUM_PORTS-1:0] bank_write_grant,
  // receive side link writes
  input  logic [NUM_PORTS-1:0] rx_link_req,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] rx_link_cell,
  input  logic [NUM_PORTS-1:0][15:0] rx_link_data,
  input  logic [NUM_PORTS-1:0][1:0] rx_link_mask,
  output logic [NUM_PORTS-1:0] rx_link_grant,
  // receive side frame end
  input  logic [NUM_PORTS-1:0] end_req,
  input  logic [NUM_PORTS-1:0] end_push,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_first,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_last,
  input  logic [NUM_PORTS-1:0][6:0] end_push_cells,
  input  logic [NUM_PORTS-1:0][6:0] end_unused,
  input  logic [NUM_PORTS-1:0][6:0] end_chain_cells,
  output logic [NUM_PORTS-1:0] end_grant,
  output logic done_valid,
  output logic [2:0] done_port,
  output logic [6:0] done_cells,
  // enqueue fields of the port named by the lookup result
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] rx_first_cell,
  input  logic [NUM_PORTS-1:0][2:0] rx_pcp,
  input  logic [2:0] lk_res_port,
  output logic [CELL_BITS-1:0] enq_first_cell,
  output logic [2:0] enq_pcp,
  // transmit side word reads
  input  logic [NUM_PORTS-1:0] bank_read_req,
  input  logic [NUM_PORTS-1:0][1:0] bank_read_bank,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] bank_read_cell,
  output logic [NUM_PORTS-1:0] bank_read_grant,
  output logic [31:0] bank_read_data,
  // transmit side link reads
  input  logic [NUM_PORTS-1:0] tx_link_req,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] tx_link_cell,
  output logic [NUM_PORTS-1:0] tx_link_grant,
  output logic [15:0] link_read_data,
  // transmit side releases
  input  logic [NUM_PORTS-1:0] release_req,
  input  logic [NUM_PORTS-1:0] release_count,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_first,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_last,
  input  logic [NUM_PORTS-1:0][6:0] release_cells,
  output logic [NUM_PORTS-1:0] release_grant,
  // status
  output logic sweep_done,
  output logic [10:0] free_cells,
  output logic ev_admission_drop
);

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][CELL_BITS-1:0] bank_address;
  logic [31:0] bank_wdata;
  logic [3:0][31:0] bank_rdata;
  logic link_enable;
  logic link_write;
  logic [CELL_BITS-1:0] link_address;
  logic [15:0] link_wdata;
  logic [15:0] link_wmask;
  logic reserve_ok;
  logic reserve;
  logic pop;
  logic push;
  logic [6:0] push_cells;
  logic give_back;
  logic [6:0] give_back_cells;
  logic deny;

  assign enq_first_cell = rx_first_cell[lk_res_port];
  assign enq_pcp = rx_pcp[lk_res_port];

  bank_arbiter u_bank_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .write_req(bank_write_req),
    .write_bank(bank_write_bank),
    .write_cell(bank_write_cell),
    .write_data(bank_write_data),
    .write_grant(bank_write_grant),
    .read_req(bank_read_req),
    .read_bank(bank_read_bank),
    .read_cell(bank_read_cell),
    .read_grant(bank_read_grant),
    .read_data(bank_read_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  kowhai_sram_1024x32 u_buf_bank0 (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(bank_wdata),
    .wmask(32'hFFFFFFFF),
    .rdata(bank_rdata[0])
  );

  kowhai_sram_1024x32 u_buf_bank1 (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(bank_wdata),
    .wmask(32'hFFFFFFFF),
    .rdata(bank_rdata[1])
  );

  kowhai_sram_1024x32 u_buf_bank2 (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(bank_wdata),
    .wmask(32'hFFFFFFFF),
    .rdata(bank_rdata[2])
  );

  kowhai_sram_1024x32 u_buf_bank3 (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_address[3]),
    .wdata(bank_wdata),
    .wmask(32'hFFFFFFFF),
    .rdata(bank_rdata[3])
  );

  link_controller u_link_controller (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .alloc_req(alloc_req),
    .alloc_first(alloc_first),
    .alloc_grant(alloc_grant),
    .alloc_deny(alloc_deny),
    .alloc_early(alloc_early),
    .alloc_cell(alloc_cell),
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
    .tx_link_req(tx_link_req),
    .tx_link_cell(tx_link_cell),
    .tx_link_grant(tx_link_grant),
    .release_req(release_req),
    .release_count(release_count),
    .release_first(release_first),
    .release_last(release_last),
    .release_cells(release_cells),
    .release_grant(release_grant),
    .reserve_ok(reserve_ok),
    .reserve(reserve),
    .pop(pop),
    .push(push),
    .push_cells(push_cells),
    .give_back(give_back),
    .give_back_cells(give_back_cells),
    .deny(deny),
    .link_enable(link_enable),
    .link_write(link_write),
    .link_address(link_address),
    .link_wdata(link_wdata),
    .link_wmask(link_wmask),
    .link_rdata(link_read_data),
    .sweep_done(sweep_done)
  );

  kowhai_sram_1024x16 u_cell_link (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(link_enable),
    .write(link_write),
    .addr(link_address),
    .wdata(link_wdata),
    .wmask(link_wmask),
    .rdata(link_read_data)
  );

  admission u_admission (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .reserve(reserve),
    .pop(pop),
    .push(push),
    .push_cells(push_cells),
    .give_back(give_back),
    .give_back_cells(give_back_cells),
    .deny(deny),
    .reserve_ok(reserve_ok),
    .free_cells(free_cells),
    .ev_admission_drop(ev_admission_drop)
  );

endmodule

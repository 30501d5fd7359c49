module bank_arbiter
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // receive side word writes
  input  logic [NUM_PORTS-1:0] write_req,
  input  logic [NUM_PORTS-1:0][1:0] write_bank,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] write_cell,
  input  logic [NUM_PORTS-1:0][31:0] write_data,
  output logic [NUM_PORTS-1:0] write_grant,
  // transmit side word reads
  input  logic [NUM_PORTS-1:0] read_req,
  input  logic [NUM_PORTS-1:0][1:0] read_bank,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] read_cell,
  output logic [NUM_PORTS-1:0] read_grant,
  output logic [31:0] read_data,
  // bank macros
  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [3:0][CELL_BITS-1:0] bank_address,
  output logic [31:0] bank_wdata,
  input  logic [3:0][31:0] bank_rdata
);

  logic [NUM_PORTS-1:0] read_eligible;
  logic [3:0] bank_has_write;
  logic write_valid;
  logic [1:0] selected_write_bank;
  logic [CELL_BITS-1:0] selected_write_cell;
  logic read_valid;
  logic [1:0] selected_read_bank;
  logic [CELL_BITS-1:0] selected_read_cell;
  logic [1:0] read_bank_stage1;
  logic [1:0] read_bank_stage2;

  // one word write per cycle over all banks; a port writes at most one
  // word every 32 cycles, so each request is served within 8 cycles,
  // before the next byte lands in the same lane
  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(write_req),
    .advance(1'b1),
    .grant(write_grant)
  );

  always_comb begin
    write_valid = |write_req;
    selected_write_bank = 2'd0;
    selected_write_cell = '0;
    bank_wdata = 32'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (write_grant[port]) begin
        selected_write_bank = selected_write_bank | write_bank[port];
        selected_write_cell = selected_write_cell | write_cell[port];
        bank_wdata = bank_wdata | write_data[port];
      end
    end
  end

  // a read waits while any write is pending on its bank, which keeps the
  // read choice independent of the write arbiter's result
  always_comb begin
    bank_has_write = 4'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (write_req[port]) begin
        bank_has_write[write_bank[port]] = 1'b1;
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_eligible[port] = read_req[port] && !bank_has_write[read_bank[port]];
    end
  end

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(read_eligible),
    .advance(1'b1),
    .grant(read_grant)
  );

  always_comb begin
    read_valid = |read_eligible;
    selected_read_bank = 2'd0;
    selected_read_cell = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (read_grant[port]) begin
        selected_read_bank = selected_read_bank | read_bank[port];
        selected_read_cell = selected_read_cell | read_cell[port];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_valid && selected_write_bank == 2'(bank);
      bank_enable[bank] = bank_write[bank] || (read_valid && selected_read_bank == 2'(bank));
      bank_address[bank] = bank_write[bank] ? selected_write_cell : selected_read_cell;
    end
  end

  // read data is registered in the wrapper two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_stage1 <= 2'd0;
      read_bank_stage2 <= 2'd0;
    end else begin
      read_bank_stage1 <= selected_read_bank;
      read_bank_stage2 <= read_bank_stage1;
    end
  end

  assign read_data = bank_rdata[read_bank_stage2];

endmodule

module spi_slave (
  input  logic spi_clk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic rst_n_async,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  output logic req_valid,
  output logic req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic req_done,
  input  logic [31:0] req_rdata,
  input  logic req_refused,
  input  logic sweep_done
);

  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ = 8'h00;

  logic transfer_rst_n;
  logic [6:0] bit_count;
  logic [30:0] shift_reg;
  logic frame_read;
  logic frame_write;
  logic status_busy;
  logic status_refused;
  logic read_ready;
  logic frame_armed;
  logic miso_next;

  logic [7:0] command;
  logic [15:0] address;
  logic command_valid;
  logic register_hit;
  logic fdb_hit;
  logic frer_hit;
  logic gcl_hit;
  logic table_hit;
  logic pending;
  logic answered;
  logic accept;

  logic req_toggle;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic ack_synced;
  logic sweep_synced;
  logic armed_synced;

  logic req_synced;
  logic req_seen;
  logic ack_toggle;
  logic [31:0] resp_data;
  logic resp_refused;
  logic cs_n_synced;
  logic armed;
  logic request_arrived;
  logic reset_active;
  logic request_clk;
  logic response_clk;

  // spi side crossings
  kowhai_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b000)
  ) u_spi_sync (
    .clk(spi_clk),
    .rst_n(rst_n_async),
    .d({ack_toggle, sweep_done, armed}),
    .q({ack_synced, sweep_synced, armed_synced})
  );

  // frame decode at the last address bit
  assign command = shift_reg[22:15];
  assign address = {shift_reg[14:0], spi_mosi};
  assign command_valid = command == COMMAND_WRITE || command == COMMAND_READ;
  assign table_hit = fdb_hit || frer_hit || gcl_hit;
  assign pending = ack_synced != req_toggle;
  assign answered = frame_read && !pending;
  assign accept = armed_synced && command_valid && !pending
                  && (register_hit || (table_hit && sweep_synced));

  register_decoder u_decoder (
    .addr(address),
    .register_hit(register_hit),
    .fdb_hit(fdb_hit),
    .frer_hit(frer_hit),
    .gcl_hit(gcl_hit)
  );

  // transfer state
  // Chip select high clears the transfer as well as rst_n, because SCLK does
  // not run between frames and no clocked clear could act there.
  assign transfer_rst_n = rst_n_async && !spi_cs_n;

  // The status pattern goes out only in frames that began armed. After rst_n
  // inside a frame the counter restarts mid-frame, and a pattern sent from
  // there would land in the data bits of the host's frame.
  always_comb begin
    case (bit_count)
      7'd23: miso_next = armed_synced;
      7'd24: miso_next = 1'b0;
      7'd25: miso_next = frame_armed;
      7'd26: miso_next = 1'b0;
      7'd27: miso_next = 1'b0;
      7'd28: miso_next = status_busy;
      7'd29: miso_next = status_refused || (answered && resp_refused);
      7'd30: miso_next = frame_write || (answered && !resp_refused);
      7'd31: miso_next = read_ready && resp_data[31];
      default: miso_next = read_ready && bit_count < 7'd63 && shift_reg[30];
    endcase
  end

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift_reg <= '0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      status_busy <= 1'b0;
      status_refused <= 1'b0;
      read_ready <= 1'b0;
      frame_armed <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_count != 7'd64) begin
        bit_count <= bit_count + 7'd1;
      end
      if (bit_count == 7'd31 && read_ready) begin
        shift_reg <= resp_data[30:0];
      end else begin
        shift_reg <= {shift_reg[29:0], spi_mosi};
      end
      spi_miso <= miso_next;
      if (bit_count == 7'd23) begin
        frame_armed <= armed_synced;
      end
      if (bit_count == 7'd23 && armed_synced) begin
        status_busy <= command_valid && pending;
        status_refused <= !command_valid || (!pending && !accept);
        frame_read <= accept && command == COMMAND_READ;
        frame_write <= accept && command == COMMAND_WRITE;
      end
      if (bit_count == 7'd30) begin
        read_ready <= answered && !resp_refused;
      end
    end
  end

  // held request
  always_ff @(posedge spi_clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      req_toggle <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else begin
      if (bit_count == 7'd23 && accept) begin
        hold_write <= command == COMMAND_WRITE;
        hold_addr <= address;
        if (command == COMMAND_READ) begin
          req_toggle <= !req_toggle;
        end
      end
      if (bit_count == 7'd63 && frame_write) begin
        hold_wdata <= {shift_reg[30:0], spi_mosi};
        req_toggle <= !req_toggle;
      end
    end
  end

  // core side crossings
  kowhai_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({req_toggle, spi_cs_n}),
    .q({req_synced, cs_n_synced})
  );

  // request to the registers
  assign request_arrived = req_synced != req_seen;

  // The address stays on the free clock, because it starts the register read
  // multiplexer, whose path a later launch through a gate leaves short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      req_valid <= 1'b0;
      req_addr <= '0;
    end else begin
      req_seen <= req_synced;
      req_valid <= request_arrived;
      if (request_arrived) begin
        req_addr <= hold_addr;
      end
    end
  end

  // The gates stay open while rst_n is low, so that the flops clear even in a
  // simulator that sees no reset edge at time zero.
  assign reset_active = !rst_n;

  // request words, loaded once a transfer
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  kowhai_clock_gate u_request_gate (
    .clk(clk),
    .enable(reset_active || request_arrived),
    .test_enable(scan_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_wdata <= '0;
    end else begin
      req_write <= hold_write;
      req_wdata <= hold_wdata;
    end
  end

  // response and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (req_done) begin
      ack_toggle <= !ack_toggle;
    end
  end

  kowhai_clock_gate u_response_gate (
    .clk(clk),
    .enable(reset_active || req_done),
    .test_enable(scan_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_data <= '0;
      resp_refused <= 1'b0;
    end else begin
      resp_data <= req_rdata;
      resp_refused <= req_refused;
    end
  end

  // A host may keep clocking a frame through a chip reset. Requests wait until
  // chip select has been seen high after rst_n, so the rest of that frame is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_synced) begin
      armed <= 1'b1;
    end
  end

endmodule

module regs
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic req_done,
  output logic [31:0] req_rdata,
  output logic req_refused,
  output logic tbl_valid,
  output logic tbl_write,
  output logic [15:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic fdb_tbl_done,
  input  logic [31:0] fdb_tbl_rdata,
  input  logic frer_tbl_done,
  input  logic [31:0] frer_tbl_rdata,
  input  logic gcl_tbl_done,
  input  logic [31:0] gcl_tbl_rdata,
  input  logic sweep_done,
  output logic [7:0] rx_enable,
  output logic [7:0] tx_enable,
  output logic [7:0][11:0] default_vid,
  output logic [7:0][2:0] default_pcp,
  output logic ring_block_enable,
  output logic ring_block_port,
  output logic frer_enable,
  output logic [11:0] frer_reset_ms,
  output logic [15:0][31:0] vlan_table,
  output logic [7:0][QUEUES_PER_PORT-1:0][10:0] queue_quota,
  output logic [7:0] gcl_enable,
  output logic [7:0][6:0] gcl_last_index,
  output logic [7:0][63:0] gcl_base_time,
  output logic [7:0][31:0] gcl_cycle_ns,
  output logic tod_set,
  output logic [63:0] tod_set_value,
  output logic [7:0] tod_increment_ns,
  input  logic [63:0] tod,
  output logic mdio_start,
  output logic [31:0] mdio_command,
  input  logic mdio_busy,
  input  logic mdio_done,
  input  logic [15:0] mdio_rdata,
  input  logic [7:0] ev_rx_frame,
  input  logic [7:0] ev_rx_crc_error,
  input  logic [7:0] ev_rx_drop,
  input  logic [7:0] ev_tx_frame,
  input  logic ev_frer_discard,
  input  logic ev_frer_alias,
  input  logic ev_admission_drop,
  input  logic [7:0] ptp_valid,
  input  logic [7:0][63:0] ptp_stamp,
  input  logic pps_pulse,
  input  logic [10:0] free_cells,
  output logic irq
);

  localparam logic [31:0] CHIP_ID = 32'h4B54_5301;

  logic register_hit;
  logic fdb_hit;
  logic frer_hit;
  logic gcl_hit;
  logic register_write;
  logic register_read;
  logic [2:0] port;
  logic [3:0] port_offset;
  logic [31:0] read_data;

  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_set;
  logic [11:0] irq_clear;
  logic [15:0] frer_discards;
  logic [15:0] frer_aliases;
  logic [31:0] tod_sec_latched;
  logic [31:0] tod_set_sec;
  logic [31:0] tod_set_ns;
  logic [7:0][15:0] rx_frames;
  logic [7:0][15:0] rx_crc_errors;
  logic [7:0][15:0] rx_drops;
  logic [7:0][15:0] tx_frames;
  logic [7:0][63:0] ptp_time;
  logic [15:0] vlan_valid;
  logic [15:0][11:0] vlan_vid;
  logic [15:0][7:0] vlan_members;
  logic [7:0][31:0] gcl_base_sec;
  logic [7:0][31:0] gcl_base_ns;

  logic wait_fdb;
  logic wait_frer;
  logic wait_gcl;
  logic table_done;
  logic [31:0] table_rdata;

  // decode
  register_decoder u_decoder (
    .addr(req_addr),
    .register_hit(register_hit),
    .fdb_hit(fdb_hit),
    .frer_hit(frer_hit),
    .gcl_hit(gcl_hit)
  );

  assign register_write = req_valid && req_write && register_hit;
  assign register_read = req_valid && !req_write && register_hit;
  assign port = req_addr[6:4];
  assign port_offset = req_addr[3:0];

  // read multiplexer
  always_comb begin
    read_data = '0;
    if (req_addr[15:4] == 12'h000) begin
      case (req_addr[3:0])
        4'h0: read_data = CHIP_ID;
        4'h1: read_data = {31'd0, sweep_done};
        4'h2: read_data = {20'd0, irq_status};
        4'h3: read_data = {20'd0, irq_enable};
        4'h4: read_data = {16'd0, tx_enable, rx_enable};
        4'h5: read_data = {30'd0, ring_block_port, ring_block_enable};
        4'h6: read_data = {frer_enable, 19'd0, frer_reset_ms};
        4'h7: read_data = {16'd0, frer_discards};
        4'h8: read_data = {16'd0, frer_aliases};
        4'h9: read_data = {21'd0, free_cells};
        4'hB: read_data = {mdio_busy, 15'd0, mdio_rdata};
        default: read_data = '0;
      endcase
    end else if (req_addr[15:4] == 12'h001) begin
      case (req_addr[3:0])
        4'h0: read_data = tod_sec_latched;
        4'h1: read_data = tod[31:0];
        4'h2: read_data = tod_set_sec;
        4'h4: read_data = {24'd0, tod_increment_ns};
        default: read_data = '0;
      endcase
    end else if (req_addr[15:4] == 12'h002) begin
      read_data = vlan_table[req_addr[3:0]];
    end else if (req_addr[15:4] == 12'h003) begin
      read_data = {17'd0, default_pcp[req_addr[2:0]], default_vid[req_addr[2:0]]};
    end else if (req_addr[15:8] == 8'h01) begin
      case (port_offset)
        4'h0: read_data = {16'd0, rx_frames[port]};
        4'h1: read_data = {16'd0, rx_crc_errors[port]};
        4'h2: read_data = {16'd0, rx_drops[port]};
        4'h3: read_data = {16'd0, tx_frames[port]};
        4'h4: read_data = ptp_time[port][63:32];
        4'h5: read_data = ptp_time[port][31:0];
        default: read_data = {21'd0, queue_quota[port][port_offset[2:0]]};
      endcase
    end else begin
      case (req_addr[1:0])
        2'd0: read_data = {17'd0, gcl_last_index[req_addr[5:3]], 7'd0, gcl_enable[req_addr[5:3]]};
        2'd1: read_data = gcl_base_sec[req_addr[5:3]];
        2'd2: read_data = gcl_base_ns[req_addr[5:3]];
        default: read_data = gcl_cycle_ns[req_addr[5:3]];
      endcase
    end
  end

  // request and table port
  assign table_done = (wait_fdb && fdb_tbl_done) || (wait_frer && frer_tbl_done) || (wait_gcl && gcl_tbl_done);

  always_comb begin
    if (wait_fdb) begin
      table_rdata = fdb_tbl_rdata;
    end else if (wait_frer) begin
      table_rdata = frer_tbl_rdata;
    end else begin
      table_rdata = gcl_tbl_rdata;
    end
  end

  // The request words are held until the next request, so the table port
  // takes them as they are and saves a cycle of the turnaround.
  assign tbl_valid = req_valid && (fdb_hit || frer_hit || gcl_hit) && sweep_done;
  assign tbl_write = req_write;
  assign tbl_addr = req_addr;
  assign tbl_wdata = req_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_done <= 1'b0;
      req_rdata <= '0;
      req_refused <= 1'b0;
      wait_fdb <= 1'b0;
      wait_frer <= 1'b0;
      wait_gcl <= 1'b0;
    end else begin
      req_done <= 1'b0;
      if (tbl_valid) begin
        wait_fdb <= fdb_hit;
        wait_frer <= frer_hit;
        wait_gcl <= gcl_hit;
      end else if (req_valid) begin
        req_done <= 1'b1;
        req_refused <= !register_hit;
        req_rdata <= register_read ? read_data : '0;
      end else if (table_done) begin
        wait_fdb <= 1'b0;
        wait_frer <= 1'b0;
        wait_gcl <= 1'b0;
        req_done <= 1'b1;
        req_refused <= 1'b0;
        req_rdata <= tbl_write ? '0 : table_rdata;
      end
    end
  end

  // interrupts
  assign irq_set = {pps_pulse, mdio_done, ev_admission_drop, ev_frer_alias, ptp_valid};
  assign irq_clear = (register_write && req_addr == 16'h0002) ? req_wdata[11:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // global control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      rx_enable <= 8'hFF;
      tx_enable <= 8'hFF;
      ring_block_enable <= 1'b0;
      ring_block_port <= 1'b0;
      frer_enable <= 1'b1;
      frer_reset_ms <= 12'd1000;
      mdio_start <= 1'b0;
      mdio_command <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (register_write && req_addr[15:4] == 12'h000) begin
        case (req_addr[3:0])
          4'h3: irq_enable <= req_wdata[11:0];
          4'h4: begin
            rx_enable <= req_wdata[7:0];
            tx_enable <= req_wdata[15:8];
          end
          4'h5: begin
            ring_block_enable <= req_wdata[0];
            ring_block_port <= req_wdata[1];
          end
          4'h6: begin
            frer_enable <= req_wdata[31];
            frer_reset_ms <= req_wdata[11:0];
          end
          4'hA: begin
            mdio_start <= 1'b1;
            mdio_command <= req_wdata;
          end
          default: ;
        endcase
      end
    end
  end

  // time of day access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_sec_latched <= '0;
      tod_set_sec <= '0;
      tod_set_ns <= '0;
      tod_set <= 1'b0;
      tod_increment_ns <= 8'd10;
    end else begin
      tod_set <= 1'b0;
      if (register_read && req_addr == 16'h0011) begin
        tod_sec_latched <= tod[63:32];
      end
      if (register_write && req_addr == 16'h0012) begin
        tod_set_sec <= req_wdata;
      end
      if (register_write && req_addr == 16'h0013) begin
        tod_set_ns <= req_wdata;
        tod_set <= 1'b1;
      end
      if (register_write && req_addr == 16'h0014) begin
        tod_increment_ns <= req_wdata[7:0];
      end
    end
  end

  assign tod_set_value = {tod_set_sec, tod_set_ns};

  // vlan table and port defaults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_valid <= '0;
      vlan_vid <= '0;
      vlan_members <= '0;
      for (int index = 0; index < 8; index++) begin
        default_vid[index] <= 12'd1;
        default_pcp[index] <= 3'd0;
      end
    end else if (register_write) begin
      if (req_addr[15:4] == 12'h002) begin
        vlan_valid[req_addr[3:0]] <= req_wdata[31];
        vlan_vid[req_addr[3:0]] <= req_wdata[27:16];
        vlan_members[req_addr[3:0]] <= req_wdata[7:0];
      end
      if (req_addr[15:3] == 13'h0006) begin
        default_vid[req_addr[2:0]] <= req_wdata[11:0];
        default_pcp[req_addr[2:0]] <= req_wdata[14:12];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      vlan_table[index] = {vlan_valid[index], 3'd0, vlan_vid[index], 8'd0, vlan_members[index]};
    end
  end

  // per-port counters and stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= '0;
      rx_crc_errors <= '0;
      rx_drops <= '0;
      tx_frames <= '0;
      ptp_time <= '0;
      frer_discards <= '0;
      frer_aliases <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        rx_frames[index] <= rx_frames[index] + {15'd0, ev_rx_frame[index]};
        rx_crc_errors[index] <= rx_crc_errors[index] + {15'd0, ev_rx_crc_error[index]};
        rx_drops[index] <= rx_drops[index] + {15'd0, ev_rx_drop[index]};
        tx_frames[index] <= tx_frames[index] + {15'd0, ev_tx_frame[index]};
        if (ptp_valid[index]) begin
          ptp_time[index] <= ptp_stamp[index];
        end
      end
      frer_discards <= frer_discards + {15'd0, ev_frer_discard};
      frer_aliases <= frer_aliases + {15'd0, ev_frer_alias};
    end
  end

  // queue quotas
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
          queue_quota[index][queue] <= 11'd128;
        end
      end
    end else if (register_write && req_addr[15:8] == 8'h01 && port_offset[3]) begin
      queue_quota[port][port_offset[2:0]] <= req_wdata[10:0];
    end
  end

  // gate control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcl_enable <= '0;
      gcl_last_index <= '0;
      gcl_base_sec <= '0;
      gcl_base_ns <= '0;
      gcl_cycle_ns <= '0;
    end else if (register_write && req_addr[15:8] == 8'h02) begin
      case (req_addr[1:0])
        2'd0: begin
          gcl_enable[req_addr[5:3]] <= req_wdata[0];
          gcl_last_index[req_addr[5:3]] <= req_wdata[14:8];
        end
        2'd1: gcl_base_sec[req_addr[5:3]] <= req_wdata;
        2'd2: gcl_base_ns[req_addr[5:3]] <= req_wdata;
        default: gcl_cycle_ns[req_addr[5:3]] <= req_wdata;
      endcase
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      gcl_base_time[index] = {gcl_base_sec[index], gcl_base_ns[index]};
    end
  end

endmodule

module regs
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic [7:0] port_clk,
  input  logic rst_n,
  input  logic scan_enable,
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
  localparam int QUEUE_BITS = $clog2(QUEUES_PER_PORT);

  logic register_hit;
  logic fdb_hit;
  logic frer_hit;
  logic gcl_hit;
  logic register_write;
  logic register_read;
  logic [2:0] port;
  logic [3:0] port_offset;

  logic global_write;
  logic time_write;
  logic vlan_write;
  logic config_write;
  logic quota_write;
  logic gate_write;

  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic irq_active_low;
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

  logic [31:0] global_word;
  logic [31:0] time_word;
  logic [31:0] vlan_word;
  logic [31:0] config_word;
  logic [31:0] port_word;
  logic [31:0] gate_word;
  logic [31:0] read_data;

  logic wait_fdb;
  logic wait_frer;
  logic wait_gcl;
  logic table_done;
  logic [31:0] table_rdata;
  logic answer_clk;
  logic reset_active;

  logic irq_enable_clk;
  logic port_enable_clk;
  logic ring_clk;
  logic frer_clk;
  logic mdio_clk;
  logic tod_latch_clk;
  logic tod_set_sec_clk;
  logic tod_set_ns_clk;
  logic tod_increment_clk;
  logic irq_status_clk;
  logic frer_count_clk;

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

  assign global_write = register_write && req_addr[15:4] == 12'h000;
  assign time_write = register_write && req_addr[15:4] == 12'h001;
  assign vlan_write = register_write && req_addr[15:4] == 12'h002;
  assign config_write = register_write && req_addr[15:3] == 13'h0006;
  assign quota_write = register_write && req_addr[15:8] == 8'h01 && port_offset[3];
  assign gate_write = register_write && req_addr[15:8] == 8'h02;

  // read back
  always_comb begin
    case (req_addr[3:0])
      4'h0: global_word = CHIP_ID;
      4'h1: global_word = {31'd0, sweep_done};
      4'h2: global_word = {20'd0, irq_status};
      4'h3: global_word = {irq_active_low, 19'd0, irq_enable};
      4'h4: global_word = {16'd0, tx_enable, rx_enable};
      4'h5: global_word = {30'd0, ring_block_port, ring_block_enable};
      4'h6: global_word = {frer_enable, 19'd0, frer_reset_ms};
      4'h7: global_word = {16'd0, frer_discards};
      4'h8: global_word = {16'd0, frer_aliases};
      4'h9: global_word = {21'd0, free_cells};
      4'hB: global_word = {mdio_busy, 15'd0, mdio_rdata};
      default: global_word = '0;
    endcase

    case (req_addr[2:0])
      3'd0: time_word = tod_sec_latched;
      3'd1: time_word = tod[31:0];
      3'd2: time_word = tod_set_sec;
      3'd4: time_word = {24'd0, tod_increment_ns};
      default: time_word = '0;
    endcase

    vlan_word = vlan_table[req_addr[3:0]];
    config_word = {17'd0, default_pcp[req_addr[2:0]], default_vid[req_addr[2:0]]};

    case (port_offset)
      4'h0: port_word = {16'd0, rx_frames[port]};
      4'h1: port_word = {16'd0, rx_crc_errors[port]};
      4'h2: port_word = {16'd0, rx_drops[port]};
      4'h3: port_word = {16'd0, tx_frames[port]};
      4'h4: port_word = ptp_time[port][63:32];
      4'h5: port_word = ptp_time[port][31:0];
      default: port_word = {21'd0, queue_quota[port][port_offset[QUEUE_BITS-1:0]]};
    endcase

    case (req_addr[1:0])
      2'd0: gate_word = {17'd0, gcl_last_index[req_addr[5:3]], 7'd0, gcl_enable[req_addr[5:3]]};
      2'd1: gate_word = gcl_base_time[req_addr[5:3]][63:32];
      2'd2: gate_word = gcl_base_time[req_addr[5:3]][31:0];
      default: gate_word = gcl_cycle_ns[req_addr[5:3]];
    endcase
  end

  always_comb begin
    if (req_addr[15:4] == 12'h000) begin
      read_data = global_word;
    end else if (req_addr[15:4] == 12'h001) begin
      read_data = time_word;
    end else if (req_addr[15:4] == 12'h002) begin
      read_data = vlan_word;
    end else if (req_addr[15:4] == 12'h003) begin
      read_data = config_word;
    end else if (req_addr[15:8] == 8'h01) begin
      read_data = port_word;
    end else begin
      read_data = gate_word;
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
      end else if (table_done) begin
        wait_fdb <= 1'b0;
        wait_frer <= 1'b0;
        wait_gcl <= 1'b0;
        req_done <= 1'b1;
      end
    end
  end

  // Every register that loads only now and then, or group of fields written
  // together, has a clock of its own, which replaces the hold multiplexer of
  // each flop ("A Design of Low-Power 8-bit Microcontroller", section II.4).
  // The gates also open while rst_n is low, because a simulator that sees no
  // edge of the reset at time zero would otherwise never clear these flops.
  assign reset_active = !rst_n;

  // answer
  kowhai_clock_gate u_answer_gate (
    .clk(clk),
    .enable(reset_active || (!tbl_valid && (req_valid || table_done))),
    .test_enable(scan_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_rdata <= '0;
      req_refused <= 1'b0;
    end else if (req_valid) begin
      req_refused <= !register_hit;
      req_rdata <= register_read ? read_data : '0;
    end else begin
      req_refused <= 1'b0;
      req_rdata <= tbl_write ? '0 : table_rdata;
    end
  end

  // interrupts
  assign irq_set = {pps_pulse, mdio_done, ev_admission_drop, ev_frer_alias, ptp_valid};
  assign irq_clear = (global_write && req_addr[3:0] == 4'h2) ? req_wdata[11:0] : '0;

  kowhai_clock_gate u_irq_status_gate (
    .clk(clk),
    .enable(reset_active || |irq_set || (global_write && req_addr[3:0] == 4'h2)),
    .test_enable(scan_enable),
    .gated_clk(irq_status_clk)
  );

  always_ff @(posedge irq_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_active_low ^ |(irq_status & irq_enable);
    end
  end

  // global control
  kowhai_clock_gate u_irq_enable_gate (
    .clk(clk),
    .enable(reset_active || (global_write && req_addr[3:0] == 4'h3)),
    .test_enable(scan_enable),
    .gated_clk(irq_enable_clk)
  );

  kowhai_clock_gate u_port_enable_gate (
    .clk(clk),
    .enable(reset_active || (global_write && req_addr[3:0] == 4'h4)),
    .test_enable(scan_enable),
    .gated_clk(port_enable_clk)
  );

  kowhai_clock_gate u_ring_gate (
    .clk(clk),
    .enable(reset_active || (global_write && req_addr[3:0] == 4'h5)),
    .test_enable(scan_enable),
    .gated_clk(ring_clk)
  );

  kowhai_clock_gate u_frer_gate (
    .clk(clk),
    .enable(reset_active || (global_write && req_addr[3:0] == 4'h6)),
    .test_enable(scan_enable),
    .gated_clk(frer_clk)
  );

  kowhai_clock_gate u_mdio_gate (
    .clk(clk),
    .enable(reset_active || (global_write && req_addr[3:0] == 4'hA)),
    .test_enable(scan_enable),
    .gated_clk(mdio_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_active_low <= 1'b0;
    end else begin
      irq_enable <= req_wdata[11:0];
      irq_active_low <= req_wdata[31];
    end
  end

  always_ff @(posedge port_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 8'hFF;
      tx_enable <= 8'hFF;
    end else begin
      rx_enable <= req_wdata[7:0];
      tx_enable <= req_wdata[15:8];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_block_enable <= 1'b0;
      ring_block_port <= 1'b0;
    end else begin
      ring_block_enable <= req_wdata[0];
      ring_block_port <= req_wdata[1];
    end
  end

  always_ff @(posedge frer_clk or negedge rst_n) begin
    if (!rst_n) begin
      frer_enable <= 1'b1;
      frer_reset_ms <= 12'd1000;
    end else begin
      frer_enable <= req_wdata[31];
      frer_reset_ms <= req_wdata[11:0];
    end
  end

  always_ff @(posedge mdio_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_command <= '0;
    end else begin
      mdio_command <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_start <= 1'b0;
      tod_set <= 1'b0;
    end else begin
      mdio_start <= global_write && req_addr[3:0] == 4'hA;
      tod_set <= time_write && req_addr[3:0] == 4'h3;
    end
  end

  // time of day access
  kowhai_clock_gate u_tod_latch_gate (
    .clk(clk),
    .enable(reset_active || (register_read && req_addr == 16'h0011)),
    .test_enable(scan_enable),
    .gated_clk(tod_latch_clk)
  );

  kowhai_clock_gate u_tod_set_sec_gate (
    .clk(clk),
    .enable(reset_active || (time_write && req_addr[3:0] == 4'h2)),
    .test_enable(scan_enable),
    .gated_clk(tod_set_sec_clk)
  );

  kowhai_clock_gate u_tod_set_ns_gate (
    .clk(clk),
    .enable(reset_active || (time_write && req_addr[3:0] == 4'h3)),
    .test_enable(scan_enable),
    .gated_clk(tod_set_ns_clk)
  );

  kowhai_clock_gate u_tod_increment_gate (
    .clk(clk),
    .enable(reset_active || (time_write && req_addr[3:0] == 4'h4)),
    .test_enable(scan_enable),
    .gated_clk(tod_increment_clk)
  );

  always_ff @(posedge tod_latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_sec_latched <= '0;
    end else begin
      tod_sec_latched <= tod[63:32];
    end
  end

  always_ff @(posedge tod_set_sec_clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_set_sec <= '0;
    end else begin
      tod_set_sec <= req_wdata;
    end
  end

  always_ff @(posedge tod_set_ns_clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_set_ns <= '0;
    end else begin
      tod_set_ns <= req_wdata;
    end
  end

  always_ff @(posedge tod_increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_increment_ns <= 8'd10;
    end else begin
      tod_increment_ns <= req_wdata[7:0];
    end
  end

  assign tod_set_value = {tod_set_sec, tod_set_ns};

  // vlan table
  for (genvar index = 0; index < 16; index++) begin : g_vlan
    logic vlan_clk;
    logic valid;
    logic [11:0] vid;
    logic [7:0] members;

    kowhai_clock_gate u_gate (
      .clk(clk),
      .enable(reset_active || (vlan_write && req_addr[3:0] == 4'(index))),
      .test_enable(scan_enable),
      .gated_clk(vlan_clk)
    );

    always_ff @(posedge vlan_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        vid <= '0;
        members <= '0;
      end else begin
        valid <= req_wdata[31];
        vid <= req_wdata[27:16];
        members <= req_wdata[7:0];
      end
    end

    assign vlan_table[index] = {valid, 3'd0, vid, 8'd0, members};
  end

  // per-port registers
  for (genvar index = 0; index < 8; index++) begin : g_port
    logic config_clk;
    logic [11:0] vid;
    logic [2:0] pcp;
    logic ptp_clk;
    logic [63:0] stamp;
    logic [3:0] gate_clk;
    logic enable;
    logic [6:0] last_index;
    logic [31:0] base_sec;
    logic [31:0] base_ns;
    logic [31:0] cycle_ns;
    logic [15:0] frame_count;
    logic [15:0] crc_error_count;
    logic [15:0] drop_count;
    logic [15:0] sent_count;
    logic counter_clk;

    kowhai_clock_gate u_config_gate (
      .clk(port_clk[index]),
      .enable(reset_active || (config_write && req_addr[2:0] == 3'(index))),
      .test_enable(scan_enable),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        vid <= 12'd1;
        pcp <= 3'd0;
      end else begin
        vid <= req_wdata[11:0];
        pcp <= req_wdata[14:12];
      end
    end

    assign default_vid[index] = vid;
    assign default_pcp[index] = pcp;

    kowhai_clock_gate u_ptp_gate (
      .clk(port_clk[index]),
      .enable(reset_active || ptp_valid[index]),
      .test_enable(scan_enable),
      .gated_clk(ptp_clk)
    );

    always_ff @(posedge ptp_clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp <= '0;
      end else begin
        stamp <= ptp_stamp[index];
      end
    end

    assign ptp_time[index] = stamp;

    for (genvar queue = 0; queue < QUEUES_PER_PORT; queue++) begin : g_quota
      logic quota_clk;
      logic [10:0] quota;

      kowhai_clock_gate u_gate (
        .clk(port_clk[index]),
        .enable(reset_active || (quota_write && port == 3'(index) && port_offset[2:0] == 3'(queue))),
        .test_enable(scan_enable),
        .gated_clk(quota_clk)
      );

      always_ff @(posedge quota_clk or negedge rst_n) begin
        if (!rst_n) begin
          quota <= 11'd128;
        end else begin
          quota <= req_wdata[10:0];
        end
      end

      assign queue_quota[index][queue] = quota;
    end

    for (genvar register = 0; register < 4; register++) begin : g_gate
      kowhai_clock_gate u_gate (
        .clk(port_clk[index]),
        .enable(reset_active || (gate_write && req_addr[5:3] == 3'(index) && req_addr[1:0] == 2'(register))),
        .test_enable(scan_enable),
        .gated_clk(gate_clk[register])
      );
    end

    always_ff @(posedge gate_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        last_index <= '0;
      end else begin
        enable <= req_wdata[0];
        last_index <= req_wdata[14:8];
      end
    end

    always_ff @(posedge gate_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        base_sec <= '0;
      end else begin
        base_sec <= req_wdata;
      end
    end

    always_ff @(posedge gate_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        base_ns <= '0;
      end else begin
        base_ns <= req_wdata;
      end
    end

    always_ff @(posedge gate_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        cycle_ns <= '0;
      end else begin
        cycle_ns <= req_wdata;
      end
    end

    // event counters
    kowhai_clock_gate u_counter_gate (
      .clk(port_clk[index]),
      .enable(reset_active || ev_rx_frame[index] || ev_rx_crc_error[index] || ev_rx_drop[index]
              || ev_tx_frame[index]),
      .test_enable(scan_enable),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_count <= '0;
        crc_error_count <= '0;
        drop_count <= '0;
        sent_count <= '0;
      end else begin
        frame_count <= frame_count + {15'd0, ev_rx_frame[index]};
        crc_error_count <= crc_error_count + {15'd0, ev_rx_crc_error[index]};
        drop_count <= drop_count + {15'd0, ev_rx_drop[index]};
        sent_count <= sent_count + {15'd0, ev_tx_frame[index]};
      end
    end

    assign rx_frames[index] = frame_count;
    assign rx_crc_errors[index] = crc_error_count;
    assign rx_drops[index] = drop_count;
    assign tx_frames[index] = sent_count;
    assign gcl_enable[index] = enable;
    assign gcl_last_index[index] = last_index;
    assign gcl_base_time[index] = {base_sec, base_ns};
    assign gcl_cycle_ns[index] = cycle_ns;
  end

  // frer counters
  kowhai_clock_gate u_frer_count_gate (
    .clk(clk),
    .enable(reset_active || ev_frer_discard || ev_frer_alias),
    .test_enable(scan_enable),
    .gated_clk(frer_count_clk)
  );

  always_ff @(posedge frer_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frer_discards <= '0;
      frer_aliases <= '0;
    end else begin
      frer_discards <= frer_discards + {15'd0, ev_frer_discard};
      frer_aliases <= frer_aliases + {15'd0, ev_frer_alias};
    end
  end

endmodule

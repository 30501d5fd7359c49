module gcl_reader
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // list configuration
  input  logic [NUM_PORTS-1:0] gcl_enable,
  input  logic [NUM_PORTS-1:0][6:0] gcl_last_index,
  input  logic [NUM_PORTS-1:0][63:0] gcl_base_time,
  input  logic [NUM_PORTS-1:0][31:0] gcl_cycle_ns,
  input  logic [63:0] tod,
  // table port for 0x6000-0x63FF
  input  logic tbl_valid,
  input  logic tbl_write,
  input  logic [15:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic gcl_tbl_done,
  output logic [31:0] gcl_tbl_rdata,
  // entries to the egress ports
  input  logic [NUM_PORTS-1:0] gcl_need,
  output logic [NUM_PORTS-1:0] gcl_load,
  output logic [NUM_PORTS-1:0] gcl_restart,
  output logic gcl_load_zero,
  output logic [31:0] gcl_entry
);

  localparam logic [32:0] SECOND_NS = 33'd1_000_000_000;
  localparam logic [5:0] TABLE_PAGE = 6'b011000;

  // per port list state
  logic [NUM_PORTS-1:0] started;
  logic [NUM_PORTS-1:0] armed;
  logic [NUM_PORTS-1:0] updating;
  logic [29:0] target_ns [NUM_PORTS];
  logic [NUM_PORTS-1:0][2:0] seconds_ahead;
  logic [NUM_PORTS-1:0] overdue;
  logic [NUM_PORTS-1:0] due;
  logic [NUM_PORTS-1:0][7:0] next_index;
  logic [NUM_PORTS-1:0] pending;
  logic [NUM_PORTS-1:0] epoch;
  logic [NUM_PORTS-1:0] zero_cached;
  logic second_bit;
  logic second_tick;
  logic [2:0] visit_port;
  logic lists_enabled;
  logic list_clk;

  // base time compare, shared
  logic operand_clk;
  logic [NUM_PORTS-1:0] waiting;
  logic operand_valid;
  logic [2:0] operand_port;
  logic [31:0] operand_sec;
  logic [32:0] seconds_left;
  logic base_past;
  logic arm_now;

  // restart compare, shared
  logic restart_clk;
  logic restart_valid;
  logic [2:0] restart_port;
  logic [29:0] restart_target;
  logic restart_reached;
  logic restart_due;
  logic [29:0] target_next;

  // next restart time, shared
  logic [NUM_PORTS-1:0] update_grant;
  logic update_start;
  logic update_busy;
  logic [2:0] update_port;
  logic [2:0] update_choice;
  logic update_load;
  logic [32:0] update_sum;
  logic [33:0] update_less;
  logic [2:0] update_carries;
  logic update_reduce;
  logic update_finish;
  logic update_clk;

  // memory fetch
  logic table_hit;
  logic [NUM_PORTS-1:0] zero_ready;
  logic [NUM_PORTS-1:0] need_ready;
  logic [NUM_PORTS-1:0] zero_grant;
  logic [NUM_PORTS-1:0] need_grant;
  logic fetch_zero;
  logic fetch_need;
  logic [2:0] fetch_port;
  logic [7:0] fetch_index;
  logic memory_enable;
  logic memory_write;
  logic [9:0] memory_address;
  logic [31:0] memory_rdata;
  logic stage1_valid;
  logic stage1_table;
  logic stage1_zero;
  logic stage1_epoch;
  logic [2:0] stage1_port;
  logic stage2_valid;
  logic stage2_table;
  logic stage2_zero;
  logic stage2_epoch;
  logic [2:0] stage2_port;

  assign second_tick = tod[32] != second_bit;

  // The ports share one seconds subtractor and one nanoseconds comparator,
  // which visit one port per cycle. A restart therefore reaches the gates up
  // to nine cycles after its time. The operands are held in registers that
  // load only while a list waits or runs ("Power-Minimized Embedded Core
  // Generation from MDL", section 3.2.1).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_port <= 3'd0;
    end else begin
      visit_port <= visit_port + 3'd1;
    end
  end

  // A port is armed once its base time is less than eight seconds ahead, and
  // the seconds still to come are then counted as rollovers.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      waiting[port] = gcl_enable[port] && !started[port];
    end
  end

  kowhai_clock_gate u_operand_gate (
    .clk(clk),
    .enable(|waiting || operand_valid),
    .test_enable(scan_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_port <= 3'd0;
      operand_sec <= 32'd0;
    end else begin
      operand_valid <= waiting[visit_port];
      operand_port <= visit_port;
      operand_sec <= gcl_base_time[visit_port][63:32];
    end
  end

  assign seconds_left = {1'b0, operand_sec} - {1'b0, tod[63:32]};
  assign base_past = seconds_left[32];
  assign arm_now = operand_valid && waiting[operand_port] && !second_tick && (base_past || seconds_left[31:3] == 29'd0);

  // The target of a port changes only while the port is not armed, so an
  // operand loaded from an armed port is still current when it is compared.
  kowhai_clock_gate u_restart_gate (
    .clk(clk),
    .enable(|armed || restart_valid),
    .test_enable(scan_enable),
    .gated_clk(restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
      restart_port <= 3'd0;
      restart_target <= 30'd0;
    end else begin
      restart_valid <= armed[visit_port];
      restart_port <= visit_port;
      restart_target <= target_ns[visit_port];
    end
  end

  assign restart_reached = seconds_ahead[restart_port] == 3'd0 && tod[31:0] >= {2'b00, restart_target};
  assign restart_due = restart_valid && armed[restart_port] && gcl_enable[restart_port]
                       && (overdue[restart_port] || restart_reached);

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      due[port] = restart_due && restart_port == 3'(port);
    end
  end

  // next restart = last restart + cycle time, brought below 1e9 ns one
  // subtraction per cycle
  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_update_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(updating),
    .advance(update_start),
    .grant(update_grant)
  );

  always_comb begin
    update_choice = 3'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (update_grant[port]) begin
        update_choice = update_choice | 3'(port);
      end
    end
  end

  assign update_start = !update_busy && |updating;
  assign update_less = {1'b0, update_sum} - {1'b0, SECOND_NS};
  assign update_reduce = !update_less[33];
  assign update_finish = update_busy && !update_load && !update_reduce && !second_tick && !arm_now;

  // The list state of a port is cleared on the first edge after its
  // gcl_enable falls and stays clear while it is low, so the list registers
  // need a clock only while some list is enabled, in the cycle after the last
  // one is disabled (lists_enabled) and while a table access passes the fetch
  // stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_bit <= 1'b0;
      lists_enabled <= 1'b0;
    end else begin
      second_bit <= tod[32];
      lists_enabled <= |gcl_enable;
    end
  end

  kowhai_clock_gate u_list_gate (
    .clk(clk),
    .enable(|gcl_enable || lists_enabled || table_hit || stage1_valid || stage2_valid),
    .test_enable(scan_enable),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      armed <= '0;
      updating <= '0;
      seconds_ahead <= '0;
      overdue <= '0;
      gcl_restart <= '0;
    end else begin
      gcl_restart <= due;

      if (second_tick) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (armed[port] || updating[port]) begin
            if (seconds_ahead[port] != 3'd0) begin
              seconds_ahead[port] <= seconds_ahead[port] - 3'd1;
            end else begin
              overdue[port] <= 1'b1;
            end
          end
        end
      end

      // first restart from the base time
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (arm_now && operand_port == 3'(port)) begin
          started[port] <= 1'b1;
          armed[port] <= 1'b1;
          seconds_ahead[port] <= base_past ? 3'd0 : seconds_left[2:0];
          overdue[port] <= base_past;
        end
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (due[port]) begin
          armed[port] <= 1'b0;
          updating[port] <= 1'b1;
        end
      end

      if (update_finish) begin
        updating[update_port] <= 1'b0;
        armed[update_port] <= gcl_enable[update_port];
        if (!overdue[update_port]) begin
          seconds_ahead[update_port] <= update_carries;
        end else if (update_carries != 3'd0) begin
          seconds_ahead[update_port] <= update_carries - 3'd1;
          overdue[update_port] <= 1'b0;
        end
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (!gcl_enable[port]) begin
          started[port] <= 1'b0;
          armed[port] <= 1'b0;
          updating[port] <= 1'b0;
          seconds_ahead[port] <= 3'd0;
          overdue[port] <= 1'b0;
        end
      end
    end
  end

  // next restart time
  kowhai_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_busy || |updating),
    .test_enable(scan_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      update_port <= 3'd0;
      update_load <= 1'b0;
      update_sum <= 33'd0;
      update_carries <= 3'd0;
    end else if (update_start) begin
      update_busy <= 1'b1;
      update_load <= 1'b1;
      update_port <= update_choice;
    end else if (update_load) begin
      update_load <= 1'b0;
      update_sum <= {3'b000, target_ns[update_port]} + {1'b0, gcl_cycle_ns[update_port]};
      update_carries <= 3'd0;
    end else if (update_busy && update_reduce) begin
      update_sum <= update_less[32:0];
      update_carries <= update_carries + 3'd1;
    end else if (update_finish) begin
      update_busy <= 1'b0;
    end
  end

  // restart times, each on a clock of its own
  // An update that would end in the cycle a port is armed waits one cycle,
  // because both load through the same input.
  assign target_next = arm_now ? gcl_base_time[operand_port][29:0] : update_sum[29:0];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_target
    logic target_clk;
    logic [29:0] target_stored;

    kowhai_clock_gate u_target_gate (
      .clk(clk),
      .enable((arm_now && operand_port == 3'(port)) || (update_finish && update_port == 3'(port))),
      .test_enable(scan_enable),
      .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        target_stored <= 30'd0;
      end else begin
        target_stored <= target_next;
      end
    end

    assign target_ns[port] = target_stored;
  end

  // memory port: table access first, then entry 0 for the restart cache,
  // then the next entry of each port
  assign table_hit = tbl_valid && tbl_addr[15:10] == TABLE_PAGE;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      zero_ready[port] = gcl_enable[port] && !zero_cached[port] && !pending[port];
      need_ready[port] = gcl_need[port] && zero_cached[port] && !pending[port]
                         && next_index[port] <= {1'b0, gcl_last_index[port]};
    end
  end

  assign fetch_zero = !table_hit && |zero_ready;
  assign fetch_need = !table_hit && !(|zero_ready) && |need_ready;

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_zero_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(zero_ready),
    .advance(fetch_zero),
    .grant(zero_grant)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_need_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(need_ready),
    .advance(fetch_need),
    .grant(need_grant)
  );

  always_comb begin
    fetch_port = 3'd0;
    fetch_index = 8'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (fetch_zero ? zero_grant[port] : need_grant[port]) begin
        fetch_port = fetch_port | 3'(port);
        fetch_index = fetch_index | (fetch_zero ? 8'd0 : next_index[port]);
      end
    end
  end

  assign memory_enable = table_hit || fetch_zero || fetch_need;
  assign memory_write = table_hit && tbl_write;
  assign memory_address = table_hit ? tbl_addr[9:0] : {fetch_port, fetch_index[6:0]};

  kowhai_sram_1024x32 u_gcl (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(memory_enable),
    .write(memory_write),
    .addr(memory_address),
    .wdata(tbl_wdata),
    .wmask(32'hFFFFFFFF),
    .rdata(memory_rdata)
  );

  // a restart flips the port's epoch, so that fetches already in flight
  // are dropped on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_epoch <= 1'b0;
      stage1_port <= 3'd0;
      stage2_epoch <= 1'b0;
      stage2_port <= 3'd0;
    end else begin
      stage1_epoch <= epoch[fetch_port];
      stage1_port <= fetch_port;
      stage2_epoch <= stage1_epoch;
      stage2_port <= stage1_port;
    end
  end

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      pending <= '0;
      epoch <= '0;
      zero_cached <= '0;
      stage1_valid <= 1'b0;
      stage1_table <= 1'b0;
      stage1_zero <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_table <= 1'b0;
      stage2_zero <= 1'b0;
    end else begin
      stage1_valid <= memory_enable;
      stage1_table <= table_hit;
      stage1_zero <= fetch_zero;
      stage2_valid <= stage1_valid;
      stage2_table <= stage1_table;
      stage2_zero <= stage1_zero;

      if (stage2_valid && !stage2_table) begin
        pending[stage2_port] <= 1'b0;
      end
      if (fetch_zero || fetch_need) begin
        pending[fetch_port] <= 1'b1;
      end
      if (fetch_zero) begin
        zero_cached[fetch_port] <= 1'b1;
      end
      if (fetch_need) begin
        next_index[fetch_port] <= next_index[fetch_port] + 8'd1;
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (due[port]) begin
          epoch[port] <= !epoch[port];
          zero_cached[port] <= 1'b0;
          next_index[port] <= 8'd1;
        end
        if (!gcl_enable[port]) begin
          zero_cached[port] <= 1'b0;
          next_index[port] <= 8'd0;
        end
      end
    end
  end

  assign gcl_tbl_done = stage2_valid && stage2_table;
  assign gcl_tbl_rdata = memory_rdata;
  assign gcl_entry = memory_rdata;
  assign gcl_load_zero = stage2_zero;

  always_comb begin
    gcl_load = '0;
    if (stage2_valid && !stage2_table && stage2_epoch == epoch[stage2_port]) begin
      gcl_load[stage2_port] = 1'b1;
    end
  end

endmodule

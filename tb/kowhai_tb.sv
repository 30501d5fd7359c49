`timescale 1ns / 1ps

module kowhai_tb;

  import kowhai_pkg::*;
  import kowhai_tb_pkg::*;

  localparam int ID = 16'h0000;
  localparam bit [31:0] ID_VALUE = 32'h4B54_5301;
  localparam int STATUS = 16'h0001;
  localparam int IRQ_STATUS = 16'h0002;
  localparam int IRQ_ENABLE = 16'h0003;
  localparam int PORT_ENABLE = 16'h0004;
  localparam int RING_CTRL = 16'h0005;
  localparam int FRER_CTRL = 16'h0006;
  localparam int FRER_DISCARDS = 16'h0007;
  localparam int FRER_ALIASES = 16'h0008;
  localparam int FREE_CELLS = 16'h0009;
  localparam int MDIO_CMD = 16'h000A;
  localparam int MDIO_STATUS = 16'h000B;
  localparam int TOD_SEC = 16'h0010;
  localparam int TOD_NS = 16'h0011;
  localparam int TOD_SET_SEC = 16'h0012;
  localparam int TOD_SET_NS = 16'h0013;
  localparam int TOD_INCR = 16'h0014;
  localparam int VLAN = 16'h0020;
  localparam int PORT_CFG = 16'h0030;
  localparam int PORT_BLOCK = 16'h0100;
  localparam int GATE_CONTROL = 16'h0200;
  localparam int FORWARDING_WAY0 = 16'h4000;
  localparam int FORWARDING_WAY1 = 16'h4800;
  localparam int RECOVERY_TABLE = 16'h5000;
  localparam int GATE_TABLE = 16'h6000;

  localparam bit [7:0] READY = 8'hA1;
  localparam bit [7:0] REFUSED = 8'hA2;

  // clock, reset and test pins
  realtime period = 10.0;
  logic    clk = 1'b0;
  logic    rst_n = 1'b1;
  logic    test_mode = 1'b0;
  logic    scan_en = 1'b0;
  longint  cycle;

  always #(period / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle++;

  // the pin is driven from a module process, as the SPI pins are
  realtime reset_length;
  bit      reset_request;
  bit      reset_done;

  always begin : reset_driver
    @(posedge reset_request);
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    reset_request = 1'b0;
    reset_done = 1'b1;
  end

  // port pins
`define KOWHAI_PORT_WIRES(n) \
  wire [1:0] rxd``n; \
  wire       crs_dv``n; \
  wire       rx_er``n; \
  wire [1:0] txd``n; \
  wire       tx_en``n;

  `KOWHAI_PORT_WIRES(0)
  `KOWHAI_PORT_WIRES(1)
  `KOWHAI_PORT_WIRES(2)
  `KOWHAI_PORT_WIRES(3)
  `KOWHAI_PORT_WIRES(4)
  `KOWHAI_PORT_WIRES(5)
  `KOWHAI_PORT_WIRES(6)
  `KOWHAI_PORT_WIRES(7)

`undef KOWHAI_PORT_WIRES

  wire       refclk_w;
  wire       refclk_e;
  wire       refclk_n5;
  wire       refclk_n6;
  wire [7:0] refclk = {refclk_e, refclk_n6, refclk_n5, refclk_e, refclk_e, refclk_w, refclk_w, refclk_w};
  wire [7:0] tx_en = {tx_en7, tx_en6, tx_en5, tx_en4, tx_en3, tx_en2, tx_en1, tx_en0};
  wire [15:0] txd = {txd7, txd6, txd5, txd4, txd3, txd2, txd1, txd0};

  // management pins
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire mdc;
  wire mdio;
  wire irq;
  wire pps;

  pullup (mdio);

`define KOWHAI_PORT(n) \
    .rmii``n``_rxd(rxd``n), \
    .rmii``n``_crs_dv(crs_dv``n), \
    .rmii``n``_rx_er(rx_er``n), \
    .rmii``n``_txd(txd``n), \
    .rmii``n``_tx_en(tx_en``n)

  kowhai_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    `KOWHAI_PORT(0),
    `KOWHAI_PORT(1),
    `KOWHAI_PORT(2),
    `KOWHAI_PORT(3),
    `KOWHAI_PORT(4),
    `KOWHAI_PORT(5),
    `KOWHAI_PORT(6),
    `KOWHAI_PORT(7),
    .rmii_refclk_w(refclk_w),
    .rmii_refclk_e(refclk_e),
    .rmii_refclk_n5(refclk_n5),
    .rmii_refclk_n6(refclk_n6),
    .mdc(mdc),
    .mdio(mdio),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .pps(pps)
  );

`undef KOWHAI_PORT

`define KOWHAI_PHY(n, reference) \
  rmii_phy #(.PORT(n)) phy``n ( \
    .refclk(reference), \
    .rxd(rxd``n), \
    .crs_dv(crs_dv``n), \
    .rx_er(rx_er``n), \
    .txd(txd``n), \
    .tx_en(tx_en``n) \
  );

  `KOWHAI_PHY(0, refclk_w)
  `KOWHAI_PHY(1, refclk_w)
  `KOWHAI_PHY(2, refclk_w)
  `KOWHAI_PHY(3, refclk_e)
  `KOWHAI_PHY(4, refclk_e)
  `KOWHAI_PHY(5, refclk_n5)
  `KOWHAI_PHY(6, refclk_n6)
  `KOWHAI_PHY(7, refclk_e)

`undef KOWHAI_PHY

  spi_master spi (
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  mdio_phy #(.ADDRESS(5'd3)) management_phy (
    .mdc(mdc),
    .mdio(mdio)
  );

  kowhai_model model;
  string       test_name;
  realtime     released;
  bit          sweeping;
  realtime     watchdog_ns = 4_000_000.0;

  // interrupt pin against the model
  // The pin is sampled on each core edge, before the edge moves it. A write
  // reaches the core up to 0.4 us after its last SCLK edge, but the model takes
  // it when chip select rises 40 ns after that edge, so the pin may follow the
  // model by the 0.4 us and the irq register, and lead it by a few cycles.
  localparam int IRQ_LEAD = 8;
  localparam int IRQ_LAG = 42;

  bit      irq_judged = 1'b0;
  bit      irq_synced = 1'b0;
  bit      irq_apart = 1'b0;
  bit      irq_pin_first;
  bit      irq_reported;
  longint  irq_apart_from;
  logic    irq_last;
  bit      irq_model_last;
  longint  irq_compared = 0;
  int      irq_changes = 0;

  // while an event that the model cannot time is pending, the pin is counted instead
  bit      irq_open = 1'b0;
  logic    irq_open_level;
  int      irq_open_changes = 0;
  int      irq_open_cycles = 0;

  always @(posedge clk) begin : irq_check
    bit expected;
    bit pin_moved;
    bit model_moved;

    if (!irq_judged || rst_n !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0) begin
      irq_synced = 1'b0;
    end else if ($isunknown(irq)) begin
      if (irq_synced)
        scoreboard.error("irq is unknown");
      irq_synced = 1'b0;
    end else begin
      expected = model.irq_level();
      pin_moved = irq_synced && irq != irq_last;
      model_moved = irq_synced && expected != irq_model_last;
      irq_compared++;
      irq_changes += pin_moved;
      if (irq_open) begin
        irq_open_changes += pin_moved;
        irq_open_cycles += irq != irq_open_level;
        irq_apart = 1'b0;
      end else if (!irq_synced) begin
        irq_apart = irq != expected;
        irq_pin_first = 1'b0;
        irq_apart_from = cycle;
        irq_reported = irq_apart;
        if (irq_apart)
          scoreboard.error($sformatf("irq is %b, the model expects %b", irq, expected));
      end else if (!irq_apart) begin
        irq_apart = irq != expected;
        irq_pin_first = pin_moved && !model_moved;
        irq_apart_from = cycle;
        irq_reported = 1'b0;
      end else if (irq == expected) begin
        if (irq_pin_first && !model_moved)
          scoreboard.error($sformatf("irq pulsed to %b for %0d cycles with no change in the model", !irq,
                                     cycle - irq_apart_from));
        else if (!irq_pin_first && !pin_moved)
          scoreboard.error($sformatf("irq stayed %b through a pulse of %0d cycles in the model", irq,
                                     cycle - irq_apart_from));
        irq_apart = 1'b0;
      end else if (!irq_reported && cycle - irq_apart_from > (irq_pin_first ? IRQ_LEAD : IRQ_LAG)) begin
        scoreboard.error($sformatf("irq is %b for %0d cycles, the model expects %b", irq, cycle - irq_apart_from,
                                   expected));
        irq_reported = 1'b1;
      end
      irq_synced = 1'b1;
      irq_last = irq;
      irq_model_last = expected;
    end
  end

  // the procedures are class methods, so that each is compiled once
  class kowhai_bench;

    // port access by number

    function void send(int port, kowhai_frame frame, realtime not_before = 0.0);
      case (port)
        0: phy0.queue_frame(frame, not_before);
        1: phy1.queue_frame(frame, not_before);
        2: phy2.queue_frame(frame, not_before);
        3: phy3.queue_frame(frame, not_before);
        4: phy4.queue_frame(frame, not_before);
        5: phy5.queue_frame(frame, not_before);
        6: phy6.queue_frame(frame, not_before);
        default: phy7.queue_frame(frame, not_before);
      endcase
    endfunction

    function bit phy_idle(int port);
      case (port)
        0: return phy0.idle();
        1: return phy1.idle();
        2: return phy2.idle();
        3: return phy3.idle();
        4: return phy4.idle();
        5: return phy5.idle();
        6: return phy6.idle();
        default: return phy7.idle();
      endcase
    endfunction

    function void flush_phys();
      phy0.flush();
      phy1.flush();
      phy2.flush();
      phy3.flush();
      phy4.flush();
      phy5.flush();
      phy6.flush();
      phy7.flush();
    endfunction

    function bit all_idle();
      for (int p = 0; p < 8; p++)
        if (!phy_idle(p) || tx_en[p] !== 1'b0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void error(string message);
      scoreboard.error(message);
    endfunction

    task wait_cycles(int count);
      repeat (count)
        @(posedge clk);
    endtask

    task wait_idle();
      while (!all_idle())
        @(posedge clk);
    endtask

    task wait_falling_edges(int count);
      if (spi_cs_n !== 1'b0)
        @(negedge spi_cs_n);
      repeat (count)
        @(negedge spi_sclk);
    endtask

    // reset

    task watch_reset_pins(realtime low_time);
      realtime deadline;
      bit reported;

      deadline = $realtime + low_time;
      #(5.0);
      while ($realtime < deadline) begin
        if (!reported) begin
          if (refclk !== 8'h00)
            error($sformatf("reference pins %b while rst_n is low", refclk));
          for (int p = 0; p < 8; p++)
            if (txd[2 * p +: 2] !== 2'b00 || tx_en[p] !== 1'b0)
              error($sformatf("port %0d transmits while rst_n is low", p));
          if (spi_miso !== 1'b0)
            error("spi_miso is not low while rst_n is low");
          if (mdc !== 1'b0)
            error("mdc is not low while rst_n is low");
          if (mdio !== 1'b1 && !management_phy.drive_enable)
            error("mdio is not released while rst_n is low");
          if (irq !== 1'b0 || pps !== 1'b0)
            error("irq or pps is not low while rst_n is low");
          reported = scoreboard.errors > 0;
        end
        #(deadline - $realtime < 5.0 ? deadline - $realtime : 5.0);
      end
    endtask

    task apply_reset(realtime low_time);
      int edges;

      scoreboard.reset_active = 1'b1;
      irq_judged = 1'b0;
      irq_open = 1'b0;
      reset_length = low_time;
      reset_done = 1'b0;
      reset_request = 1'b1;
      watch_reset_pins(low_time);
      if (!reset_done)
        @(posedge reset_done);
      released = $realtime;
      sweeping = 1'b1;
      model.reset(released + 2 * period);
      irq_judged = 1'b1;
      scoreboard.flush();
      flush_phys();

      // the reference pins start on the first core edge after the synchronizer releases
      edges = 0;
      while (refclk_w !== 1'b1 && edges < 6) begin
        @(posedge clk);
        edges++;
      end
      if (refclk_w !== 1'b1)
        error("reference clock did not start after reset");
      else if (edges < 2)
        error($sformatf("reference clock started %0d core edges after rst_n rose, before the synchronizer", edges));
      scoreboard.judging = 1'b1;
      scoreboard.reset_active = 1'b0;
    endtask

    // interrupt pin

    // after the lag of a write, the pin against the level that the case expects
    task check_irq(bit level, string name);
      wait_cycles(IRQ_LAG + 2);
      if (model.irq_level() != level)
        error($sformatf("bench: %s: the model expects irq %b", name, model.irq_level()));
      if (irq !== level)
        error($sformatf("%s: irq is %b, expected %b", name, irq, level));
    endtask

    function void open_irq();
      irq_open_level = irq;
      irq_open_changes = 0;
      irq_open_cycles = 0;
      irq_open = 1'b1;
    endfunction

    // the model has taken the event, and the pin must have moved as often as given
    function void close_irq(int changes, string name);
      irq_open = 1'b0;
      irq_synced = 1'b0;
      if (irq_open_changes != changes)
        error($sformatf("%s: irq changed %0d times, expected %0d", name, irq_open_changes, changes));
    endfunction

    // SPI access

    task spi_frame(bit [7:0] command, int address, bit [31:0] data, output bit [7:0] status,
                             output bit [31:0] read_data, input int cycles = 64, input realtime cs_lag = 40.0,
                             input realtime cs_high = 100.0);
      spi.transfer(command, 16'(address), data, status, read_data, cycles, cs_lag, cs_high);
      if (spi.miso_unknown)
        error($sformatf("spi_miso unknown during the frame to 0x%04x", address));
      if (spi.captured[127:104] != 0)
        error($sformatf("spi_miso not low during command and address bits (0x%06x)", spi.captured[127:104]));
      if (cycles >= 32 && status[7:3] != 5'b10100)
        error($sformatf("status 0x%02x to 0x%04x lacks the 10100 pattern", status, address));
      if (cycles >= 64 && (command != 8'h00 || status != READY) && read_data != 0)
        error($sformatf("spi_miso not low in the data bits, status 0x%02x, data 0x%08x", status, read_data));
    endtask

    function bit [7:0] expected_status(int address);
      if (!model.mapped(address) || sweeping && model.table_address(address))
        return REFUSED;
      return READY;
    endfunction

    task write_register(int address, bit [31:0] data);
      bit [7:0] status;
      bit [31:0] ignored;

      spi_frame(8'h80, address, data, status, ignored);
      if (status != expected_status(address))
        error($sformatf("write of 0x%08x to 0x%04x gave status 0x%02x, expected 0x%02x", data, address, status,
                        expected_status(address)));
      if (status == READY)
        model.write(address, data);
    endtask

    task read_register(int address, output bit [31:0] value);
      bit [7:0] status;

      spi_frame(8'h00, address, 0, status, value);
      if (status != expected_status(address))
        error($sformatf("read of 0x%04x gave status 0x%02x, expected 0x%02x", address, status, expected_status(address)));
    endtask

    task check_register(int address, string name = "");
      bit [31:0] value;
      bit [31:0] expected;

      read_register(address, value);
      expected = model.read(address, $realtime);
      if (value !== expected)
        error($sformatf("%s at 0x%04x reads 0x%08x, expected 0x%08x", name, address, value, expected));
    endtask

    task wait_sweep();
      bit [31:0] value;
      int tries;

      spi.wait_until(released + 1000.0);
      value = 0;
      while (!value[0] && tries < 6) begin
        read_register(STATUS, value);
        tries++;
      end
      if (!value[0])
        error("STATUS.sweep_done never rose");
      sweeping = 1'b0;
      wait_idle();
      model.receiving = 1'b1;
    endtask

    // configuration

    // addresses with a zero low word need one table write after the sweep
    function bit [47:0] station(int port);
      return {8'h02, 8'h4B, 8'(8'h10 + 8'h11 * port), 24'h00_0000};
    endfunction

    function bit [47:0] stream(int number);
      return {8'h02, 8'h53, 8'(8'h05 + 8'h25 * number), 24'h00_0000};
    endfunction

    task set_vlan(int index, int vid, bit [7:0] members);
      write_register(VLAN + index, {1'b1, 3'b000, 12'(vid), 8'h00, members});
    endtask

    task add_entry(bit [47:0] mac, int vlan_index, bit [7:0] mask, bit recovery = 1'b0, int way = -1);
      int set;
      int base;

      set = kowhai_model::hash(mac, model.vlan(vlan_index)[27:16]);
      if (way < 0)
        way = model.forwarding[0][set][61] ? 1 : 0;
      if (model.forwarding[way][set][61])
        error($sformatf("bench: forwarding set %0d way %0d already in use", set, way));
      base = (way == 0 ? FORWARDING_WAY0 : FORWARDING_WAY1) + 2 * set;
      if (model.forwarding[way][set][31:0] != mac[31:0])
        write_register(base, mac[31:0]);
      write_register(base + 1, {2'b00, 1'b1, recovery, mask, 4'(vlan_index), mac[47:32]});
    endtask

    // VLAN 0 carries untagged frames (VID 1), VLAN 1 tagged ones (VID 10)
    task configure_stations(bit untagged = 1'b1);
      set_vlan(0, 1, 8'hFF);
      set_vlan(1, 10, 8'hFF);
      for (int p = 0; p < 8; p++) begin
        if (untagged)
          add_entry(station(p), 0, 8'(1 << p));
        add_entry(station(p), 1, 8'(1 << p));
      end
    endtask

    function kowhai_frame make_frame(int source, bit [47:0] destination, int length, bit vlan_tagged = 1'b1,
                                               int vid = 10, int code = 0);
      kowhai_frame frame = new();
      frame.destination = destination;
      frame.source = station(source);
      frame.vlan_tagged = vlan_tagged;
      frame.vlan_id = 12'(vid);
      frame.priority_code = 3'(code);
      frame.length = length;
      frame.build();
      return frame;
    endfunction

    function kowhai_frame make_stream_frame(int source, int number, int sequence_number,
                                                      int length = 100, bit vlan_tagged = 1'b1, int vid = 20);
      kowhai_frame frame = new();
      frame.destination = stream(number);
      frame.source = stream(number) ^ 48'h0000_0000_8000;
      frame.vlan_tagged = vlan_tagged;
      frame.vlan_id = 12'(vid);
      frame.priority_code = 3'd6;
      frame.redundancy_tagged = 1'b1;
      frame.sequence_number = 16'(sequence_number);
      frame.length = length;
      frame.serial = 32'h5000_0000 | number << 16 | sequence_number;
      frame.build();
      return frame;
    endfunction

    // traffic

    task drain(int quiet_cycles = 400, int limit = 400_000);
      int quiet;
      longint start;

      start = cycle;
      quiet = 0;
      while (quiet < (scoreboard.quiet() ? quiet_cycles : 4 * quiet_cycles + 2000)) begin
        @(posedge clk);
        if (all_idle())
          quiet++;
        else
          quiet = 0;
        if (cycle - start > limit) begin
          error($sformatf("traffic did not drain, %0d frames outstanding", scoreboard.outstanding()));
          break;
        end
      end
    endtask

    // errored frames that never left may count as drops or not
    task check_drops(int port);
      bit [31:0] value;
      int least;

      read_register(PORT_BLOCK + 16 * port + 2, value);
      least = model.rx_drops[port] & 16'hFFFF;
      if (value < least || value > least + model.rx_drops_slack[port])
        error($sformatf("RX_DROPS[%0d] reads %0d, expected %0d to %0d", port, value, least,
                        least + model.rx_drops_slack[port]));
    endtask

    // counters of the ports given, errors and drops only where a run makes them
    task check_counters(bit [7:0] ports = 8'hFF, bit losses = 1'b1, bit recovery = 1'b0);
      for (int p = 0; p < 8; p++) begin
        if (!ports[p])
          continue;
        check_register(PORT_BLOCK + 16 * p + 0, $sformatf("RX_FRAMES[%0d]", p));
        if (losses) begin
          check_register(PORT_BLOCK + 16 * p + 1, $sformatf("RX_CRC_ERRORS[%0d]", p));
          check_drops(p);
        end
        check_register(PORT_BLOCK + 16 * p + 3, $sformatf("TX_FRAMES[%0d]", p));
      end
      if (recovery) begin
        check_register(FRER_DISCARDS, "FRER_DISCARDS");
        check_register(FRER_ALIASES, "FRER_ALIASES");
      end
    endtask

    // end of a phase: every awaited frame has left, lost frames count as drops
    task settle(string phase);
      drain();
      scoreboard.finish(phase);
      for (int p = 0; p < 8; p++) begin
        model.rx_drops[p] += scoreboard.lost[p];
        model.rx_drops_slack[p] += scoreboard.lost_errored[p];
        scoreboard.lost[p] = 0;
        scoreboard.lost_errored[p] = 0;
      end
    endtask

    task final_checks(bit [7:0] ports = 8'hFF, bit losses = 1'b1, bit recovery = 1'b0);
      settle(test_name);
      check_register(FREE_CELLS, "FREE_CELLS");
      check_counters(ports, losses, recovery);
    endtask

    `include "kowhai_runs.svh"
    `include "kowhai_need_runs.svh"

  endclass

  kowhai_bench bench;

  initial begin : watchdog
    while (test_name == "" || $realtime < watchdog_ns)
      #(1000.0);
    scoreboard.error($sformatf("watchdog: run %s still going at %0.1f us", test_name, $realtime / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real requested;
    string name;
    string names[$];
    int from;

    if ($value$plusargs("period_ns=%f", requested))
      period = requested;
    if (!$value$plusargs("test=%s", name))
      name = "workload";

    // An entry of the run list may chain runs with commas, each after a reset
    // of its own, so that the list stays within the twelve runs of sign-off.
    from = 0;
    for (int i = 0; i <= name.len(); i++)
      if (i == name.len() || name[i] == ",") begin
        names.push_back(name.substr(from, i - 1));
        from = i + 1;
      end

    model = new();
    model.period = period;
    scoreboard = new(model);
    bench = new();

    // Cycle 0 of the cut-through bound is derived from the pins. The PHY model reports the
    // reference edge on which the receive register samples the last dibit of the tags (byte 13
    // untagged, 17 with one tag, 21 with a VLAN tag and an R-tag). The parser's registered tag
    // result, the only stage the specification names after that register, is loaded at the next
    // core edge, so cycle 0 starts one period after the sample. The first preamble dibit must raise
    // tx_en on the edge that ends cycle 12, 13 periods after cycle 0 starts. Taking the earliest
    // possible cycle 0 makes the check strict.
    scoreboard.tag_stages = 1;
    scoreboard.latency_limit = 12;
    test_name = names[0];
    $display("run %s, clock period %0.2f ns", test_name, period);

    // random start: power-up state and reset release phase; the reset is asserted with an edge,
    // so that flops that start at one see it
    #(20.0);
    bench.apply_reset(200.0 + ($urandom % 997) / 10.0);

    foreach (names[k]) begin
      if (k > 0) begin
        bench.apply_reset(200.0);
        test_name = names[k];
        watchdog_ns = $realtime + 4_000_000.0;
        $display("run %s at %0.1f us", test_name, $realtime / 1000.0);
      end
      dispatch_run();
    end

    report_link_waits();
    $display("IRQ compared with the model in %0d cycles, %0d changes", irq_compared, irq_changes);
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic dispatch_run();
    case (test_name)
      "workload": bench.run_workload();
      "cutthrough": bench.run_cutthrough();
      "resets": bench.run_resets();
      "spi": bench.run_spi();
      "recovery": bench.run_recovery();
      "buffer": bench.run_buffer();
      "egress": bench.run_egress();
      "management": bench.run_management();
      "fragment_race": bench.run_fragment_race();
      "underrun": bench.run_underrun();
      "release_wait": bench.run_release_wait();
      "fragment_storm": bench.run_fragment_storm();
      "storm_sweep": bench.run_storm_sweep();
      "reader_supply_storm": bench.run_reader_supply_storm();
      "link_entry_storm": bench.run_link_entry_storm();
      "cutthrough_aligned": bench.run_cutthrough_aligned();
      "errored_fcs": bench.run_errored_fcs();
      "rollback_wrap": bench.run_rollback_wrap();
      "rollback_records": bench.run_rollback_records();
      "reset_midframe": bench.run_reset_midframe();
      "cutthrough_loaded": bench.run_cutthrough_loaded();
      "reservation_edge": bench.run_reservation_edge();
      "last_cell_load": bench.run_last_cell_load();
      "ending_gap": bench.run_ending_gap();
      "count_release_load": bench.run_count_release_load();
      "first_cell_storm": bench.run_first_cell_storm();
      "cutthrough_phase": bench.run_cutthrough_phase();
      "ending_sweep": bench.run_ending_sweep();
      "undo_runt": bench.run_undo_runt();
      "undo_runt_grant": bench.run_undo_runt_grant();
      "rollback_restart": bench.run_rollback_restart();
      "rollback_far_restart": bench.run_rollback_far_restart();
      "holdoff_ptp": bench.run_holdoff_ptp();
      default: scoreboard.error($sformatf("no run named %s", test_name));
    endcase
  endtask

endmodule

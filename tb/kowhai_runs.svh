// workload: line rate on every port

task report_throughput();
  real worst;
  real ratio;
  realtime first;
  realtime last;
  longint bytes;
  int previous;
  int frames;

  worst = 0.0;
  for (int p = 0; p < 8; p++) begin
    frames = 0;
    bytes = 0;
    foreach (scoreboard.egress_log[i])
      if (scoreboard.egress_log[i].port == p) begin
        if (frames == 0)
          first = scoreboard.egress_log[i].start;
        else
          bytes += previous + 20;
        last = scoreboard.egress_log[i].start;
        previous = scoreboard.egress_log[i].length;
        frames++;
      end
    if (frames < 6)
      error($sformatf("port %0d sent only %0d frames under full load", p, frames));
    else begin
      ratio = (last - first) / period / bytes;
      $display("port %0d: %0d frames, %0.4f cycles per byte", p, frames, ratio);
      if (ratio > worst)
        worst = ratio;
    end
  end
  $display("FIGURE cycles_per_byte %0.3f", worst);
endtask

task run_workload();
  int lengths[6] = '{1522, 64, 300, 1522, 128, 400};
  realtime start;
  kowhai_frame frame;
  bit vlan_tagged;

  wait_sweep();
  configure_stations();

  // each port streams to its neighbour, staggered so that lookups rarely meet
  scoreboard.clear_statistics();
  start = $realtime + 400.0;
  $display("FIGURE load_start_ns %0d", int'(start));
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < 6; k++) begin
      vlan_tagged = lengths[k] > 1518 || k % 3 != 1;
      frame = make_frame(p, station((p + 1) % 8), lengths[k], vlan_tagged, vlan_tagged ? 10 : 1, (p + k) % 8);
      send(p, frame, start + 370.0 * p);
    end
  drain();
  report_throughput();

  // aligned back-to-back 1,522-byte frames, port p to port p+1, none may be lost
  start = $realtime + 400.0;
  for (int p = 0; p < 8; p++)
    repeat (2)
      send(p, make_frame(p, station((p + 1) % 8), 1522, 1'b1, 10, 0), start);
  drain();
  $display("FIGURE load_end_ns %0d", int'($realtime));
  final_checks(8'h00, 1'b0);
endtask

// cut-through bound on uncontended frames of every kind

task run_cutthrough();
  bit [47:0] group = 48'h01_33_00_00_00_00;
  int sources[2] = '{0, 5};
  bit [7:0] members = 8'b0110_0110;
  realtime start;
  kowhai_frame frame;
  int expected_checks;

  wait_sweep();
  configure_stations();
  set_vlan(2, 20, 8'hFF);
  for (int p = 0; p < 8; p++) begin
    add_entry(stream(p), 2, 8'(1 << ((p + 3) % 8)), 1'b1);
    add_entry(stream(p), 0, 8'(1 << ((p + 5) % 8)), 1'b1);
  end
  add_entry(group, 1, members);
  scoreboard.clear_statistics();

  // four rounds, one frame per port, lookups 40 cycles apart
  for (int round = 0; round < 4; round++) begin
    start = $realtime + 400.0;
    for (int p = 0; p < 8; p++) begin
      case (round)
        0: frame = make_frame(p, station((p + 3) % 8), 64, 1'b0, 1, 0);
        1: frame = make_frame(p, station((p + 5) % 8), 128, 1'b1, 10, 5);
        2: frame = make_stream_frame(p, p, 100, 100, 1'b1, 20);
        default: frame = make_stream_frame(p, p, 7, 80, 1'b0);
      endcase
      send(p, frame, start + 400.0 * p);
      expected_checks++;
    end
    drain();
  end

  // multicast and flooding, one frame at a time
  foreach (sources[i]) begin
    send(sources[i], make_frame(sources[i], group, 200, 1'b1, 10, 3));
    expected_checks += $countones(members & ~(8'(1 << sources[i])));
    drain();
    send(7 - sources[i], make_frame(7 - sources[i], 48'h02_00_00_00_99_00 | 48'(i), 64, 1'b1, 10, 1));
    expected_checks += 7;
    drain();
  end

  if (scoreboard.latency_checked != expected_checks)
    error($sformatf("cut-through bound checked on %0d frames, expected %0d", scoreboard.latency_checked,
                    expected_checks));
  $display("FIGURE cut_through_cycles %0.1f", scoreboard.latency_worst - 1.0);
  final_checks(8'h00, 1'b0);
endtask

// resets

// a table read timed across the end of the sweep is refused or answered, never stale
task reset_sweep_boundary();
  int offsets[4] = '{1016, 1026, 1036, 1048};
  bit [7:0] status;
  bit [31:0] value;
  bit answered;

  foreach (offsets[k]) begin
    wait_sweep();
    write_register(FORWARDING_WAY0 + 6, 32'hDEAD_BEEF);
    apply_reset(200.0);

    // bit 23 is sampled 1,920 ns after chip select falls
    spi.wait_until(released + offsets[k] * period - 1920.0);
    spi_frame(8'h00, FORWARDING_WAY0 + 6, 0, status, value);
    if (status == READY && value != 0 || status != READY && status != REFUSED)
      error($sformatf("table read %0d cycles after reset: status 0x%02x, data 0x%08x", offsets[k], status, value));
    if (answered && status != READY)
      error($sformatf("table read %0d cycles after reset refused after an earlier one was answered", offsets[k]));
    answered = status == READY;
  end
  if (!answered)
    error("table reads were still refused 1,048 cycles after reset");
endtask

// a frame across the sweep end is ignored whole, frames after it are received
task reset_first_frames();
  realtime sweep_end;

  wait_sweep();
  apply_reset(200.0);
  spi.wait_until(released + 1000.0);
  write_register(VLAN + 0, {1'b1, 3'b000, 12'd1, 8'h00, 8'hFF});
  sweep_end = released + 1060 * period;
  send(1, make_frame(1, station(4), 300, 1'b0), released + 880 * period);
  send(2, make_frame(2, station(5), 64, 1'b0), sweep_end + 60 * period);
  send(1, make_frame(1, station(6), 64, 1'b0));
  #(sweep_end - $realtime);
  model.receiving = 1'b1;
  sweeping = 1'b0;
  settle("first frames after reset");
  check_register(PORT_BLOCK + 16 * 1, "RX_FRAMES[1]");
  check_register(PORT_BLOCK + 16 * 2, "RX_FRAMES[2]");
endtask

task reset_mid_traffic();
  bit [7:0] status;
  bit [31:0] value;

  wait_sweep();
  configure_stations(1'b0);
  write_register(IRQ_ENABLE, 32'h8000_0400);
  check_irq(1'b1, "active low before a reset");
  for (int p = 0; p < 8; p++)
    repeat (2)
      send(p, make_frame(p, station((p + 1 + $urandom % 7) % 8), 64 + $urandom % 640, 1'b1, 10, $urandom % 8));
  write_register(MDIO_CMD, {2'b10, 5'd3, 5'd1, 4'b0000, 16'h0000});

  // the reset lands in an SPI frame, an MDIO frame and frames on every port
  fork
    spi.transfer(8'h80, 16'(PORT_CFG + 2), 32'h0000_5005, status, value);
    begin
      #(2000.0 + $urandom % 2000);
      apply_reset(200.0);
    end
  join

  // the first frames after the reset, at the minimum delay, find active_low
  // clear and the pin low until it is written
  spi.wait_until(released + 1000.0);
  check_register(IRQ_ENABLE, "IRQ_ENABLE after reset");
  write_register(IRQ_ENABLE, 32'h8000_0000);
  check_register(IRQ_ENABLE, "IRQ_ENABLE written after reset");
  check_irq(1'b1, "active low written after reset");
  check_register(PORT_CFG + 2, "PORT_CFG[2] after an interrupted write");
  check_register(MDIO_STATUS, "MDIO_STATUS after reset");
  wait_sweep();
  check_register(FREE_CELLS, "FREE_CELLS after reset");
  check_counters(8'b1000_0001, 1'b0);

  // frames after the reset flood to every port
  set_vlan(1, 10, 8'hFF);
  send(3, make_frame(3, station(4), 100, 1'b1, 10, 2));
  send(6, make_frame(6, station(2), 200, 1'b1, 10, 2), $realtime + 500.0);
  settle("traffic after reset");
endtask

// rst_n in each core cycle after the SPI request edge, for a write and a read
task reset_spi_crossing();
  bit [7:0] status;
  bit [31:0] value;

  for (int write = 1; write >= 0; write--)
    for (int k = 0; k < 5; k++) begin
      fork
        spi.transfer(write ? 8'h80 : 8'h00, 16'(TOD_SET_SEC), 32'h100 + k, status, value);
        begin
          wait_falling_edges(write ? 64 : 24);
          #(k * period + 1.0);
          apply_reset(200.0);
        end
      join
      spi.wait_until(released + 1000.0);
      write_register(IRQ_ENABLE, k + 1);
      check_register(IRQ_ENABLE, "IRQ_ENABLE after a reset in a request crossing");
    end
  wait_sweep();
endtask

// chip select high in each core cycle after a frame's last edge, from the 40 ns minimum on
task select_crossing();
  bit [7:0] status;
  bit [31:0] value;
  realtime lag;

  for (int k = 0; k < 6; k++) begin
    lag = 40.0 + k * period;
    spi_frame(8'h80, TOD_SET_SEC, 32'h2000 + k, status, value, 64, lag);
    if (status == READY)
      model.write(TOD_SET_SEC, 32'h2000 + k);
    else
      error($sformatf("write with a %0.0f ns chip select lag gave status 0x%02x", lag, status));
    spi_frame(8'h00, TOD_SET_SEC, 0, status, value, 64, lag);
    if (status != READY || value != 32'h2000 + k)
      error($sformatf("read with a %0.0f ns chip select lag gave 0x%02x, 0x%08x", lag, status, value));
  end

  // a read cut after its address is still performed, so TOD_NS latches TOD_SEC
  for (int k = 0; k < 3; k++) begin
    lag = 40.0 + 2 * k * period;
    write_register(TOD_SET_SEC, 50 + k);
    write_register(TOD_SET_NS, 0);
    spi_frame(8'h00, TOD_NS, 0, status, value, 24 + k, lag);
    read_register(TOD_SEC, value);
    if (value != 50 + k)
      error($sformatf("TOD_SEC reads %0d after a TOD_NS read cut at bit %0d, expected %0d", value, 24 + k, 50 + k));
  end

  // exactly one MDIO frame after a write at the minimum lag
  spi_frame(8'h80, MDIO_CMD, {2'b01, 5'd3, 5'd6, 4'b0000, 16'hC0DE}, status, value);
  #(30_000.0);
  if (management_phy.writes != 1 || management_phy.registers[6] != 16'hC0DE)
    error($sformatf("MDIO saw %0d writes, register 6 = 0x%04x", management_phy.writes, management_phy.registers[6]));
  model.irq_status[10] = 1'b1;
endtask

// rst_n pulses while the host keeps clocking, and the rest holds a whole write frame
task reset_host_clocking();
  bit [127:0] outgoing;
  bit [127:0] incoming;
  int restart;

  wait_sweep();

  // the reset ends between falling edges 13 and 14, where a slave that restarted would see a new frame
  restart = 14;
  outgoing = '0;
  outgoing[127 -: 64] = {8'h80, 16'(TOD_SET_SEC), 8'h00, 32'hAAAA_5555};
  outgoing[127 - restart -: 64] = {8'h80, 16'(IRQ_ENABLE), 8'h00, 32'h0000_0FFF};
  fork
    spi.shift(outgoing, 128, incoming);
    begin
      wait_falling_edges(11);
      #(10.0);
      apply_reset(200.0);
    end
  join
  if (incoming[127 - 11:0] != 0)
    error($sformatf("spi_miso not low after a reset inside a frame, rising edges 11 to 127 gave 0x%029x",
                    incoming[116:0]));
  spi.wait_until(released + 1000.0);
  check_register(IRQ_ENABLE, "IRQ_ENABLE after a reset inside a frame");
  check_register(TOD_SET_SEC, "TOD_SET_SEC after a reset inside a frame");
endtask

// both resets at their minimum together
task reset_together();
  bit [7:0] status;
  bit [31:0] value;

  wait_sweep();
  write_register(TOD_SET_SEC, 32'h1234);
  fork
    spi.transfer(8'h00, 16'(TOD_SET_SEC), 0, status, value);
    begin
      wait_falling_edges(64);
      #(40.0);
      apply_reset(200.0);
    end
  join
  spi.wait_until(released + 1000.0);
  check_register(ID, "ID after both resets");
  check_register(TOD_SET_SEC, "TOD_SET_SEC after both resets");
endtask

// capture mode: every group clock passes one pulse in four, so the reference pins run at an
// eighth of the core clock and stay in phase
task capture_clocks();
  int rises[4];
  bit [3:0] previous;
  bit [3:0] pins;

  scoreboard.reset_active = 1'b1;
  irq_judged = 1'b0;
  reset_length = 200.0;
  reset_done = 1'b0;
  reset_request = 1'b1;
  #(50.0);
  test_mode = 1'b1;
  @(posedge reset_done);
  wait_cycles(20);

  // pins are read on falling core edges, away from the edges that move them
  previous = '0;
  repeat (400) begin
    @(negedge clk);
    pins = {refclk_n6, refclk_n5, refclk_e, refclk_w};
    if (pins != '0 && pins != '1)
      error($sformatf("reference pins %b out of phase in capture mode", pins));
    for (int i = 0; i < 4; i++)
      if (pins[i] && !previous[i])
        rises[i]++;
    previous = pins;
  end
  foreach (rises[i])
    if (rises[i] < 49 || rises[i] > 51)
      error($sformatf("reference pin %0d rose %0d times in 400 core cycles of capture mode, expected 50", i,
                      rises[i]));

  fork
    apply_reset(200.0);
    begin
      #(50.0);
      test_mode = 1'b0;
    end
  join
endtask

// Shift. The functional clock gates take the core scan enable as test enable, so
// every register behind one is clocked by each pulse of its group and loads the
// request word of the last write, zero here. On a netlist with scan chains the
// idle receive pins shift zeros in, the reset synchronizer included, so these
// registers read zero there too. They are read back in the functional mode,
// before the reset.
task shift_gates();
  int gated[$];

  gated = '{IRQ_ENABLE, RING_CTRL, TOD_SET_SEC};
  for (int i = 0; i < 16; i++)
    gated.push_back(VLAN + i);
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < 4; k++)
      gated.push_back(GATE_CONTROL + 8 * p + k);

  // irq high from a second rollover, every register nonzero, then a write of zero
  spi.wait_until(released + 1000.0);
  write_register(TOD_SET_SEC, 0);
  write_register(TOD_SET_NS, 999_999_000);
  @(posedge pps);
  model.irq_status[11] = 1'b1;
  foreach (gated[i])
    write_register(gated[i], gated[i] == IRQ_ENABLE ? 32'h800 : 32'h5A00_0300 + gated[i]);
  write_register(IRQ_STATUS, 0);
  wait_cycles(20);
  if (irq !== 1'b1)
    error("irq is low before scan shift with IRQ_STATUS[11] enabled");

  // held pins of shift: chip select low, MOSI steady, scan_en high
  scoreboard.reset_active = 1'b1;
  irq_judged = 1'b0;
  spi.held_mosi = 1'b1;
  spi.held = 1'b1;
  scan_en = 1'b1;
  wait_cycles(4);
  test_mode = 1'b1;

  // 2,000 pulses of each group, more than the longest chain
  wait_cycles(8000);
  if (irq !== 1'b0)
    error("irq is still high after scan shift, so IRQ_ENABLE kept its value behind its clock gate");

  // chip select rises in the quiet window after scan_en falls, then capture
  // pulses pass before the functional mode
  scan_en = 1'b0;
  wait_cycles(3);
  spi.held = 1'b0;
  wait_cycles(20);
  test_mode = 1'b0;
  wait_cycles(10);
  spi.wait_until($realtime + 1000.0);
  foreach (gated[i]) begin
    model.write(gated[i], 0);
    check_register(gated[i], "register after scan shift");
  end
  apply_reset(200.0);
endtask

task run_resets();
  bit [7:0] status;
  bit [31:0] value;

  // the first frames after the power-up reset, at the minimum delay
  spi.wait_until(released + 1000.0);
  spi_frame(8'h00, ID, 0, status, value);
  if (status != READY || value != ID_VALUE)
    error($sformatf("first read after reset gave 0x%02x, 0x%08x", status, value));
  spi_frame(8'h00, FORWARDING_WAY1 + 1, 0, status, value);
  if (status != REFUSED)
    error($sformatf("table read during the sweep gave status 0x%02x", status));

  reset_sweep_boundary();
  reset_first_frames();
  reset_mid_traffic();
  reset_spi_crossing();
  select_crossing();
  reset_host_clocking();
  reset_together();
  capture_clocks();
  shift_gates();
  wait_sweep();
  final_checks(8'h00, 1'b0);
endtask

// register access

// the pattern also sets every unlisted bit, which must read back as zero
task check_read_write(int address, bit [31:0] pattern, string name);
  check_register(address, {name, " at reset"});
  write_register(address, pattern | ~model.read_mask(address));
  check_register(address, {name, " after a write"});
endtask

// A frame whose bit 23 comes while the previous request is still in the core is ignored with
// busy. Only a host that breaks the SCLK rate and the chip select times can get there. Bit 23 of
// the second frame is sampled 13 ns after the last edge of the first, and the core needs at
// least three core edges to answer.
task busy_frame();
  bit [7:0] status;
  bit [31:0] value;
  realtime half_period;
  realtime lead;

  check_register(ID, "ID before a busy frame");
  half_period = spi.half_period;
  lead = spi.lead;
  spi.half_period = 0.25;
  spi.lead = 0.5;
  spi_frame(8'h80, TOD_SET_SEC, 32'h0000_B001, status, value, 64, 0.5);
  if (status == READY)
    model.write(TOD_SET_SEC, 32'h0000_B001);
  else
    error($sformatf("fast write before a busy frame gave status 0x%02x", status));
  spi_frame(8'h80, TOD_SET_SEC, 32'h0000_B002, status, value, 64, 40.0, 0.5);
  if (status != 8'hA4)
    error($sformatf("write while a request is in the core gave status 0x%02x, expected busy 0xa4", status));
  spi.half_period = half_period;
  spi.lead = lead;
  check_register(TOD_SET_SEC, "TOD_SET_SEC after a busy frame");
endtask

task run_spi();
  bit [7:0] status;
  bit [31:0] value;
  int unmapped[8] = '{16'h000C, 16'h0015, 16'h0038, 16'h0106, 16'h0204, 16'h3FFF, 16'h5400, 16'hFFFF};
  bit [7:0] commands[4] = '{8'h40, 8'h81, 8'h01, 8'hFF};

  // table access during the sweep is refused; the gate memory keeps its words through reset
  wait_sweep();
  write_register(GATE_TABLE + 5, 32'hAAAA_5555);
  apply_reset(200.0);
  spi.wait_until(released + 1000.0);
  write_register(GATE_TABLE + 5, 32'h1234_5678);
  read_register(FORWARDING_WAY0 + 20, value);
  wait_sweep();
  model.write(GATE_TABLE + 5, 32'hAAAA_5555);
  check_register(GATE_TABLE + 5, "gate entry written during the sweep");

  // registers of every kind
  check_register(ID, "ID");
  check_register(STATUS, "STATUS");
  check_read_write(IRQ_ENABLE, 32'h8000_0A5A, "IRQ_ENABLE");
  check_irq(1'b1, "active low after a write of every bit");
  check_read_write(PORT_ENABLE, 32'h0000_C3A5, "PORT_ENABLE");
  check_read_write(RING_CTRL, 32'h0000_0002, "RING_CTRL");
  check_read_write(FRER_CTRL, 32'h0000_0123, "FRER_CTRL");
  check_read_write(TOD_SET_SEC, 32'h5A5A_A5A5, "TOD_SET_SEC");
  check_read_write(TOD_INCR, 32'h0000_0014, "TOD_INCR");
  check_read_write(VLAN + 0, 32'h8123_0081, "VLAN[0]");
  check_read_write(VLAN + 15, 32'h0FFE_00F0, "VLAN[15]");
  check_read_write(PORT_CFG + 0, 32'h0000_5ABC, "PORT_CFG[0]");
  check_read_write(PORT_CFG + 7, 32'h0000_2001, "PORT_CFG[7]");
  check_read_write(PORT_BLOCK + 8, 32'h0000_0155, "QUEUE_QUOTA[0][0]");
  check_read_write(PORT_BLOCK + 16 * 7 + 8 + QUEUES_PER_PORT - 1, 32'h0000_02AA, "QUEUE_QUOTA[7][last]");
  for (int k = 0; k < 4; k++)
    check_read_write(GATE_CONTROL + 8 * (k == 0 ? 0 : 7) + k, 32'h8765_4321 - k, $sformatf("gate register %0d", k));

  // read-only registers ignore writes, write-only ones read zero
  write_register(ID, 32'h0);
  write_register(FREE_CELLS, 32'h0);
  write_register(PORT_BLOCK + 16 * 3, 32'h1234);
  check_register(ID, "ID after a write");
  check_register(FREE_CELLS, "FREE_CELLS after a write");
  check_register(PORT_BLOCK + 16 * 3, "RX_FRAMES[3] after a write");
  check_register(TOD_SET_NS, "TOD_SET_NS");
  check_register(MDIO_CMD, "MDIO_CMD");

  // write-one-to-clear status, set by the end of an MDIO frame
  write_register(MDIO_CMD, {2'b01, 5'd3, 5'd4, 4'b0000, 16'h00A5});
  #(30_000.0);
  model.irq_status[10] = 1'b1;
  check_register(IRQ_STATUS, "IRQ_STATUS after an MDIO frame");
  write_register(IRQ_STATUS, 32'hFFFF_FBFF);
  check_register(IRQ_STATUS, "IRQ_STATUS after writing zero to bit 10");
  write_register(IRQ_STATUS, 32'h0000_0400);
  check_register(IRQ_STATUS, "IRQ_STATUS after clearing bit 10");

  // tables
  write_register(FORWARDING_WAY0 + 2 * 1023, 32'hCAFE_F00D);
  write_register(FORWARDING_WAY0 + 2 * 1023 + 1, 32'hFFFF_FFFF);
  write_register(FORWARDING_WAY1, 32'h0102_0304);
  write_register(FORWARDING_WAY1 + 1, 32'h1A5A_0506);
  write_register(RECOVERY_TABLE + 2 * 511, 32'h8765_4321);
  write_register(RECOVERY_TABLE + 2 * 511 + 1, 32'h7FED_CBA9);
  write_register(GATE_TABLE + 128 * 7 + 127, 32'hFF00_0010);
  write_register(GATE_TABLE, 32'h0F12_3456);
  check_register(FORWARDING_WAY0 + 2 * 1023, "forwarding way 0 entry 1023 low");
  check_register(FORWARDING_WAY0 + 2 * 1023 + 1, "forwarding way 0 entry 1023 high");
  check_register(FORWARDING_WAY1, "forwarding way 1 entry 0 low");
  check_register(FORWARDING_WAY1 + 1, "forwarding way 1 entry 0 high");
  check_register(RECOVERY_TABLE + 2 * 511, "recovery entry 511 low");
  check_register(RECOVERY_TABLE + 2 * 511 + 1, "recovery entry 511 high");
  check_register(GATE_TABLE + 128 * 7 + 127, "gate entry 127 of port 7");
  check_register(GATE_TABLE, "gate entry 0 of port 0");

  // odd and even counts of reads between writes
  for (int count = 1; count <= 3; count++) begin
    write_register(TOD_SET_SEC, 32'h0C00 + count);
    repeat (count)
      check_register(TOD_SET_SEC, "TOD_SET_SEC read after a write");
    check_register(ID, "ID between reads");
  end

  // chip select aborts: a write cut before bit 63 is never performed
  spi_frame(8'h80, TOD_SET_SEC, 32'hDEAD_0001, status, value, 63);
  spi_frame(8'h80, TOD_SET_SEC, 32'hDEAD_0002, status, value, 40);
  spi_frame(8'h80, TOD_SET_SEC, 32'hDEAD_0003, status, value, 10);
  check_register(TOD_SET_SEC, "TOD_SET_SEC after aborted writes");

  // a read cut after its address is performed, one cut inside it is not
  write_register(TOD_SET_SEC, 77);
  write_register(TOD_SET_NS, 0);
  spi_frame(8'h00, TOD_NS, 0, status, value, 24);
  write_register(TOD_SET_SEC, 99);
  write_register(TOD_SET_NS, 0);
  spi_frame(8'h00, TOD_NS, 0, status, value, 20);
  read_register(TOD_SEC, value);
  if (value != 77)
    error($sformatf("TOD_SEC reads %0d after reads of TOD_NS cut at bits 24 and 20, expected 77", value));

  // bad commands and unmapped addresses
  foreach (commands[i]) begin
    spi_frame(commands[i], TOD_SET_SEC, 32'h0BAD_0000 + i, status, value);
    if (status != REFUSED)
      error($sformatf("command 0x%02x gave status 0x%02x", commands[i], status));
  end
  check_register(TOD_SET_SEC, "TOD_SET_SEC after bad commands");
  foreach (unmapped[i])
    if (i % 2)
      write_register(unmapped[i], 32'hFFFF_FFFF);
    else
      read_register(unmapped[i], value);

  // SCLK cycles beyond 64 are ignored
  spi_frame(8'h80, TOD_SET_SEC, 32'h0000_7070, status, value, 72);
  if (status == READY)
    model.write(TOD_SET_SEC, 32'h0000_7070);
  check_register(TOD_SET_SEC, "TOD_SET_SEC after a frame of 72 cycles");
  check_register(ID, "ID after a frame of 72 cycles");
  busy_frame();

  final_checks(8'h00, 1'b0);
endtask

// stream recovery

task check_recovery_entry(int handle, string name);
  bit [31:0] low;
  bit [31:0] high;
  bit [63:0] expected;
  bit [11:0] stamp;
  bit [11:0] age;
  int now;

  read_register(RECOVERY_TABLE + 2 * handle, low);
  read_register(RECOVERY_TABLE + 2 * handle + 1, high);
  expected = model.recovery[handle];
  now = model.ms_at($realtime);
  stamp = high[28:17];
  age = 12'(now) - expected[60:49];

  // the background scan has set take-any once the age is past the reset time
  if (expected[63] && age > model.frer_reset_ms())
    expected[48] = 1'b1;
  if (expected[63] && age == model.frer_reset_ms())
    expected[48] = high[16];
  if (({high, low} & ~(64'hFFF << 49)) != (expected & ~(64'hFFF << 49)))
    error($sformatf("%s: recovery entry %0d reads 0x%08x_%08x, expected 0x%016x", name, handle, high, low, expected));
  if (expected[63] && stamp != expected[60:49] && stamp != expected[60:49] + 12'd1 && stamp + 12'd1 != expected[60:49])
    error($sformatf("%s: recovery entry %0d last_ms %0d, expected %0d", name, handle, stamp, expected[60:49]));
endtask

function int handle_of(bit [47:0] mac, int vid);
  int set;
  set = kowhai_model::hash(mac, 12'(vid));
  return model.forwarding[0][set][61] && model.forwarding[0][set][47:0] == mac ? set & 255 : 256 | set & 255;
endfunction

task wait_port_idle(int port, int extra = 40);
  while (!phy_idle(port))
    @(posedge clk);
  wait_cycles(extra);
endtask

task recovery_basics();
  int handle;
  kowhai_frame first;
  kowhai_frame second;

  handle = handle_of(stream(1), 20);

  // copies from both rings, the second after the first has ended
  for (int s = 1; s <= 4; s++) begin
    send(0, make_stream_frame(0, 1, s));
    wait_port_idle(0);
    send(7, make_stream_frame(7, 1, s));
    wait_port_idle(7);
  end

  // an errored first copy, then an intact second copy after it ends
  first = make_stream_frame(0, 1, 5);
  first.bad_fcs = 1'b1;
  first.build();
  send(0, first);
  wait_port_idle(0);
  send(7, make_stream_frame(7, 1, 5));
  wait_port_idle(7);

  // rx_er instead of a bad FCS, ring B first
  first = make_stream_frame(7, 1, 6);
  first.receive_error_at = 60;
  send(7, first);
  wait_port_idle(7);
  send(0, make_stream_frame(0, 1, 6));
  wait_port_idle(0);

  // the second copy decided before the errored first copy ends is still discarded
  first = make_stream_frame(0, 1, 7, 600);
  first.bad_fcs = 1'b1;
  first.build();
  send(0, first);
  send(7, make_stream_frame(7, 1, 7, 600), $realtime + 1000.0);
  wait_port_idle(0);
  wait_port_idle(7);

  // copies on consecutive cycles: exactly one is accepted
  for (int s = 8; s <= 10; s++) begin
    first = make_stream_frame(0, 1, s);
    second = make_stream_frame(7, 1, s);
    send(0, first, $realtime + 100.0);
    send(7, second, $realtime + 100.0);
    wait_port_idle(0);
    wait_port_idle(7);
  end

  // out of order within the window, duplicates, and a rogue number
  send(0, make_stream_frame(0, 1, 14));
  wait_port_idle(0);
  send(0, make_stream_frame(0, 1, 12));
  wait_port_idle(0);
  send(7, make_stream_frame(7, 1, 12));
  wait_port_idle(7);
  send(7, make_stream_frame(7, 1, 14 + 40));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 1, 14 - 40));
  wait_port_idle(0);
  settle("recovery basics");
  check_recovery_entry(handle, "after the basic cases");
endtask

// a damaged frame returning on its own port is discarded, from the other port accepted once
task recovery_rollback();
  int handle;
  kowhai_frame damaged;

  handle = handle_of(stream(1), 20);
  damaged = make_stream_frame(0, 1, 30);
  damaged.bad_fcs = 1'b1;
  damaged.build();
  send(0, damaged);
  wait_port_idle(0);
  send(0, make_stream_frame(0, 1, 30));
  wait_port_idle(0);
  send(7, make_stream_frame(7, 1, 30));
  wait_port_idle(7);
  send(7, make_stream_frame(7, 1, 30));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 1, 30));
  wait_port_idle(0);

  // five rollbacks push the first record out
  for (int s = 31; s <= 35; s++) begin
    damaged = make_stream_frame(0, 1, s);
    damaged.bad_fcs = 1'b1;
    damaged.build();
    send(0, damaged);
    wait_port_idle(0);
  end
  for (int s = 31; s <= 35; s++) begin
    send(0, make_stream_frame(0, 1, s));
    wait_port_idle(0);
  end
  settle("rollback");
  check_recovery_entry(handle, "after the rollback cases");
endtask

// an undo of a frame accepted in take-any restores take-any
task recovery_take_any();
  int handle;
  kowhai_frame damaged;

  handle = handle_of(stream(2), 20);
  damaged = make_stream_frame(0, 2, 500);
  damaged.sequence_number = 16'd900;
  damaged.bad_fcs = 1'b1;
  damaged.build();
  send(0, damaged);
  wait_port_idle(0);
  check_recovery_entry(handle, "after a damaged first frame");
  send(7, make_stream_frame(7, 2, 500));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 2, 501));
  wait_port_idle(0);
  send(7, make_stream_frame(7, 2, 501));
  wait_port_idle(7);
  settle("take-any undo");
  check_recovery_entry(handle, "after take-any was restored");

  // a table write sets take-any while a damaged frame is still arriving, so its undo changes
  // only the rollback memory, and the copy from the other ring restarts the entry
  damaged = make_stream_frame(0, 2, 502, 600);
  damaged.bad_fcs = 1'b1;
  damaged.build();
  send(0, damaged);
  while (scoreboard.in_flight_frame[0] != damaged)
    @(posedge clk);
  write_register(RECOVERY_TABLE + 2 * handle + 1, model.recovery[handle][63:32] | 32'h0001_0000);
  wait_port_idle(0);
  check_recovery_entry(handle, "after an undo in take-any");
  send(7, make_stream_frame(7, 2, 502));
  wait_port_idle(7);
  settle("undo in take-any");
  check_recovery_entry(handle, "after a restart from the rollback record");
endtask

// two streams on one handle: the second passes without recovery and counts as an alias
task recovery_alias(bit [47:0] other);
  int handle;

  handle = handle_of(stream(3), 20);
  for (int s = 1; s <= 3; s++) begin
    send(0, make_stream_frame(0, 3, s));
    wait_port_idle(0);
    send(7, make_stream_frame(7, 3, s));
    wait_port_idle(7);
  end

  // the first alias asserts the interrupt active high, the second active low
  write_register(IRQ_ENABLE, 32'h0000_0100);
  for (int s = 1; s <= 3; s++) begin
    kowhai_frame frame = make_stream_frame(0, 3, s);
    frame.destination = other;
    frame.serial = 32'h6000_0000 + s;
    frame.build();
    send(0, frame);
    wait_port_idle(0);
    if (s == 1) begin
      check_irq(1'b1, "alias, active high");
      write_register(IRQ_ENABLE, 32'h8000_0100);
      write_register(IRQ_STATUS, 32'h0000_0100);
      check_irq(1'b1, "alias status cleared, active low");
    end
    frame = frame.copy();
    send(7, frame);
    wait_port_idle(7);
    if (s == 1)
      check_irq(1'b0, "alias, active low");
  end
  settle("aliased streams");
  check_recovery_entry(handle, "after aliased streams");
  check_register(IRQ_STATUS, "IRQ_STATUS after aliases");
  write_register(IRQ_STATUS, 32'h0000_0100);
  write_register(IRQ_ENABLE, 32'h0000_0000);
endtask

// the ring block drops unchecked frames at ring B, recovered streams ignore it
task recovery_ring_block();
  kowhai_frame frame;

  write_register(RING_CTRL, 32'h0000_0003);
  send(7, make_frame(7, station(3), 80));
  send(1, make_frame(1, station(7), 80), $realtime + 2000.0);
  wait_port_idle(7);
  wait_port_idle(1);
  send(1, make_frame(1, 48'h02_00_00_00_77_01, 80));
  wait_port_idle(1);
  send(7, make_frame(7, 48'h02_00_00_00_77_02, 80));
  wait_port_idle(7);
  send(7, make_stream_frame(7, 1, 40));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 1, 40));
  wait_port_idle(0);

  // an R-tagged frame to an entry without the recovery flag is unchecked
  frame = make_stream_frame(7, 4, 1);
  send(7, frame);
  wait_port_idle(7);

  // with recovery disabled the stream is unchecked too
  write_register(FRER_CTRL, 32'h0000_0003);
  send(7, make_stream_frame(7, 1, 41));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 1, 41));
  wait_port_idle(0);
  write_register(FRER_CTRL, 32'h8000_0003);
  write_register(RING_CTRL, 32'h0000_0000);
  send(7, make_frame(7, station(3), 80));
  wait_port_idle(7);
  settle("ring block");
endtask

// a restart before the reset time is discarded, the first stream keeps aging
task recovery_timer_start(output realtime last_accept);
  write_register(FRER_CTRL, 32'h8000_0003);
  send(7, make_stream_frame(7, 6, 100));
  for (int s = 40000; s < 40003; s++) begin
    send(0, make_stream_frame(0, 5, s));
    wait_port_idle(0);
  end
  last_accept = $realtime;
  wait_cycles(5000);
  send(0, make_stream_frame(0, 5, 0));
  wait_port_idle(0);
  send(7, make_stream_frame(7, 5, 40003));
  wait_port_idle(7);
endtask

// with a 1 ms reset time a restart is accepted, and the background scan marks old entries
task recovery_timer_end(realtime first_accept);
  realtime scan_from;
  bit [31:0] high;
  bit marked;

  // the counters are read while stream 5 ages
  settle("recovery");
  check_register(FREE_CELLS, "FREE_CELLS");
  check_counters(8'b1000_1001, 1'b1, 1'b1);
  if ($realtime < first_accept + 105_000 * period)
    #(first_accept + 105_000 * period - $realtime);
  write_register(FRER_CTRL, 32'h8000_0001);
  scan_from = $realtime;
  send(7, make_stream_frame(7, 5, 7));
  wait_port_idle(7);
  send(0, make_stream_frame(0, 5, 8));
  wait_port_idle(0);
  settle("reset time");

  // the scan must mark stream 6, which aged past the reset time long ago, within a millisecond
  marked = 1'b0;
  while (!marked && $realtime < scan_from + 105_000 * period) begin
    read_register(RECOVERY_TABLE + 2 * handle_of(stream(6), 20) + 1, high);
    marked = high[16];
    if (!marked)
      #(20_000.0);
  end
  if (!marked)
    error("the background scan did not set take-any on stream 6 within 1 ms of a 1 ms reset time");
  model.recovery[handle_of(stream(6), 20)][48] = 1'b1;
  check_recovery_entry(handle_of(stream(6), 20), "stream 6 after the scan");
  send(0, make_stream_frame(0, 6, 30000));
  wait_port_idle(0);
  settle("after the scan");
  check_recovery_entry(handle_of(stream(6), 20), "stream 6 after its restart");
  check_register(FRER_DISCARDS, "FRER_DISCARDS");
  check_register(PORT_BLOCK + 16 * 3 + 3, "TX_FRAMES[3]");
  check_register(PORT_BLOCK + 16 * 7 + 0, "RX_FRAMES[7]");
  check_register(FREE_CELLS, "FREE_CELLS at the end");
endtask

task run_recovery();
  bit [47:0] other;
  int set;
  realtime first_accept;

  wait_sweep();
  configure_stations(1'b0);
  set_vlan(2, 20, 8'b1000_1011);
  for (int number = 1; number <= 6; number++)
    add_entry(stream(number), 2, 8'b0000_1000, number != 4, 0);

  // the aliased address shares way 0 and set[7:0] with stream 3
  other = stream(3) ^ 48'h0000_0000_0100;
  set = kowhai_model::hash(other, 20);
  if ((set & 255) != (kowhai_model::hash(stream(3), 20) & 255))
    error("bench: aliased address does not share the handle");
  add_entry(other, 2, 8'b0000_1000, 1'b1, 0);

  // FRER_CTRL holds a 3 ms reset time until the end
  recovery_timer_start(first_accept);
  recovery_basics();
  recovery_rollback();
  recovery_take_any();
  recovery_alias(other);
  recovery_ring_block();
  recovery_local_copy();
  recovery_undo_queue();
  recovery_timer_end(first_accept);
endtask

// buffer

task close_gates(int port);
  write_register(GATE_TABLE + 128 * port, {8'h00, 24'hFF_FFFF});
  write_register(GATE_CONTROL + 8 * port + 1, 32'd1000);
  write_register(GATE_CONTROL + 8 * port + 2, 32'd0);
  write_register(GATE_CONTROL + 8 * port + 3, 32'd1_000_000);
  write_register(GATE_CONTROL + 8 * port, 32'h0000_0001);
endtask

task run_buffer();
  kowhai_frame frame;
  realtime start;
  int target;
  bit [31:0] free;
  int starts;

  wait_sweep();
  configure_stations();
  for (int p = 0; p < 4; p++)
    add_entry(stream(p), 0, 8'b0001_0000, 1'b1);

  // port 3 has its gates shut and takes one frame per queue, the ring carries traffic through
  close_gates(3);
  write_register(PORT_BLOCK + 16 * 3 + 8, 32'd44);
  write_register(PORT_BLOCK + 16 * 3 + 8 + QUEUES_PER_PORT - 1, 32'd44);
  scoreboard.drop_ports = 8'b0000_1000;
  for (int k = 0; k < 2; k++) begin
    send(1, make_frame(1, station(3), 700, 1'b1, 10, 0));
    send(2, make_frame(2, station(3), 700, 1'b1, 10, 7));
  end
  for (int k = 0; k < 10; k++) begin
    send(0, make_frame(0, station(7), 100, 1'b1, 10, k % 8));
    send(7, make_frame(7, station(0), 100, 1'b1, 10, k % 8));
  end
  wait_idle();
  wait_cycles(500);
  check_register(IRQ_STATUS, "IRQ_STATUS with quota drops only");

  // every local port stops sending and the buffer runs out: frames are dropped whole, never cut short,
  // and the first drop asserts the interrupt active high
  write_register(IRQ_ENABLE, 32'h0000_0200);
  write_register(PORT_ENABLE, 32'h0000_81FF);
  scoreboard.allow_drops = 1'b1;
  open_irq();
  start = $realtime + 200.0;
  for (int k = 0; k < 3; k++)
    for (int p = 1; p <= 6; p++) begin
      target = 1 + (p + k) % 6;
      if (target == p)
        target = 1 + (p + k + 1) % 6;
      send(p, make_frame(p, station(target), 700, 1'b1, 10, (p + 3 * k) % 8), start);
    end
  for (int k = 0; k < 16; k++) begin
    send(0, make_frame(0, station(7), 100, 1'b1, 10, 2));
    send(7, make_frame(7, station(0), 100, 1'b1, 10, 2));
  end
  wait_idle();
  wait_cycles(500);
  model.irq_status[9] = 1'b1;
  close_irq(1, "admission drops, active high");
  check_register(IRQ_STATUS, "IRQ_STATUS after admission drops");

  // Active low, frames start together on one more port than the free cells
  // can reserve for, and at least one is dropped.
  write_register(IRQ_ENABLE, 32'h8000_0200);
  check_irq(1'b0, "admission drops, active low");
  write_register(IRQ_STATUS, 32'h0000_0200);
  check_irq(1'b1, "admission status cleared, active low");
  read_register(FREE_CELLS, free);
  starts = free / 96 + 1;
  if (starts > 8)
    error($sformatf("bench: %0d cells free after congestion, too many to run out", free));
  open_irq();
  start = $realtime + 200.0;
  for (int p = 0; p < starts && p < 8; p++)
    send(p, make_frame(p, station(p == 7 ? 0 : 7), 100, 1'b1, 10, 2), start);
  wait_idle();
  wait_cycles(500);
  model.irq_status[9] = 1'b1;
  close_irq(1, $sformatf("%0d frame starts with %0d cells free, active low", starts, free));
  write_register(IRQ_STATUS, 32'h0000_0200);
  write_register(IRQ_ENABLE, 32'h0000_0000);

  // the local ports start again and port 3 opens its gates
  write_register(PORT_ENABLE, 32'h0000_FFFF);
  write_register(GATE_CONTROL + 8 * 3, 32'h0);
  settle("congestion");
  scoreboard.allow_drops = 1'b0;
  scoreboard.drop_ports = 8'h00;
  check_register(FREE_CELLS, "FREE_CELLS after congestion");

  // runts of 16 and 60 bytes, tagged and untagged, and a frame that is too long
  frame = make_frame(1, station(4), 64, 1'b0);
  frame.truncate_at = 16;
  frame.build();
  send(1, frame);
  drain();
  frame = make_frame(1, station(4), 64, 1'b1);
  frame.truncate_at = 16;
  frame.build();
  send(1, frame);
  drain();
  send(2, make_frame(2, station(5), 60, 1'b0));
  drain();
  send(2, make_frame(2, station(5), 60, 1'b1));
  drain();
  send(6, make_frame(6, station(1), 1540, 1'b1));
  drain();

  // fragments that end at the SFD and one byte after it; the first ends before
  // its first cell is granted
  for (int bytes = 0; bytes < 2; bytes++) begin
    frame = make_frame(1, station(4), 64, 1'b0);
    frame.truncate_at = bytes;
    frame.build();
    send(1, frame);
    drain();
  end

  // a 16-byte runt to every port, then long frames on every port, so that the cells each
  // reader gave back after a one-cell frame are written again
  for (int p = 0; p < 8; p++) begin
    frame = make_frame((p + 1) % 8, station(p), 64, 1'b0);
    frame.truncate_at = 16;
    frame.build();
    send((p + 1) % 8, frame, $realtime + 400.0 * p);
  end
  drain();
  start = $realtime + 200.0;
  for (int p = 0; p < 8; p++)
    repeat (2)
      send(p, make_frame(p, station((p + 3) % 8), 1000, 1'b0), start);
  drain();

  // R-tagged runts on four ports at once, so that recovery requests queue up, then intact copies
  start = $realtime + 200.0;
  for (int p = 0; p < 4; p++) begin
    frame = make_stream_frame(p, p, 3, 64, 1'b0);
    frame.truncate_at = 20 + p;
    frame.build();
    send(p, frame, start);
  end
  drain();
  for (int p = 0; p < 4; p++)
    send(p, make_stream_frame(p, p, 3, 100, 1'b0), $realtime + 400.0 * p);
  final_checks(8'hFF, 1'b1, 1'b1);
endtask

// egress

task strict_priority();
  int order[$];
  int expected[6] = '{5, 4, 0, 6, 2, 7};

  scoreboard.clear_statistics();
  send(1, make_frame(1, station(3), 700, 1'b1, 10, 0));
  wait_cycles(1000);
  send(2, make_frame(2, station(3), 64, 1'b1, 10, 1));
  send(4, make_frame(4, station(3), 64, 1'b1, 10, 5), $realtime + 400.0);
  send(5, make_frame(5, station(3), 64, 1'b1, 10, 7), $realtime + 800.0);
  send(6, make_frame(6, station(3), 64, 1'b1, 10, 3), $realtime + 1200.0);
  send(0, make_frame(0, station(3), 64, 1'b1, 10, 5), $realtime + 1600.0);
  send(7, make_frame(7, station(3), 64, 1'b1, 10, 0), $realtime + 2000.0);
  settle("strict priority");
  foreach (scoreboard.egress_log[i])
    if (scoreboard.egress_log[i].port == 3 && scoreboard.egress_log[i].ingress != 1)
      order.push_back(scoreboard.egress_log[i].ingress);
  if (order.size() != 6)
    error($sformatf("port 3 sent %0d waiting frames, expected 6", order.size()));
  else
    foreach (expected[i])
      if (order[i] != expected[i])
        error($sformatf("strict priority: frame %0d came from port %0d, expected port %0d", i, order[i], expected[i]));
endtask

// the queue's gate must be open somewhere in the decision window before the start
function bit gate_was_open(int port, int queue, realtime start, realtime base, longint cycle_length);
  longint since;
  for (int back = -2; back <= 14; back++) begin
    since = longint'((start - base) / period) - back;
    if (model.gates_at(port, since, cycle_length)[queue])
      return 1'b1;
  end
  return 1'b0;
endfunction

task gate_lists();
  realtime anchor;
  realtime base;
  longint cycle_length;
  longint since;
  longint position;
  int checked[8];
  int port;
  bit [7:0] protected_gate;

  // port 0 opens every gate from 500 to 2,000 cycles into each cycle, and its last entry
  // differs from the second, so that the order of entries after each restart shows
  write_register(GATE_TABLE + 128 * 0 + 0, {8'h00, 24'd500});
  write_register(GATE_TABLE + 128 * 0 + 1, {8'hFF, 24'd1500});
  write_register(GATE_TABLE + 128 * 0 + 2, {8'h00, 24'd2000});
  write_register(GATE_CONTROL + 8 * 0 + 1, 6);
  write_register(GATE_CONTROL + 8 * 0 + 2, 100_000);
  write_register(GATE_CONTROL + 8 * 0 + 3, 40_000);

  // pps rises at the second rollover, which anchors the time of day to the bench clock
  write_register(TOD_SET_SEC, 5);
  write_register(TOD_SET_NS, 999_980_000);
  @(posedge pps);
  anchor = $realtime;

  // a 40 us cycle: a window for queue 7, an open window, then a guard band before the next cycle
  cycle_length = 4000;
  protected_gate = 8'(1 << model.queue_of(7));
  write_register(GATE_TABLE + 128 * 4 + 0, {protected_gate, 24'd1000});
  write_register(GATE_TABLE + 128 * 4 + 1, {8'hFF, 24'd2000});
  write_register(GATE_TABLE + 128 * 4 + 2, {protected_gate, 24'd1000});
  write_register(GATE_CONTROL + 8 * 4 + 1, 6);
  write_register(GATE_CONTROL + 8 * 4 + 2, 100_000);
  write_register(GATE_CONTROL + 8 * 4 + 3, 40_000);
  write_register(GATE_CONTROL + 8 * 4, 32'h0000_0201);
  write_register(GATE_CONTROL + 8 * 0, 32'h0000_0201);
  base = anchor + 100_000.0;

  // low priority at half the window's capacity, so that its queue never overflows
  scoreboard.clear_statistics();
  for (int k = 0; k < 8; k++) begin
    send(1, make_frame(1, station(4), 100, 1'b1, 10, 1), base + 1000.0 + 20_000.0 * k);
    send(5, make_frame(5, station(0), 100, 1'b1, 10, 0), base + 1000.0 + 20_000.0 * k);
  end
  for (int k = 0; k < 4; k++)
    send(2, make_frame(2, station(4), 64, 1'b1, 10, 7), base + 5000.0 + 37_000.0 * k);
  settle("gate lists");

  foreach (scoreboard.egress_log[i]) begin
    port = scoreboard.egress_log[i].port;
    if (port != 0 && port != 4)
      continue;
    checked[port]++;
    if (!gate_was_open(port, scoreboard.egress_log[i].queue, scoreboard.egress_log[i].start, base, cycle_length))
      error($sformatf("port %0d started a queue %0d frame at %0.1f ns with its gate closed", port,
                      scoreboard.egress_log[i].queue, scoreboard.egress_log[i].start));

    // the guard band keeps low priorities out of the queue 7 window
    since = longint'((scoreboard.egress_log[i].stop - base) / period);
    position = since % cycle_length;
    if (port == 4 && scoreboard.egress_log[i].queue != model.queue_of(7) && position < 1000 - 16)
      error($sformatf("port 4 was still sending a queue %0d frame %0d cycles into the protected window",
                      scoreboard.egress_log[i].queue, position));
  end
  if (checked[4] != 12 || checked[0] != 8)
    error($sformatf("ports 4 and 0 sent %0d and %0d frames through their gate lists, expected 12 and 8", checked[4],
                    checked[0]));
  write_register(GATE_CONTROL + 8 * 4, 32'h0);
  write_register(GATE_CONTROL + 8 * 0, 32'h0);
endtask

function kowhai_frame refused_frame(int source, int destination, int code);
  kowhai_frame frame = make_frame(source, station(destination), 64, 1'b1, 10, code);
  frame.refused = 8'(1 << destination);
  return frame;
endfunction

// frames sent by a port since the last clear, against the order expected
function void check_order(int port, int unsigned expected[$], string name);
  int unsigned order[$];
  foreach (scoreboard.egress_log[i])
    if (scoreboard.egress_log[i].port == port)
      order.push_back(scoreboard.egress_log[i].serial);
  if (order != expected)
    error($sformatf("%s: port %0d sent %p, expected %p", name, port, order, expected));
endfunction

// Ports 0, 2 and 6 hold their frames with transmit disabled. Port 6 fills queue 2 after one
// frame has gone through it, so that its slots wrap, and takes two frames in queue 1. On ports 0
// and 2 a frame of 13 cells uses up a quota of 8 cells in queue 1 or 2, and later frames find
// only those queues closed.
task queue_limits();
  kowhai_frame frame;
  int unsigned sent[8][$];

  send(1, make_frame(1, station(6), 64, 1'b1, 10, 4));
  drain();
  write_register(PORT_ENABLE, 32'h0000_BAFF);
  write_register(PORT_BLOCK + 8 + 1, 8);
  write_register(PORT_BLOCK + 8 + 2, 8);
  write_register(PORT_BLOCK + 16 * 2 + 8 + 2, 8);
  scoreboard.clear_statistics();

  for (int k = 0; k < 4; k++) begin
    frame = make_frame(1, station(6), 64 + 16 * k, 1'b1, 10, 4 + k % 2);
    sent[6].push_back(frame.serial);
    send(1, frame);
  end
  frame = make_frame(5, station(0), 200, 1'b1, 10, 2);
  sent[0].push_back(frame.serial);
  send(5, frame);
  frame = make_frame(5, station(0), 200, 1'b1, 10, 4);
  sent[0].push_front(frame.serial);
  send(5, frame);
  frame = make_frame(3, station(2), 200, 1'b1, 10, 5);
  sent[2].push_back(frame.serial);
  send(3, frame);
  wait_port_idle(1);
  wait_port_idle(3);
  wait_port_idle(5);

  // queue 2 of port 6 is full, queue 1 takes two
  send(1, refused_frame(1, 6, 5));
  for (int k = 0; k < 2; k++) begin
    frame = make_frame(4, station(6), 80, 1'b1, 10, 2 + k);
    sent[6].push_back(frame.serial);
    send(4, frame);
  end

  // port 0: queues 1 and 2 refuse, 3 and 0 accept
  send(5, refused_frame(5, 0, 3));
  send(5, refused_frame(5, 0, 5));
  frame = make_frame(5, station(0), 64, 1'b1, 10, 6);
  sent[0].push_front(frame.serial);
  send(5, frame);
  frame = make_frame(5, station(0), 64, 1'b1, 10, 0);
  sent[0].push_back(frame.serial);
  send(5, frame);

  // port 2: queue 2 refuses every time, 3 and 0 accept
  send(3, refused_frame(3, 2, 4));
  frame = make_frame(3, station(2), 64, 1'b1, 10, 7);
  sent[2].push_front(frame.serial);
  send(3, frame);
  send(3, refused_frame(3, 2, 5));
  frame = make_frame(3, station(2), 64, 1'b1, 10, 1);
  sent[2].push_back(frame.serial);
  send(3, frame);
  send(3, refused_frame(3, 2, 4));
  send(3, refused_frame(3, 2, 5));
  wait_idle();
  wait_cycles(200);

  // strict priority empties the queues from the highest, each in its own order
  write_register(PORT_ENABLE, 32'h0000_FFFF);
  settle("queue limits");
  check_order(0, sent[0], "quota");
  check_order(2, sent[2], "quota");
  check_order(6, sent[6], "queue depth");
  write_register(PORT_BLOCK + 8 + 1, 128);
  write_register(PORT_BLOCK + 8 + 2, 128);
  write_register(PORT_BLOCK + 16 * 2 + 8 + 2, 128);
endtask

task run_egress();
  bit [47:0] group = 48'h01_17_00_00_00_00;
  kowhai_frame frame;
  int sent_before;

  wait_sweep();
  configure_stations(1'b0);
  add_entry(group, 1, 8'b0110_0111);
  queue_limits();
  strict_priority();
  gate_lists();

  // multicast, then errored frames sent with the last byte inverted
  send(0, make_frame(0, group, 300, 1'b1, 10, 2));
  send(3, make_frame(3, group, 64, 1'b1, 10, 2), $realtime + 5000.0);
  drain();
  frame = make_frame(1, station(2), 200, 1'b1, 10, 4);
  frame.bad_fcs = 1'b1;
  frame.build();
  send(1, frame);
  drain();
  frame = make_frame(5, station(6), 300, 1'b1, 10, 0);
  frame.receive_error_at = 100;
  send(5, frame);
  drain();
  frame = make_frame(3, group, 128, 1'b1, 10, 6);
  frame.bad_fcs = 1'b1;
  frame.build();
  send(3, frame);
  drain();

  // a port with transmit disabled keeps its frames until it is enabled again
  sent_before = phy6.received_frames;
  write_register(PORT_ENABLE, 32'h0000_BFFF);
  send(1, make_frame(1, station(6), 200, 1'b1, 10, 1));
  send(2, make_frame(2, station(6), 100, 1'b1, 10, 1), $realtime + 3000.0);
  while (!(phy_idle(1) && phy_idle(2)))
    @(posedge clk);
  wait_cycles(1000);
  if (scoreboard.expected[6].size() != 2 || phy6.received_frames != sent_before)
    error("port 6 sent frames while its transmit was disabled");
  write_register(PORT_ENABLE, 32'h0000_FFFF);
  final_checks(8'b0010_1010);
endtask

// A 64-byte untagged frame from port 3 to port 4 ends as the seven other ports
// start frames, while their earlier frames are still being sent. Their cell
// allocations went before the frame end of port 3's writer, which port 4's
// reader must wait for to take the last cell. Before release 1.2 port 4 then
// ran short of data and repeated a stale byte.
task run_underrun();
  int lengths[4] = '{101, 102, 105, 106};
  realtime start;
  realtime window;

  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  foreach (lengths[i]) begin
    start = $realtime + 2400.0 + (8 + lengths[i]) * 80.0;
    send(3, make_frame(3, station(4), 64, 1'b0, 1, 0), start);

    // the other SFDs come two dibits after the last byte of port 3's frame
    window = start + 64 * 80.0 + 40.0;
    for (int p = 0; p < 8; p++) begin
      if (p == 3)
        continue;
      send(p, make_frame(p, station((p + 1) % 8), lengths[i], 1'b1, 10, 0), window - (8 + lengths[i]) * 80.0 - 1000.0);
      send(p, make_frame(p, station((p + 1) % 8), 64, 1'b1, 10, 0), window);
    end
    drain();
  end
  final_checks(8'hFF, 1'b1);
endtask

// Port 3 sends a frame to ports 4 and 5. From its last byte on, five other
// receive ports send empty fragments with the preamble cut to the SFD, two
// dibits apart, for 20 us. Their frame starts and ends keep the free list busy
// ahead of the readers' releases far past the end of the frame's transmit
// gap, so the readers of ports 4 and 5 wait in FINISH with empty buffers and
// idle transmitters. Frames after the storm check that both ports still
// forward and that every cell came back once.
task run_release_wait();
  kowhai_frame frame;
  bit [47:0] group = {8'h03, 8'h4B, 8'h45, 24'h00_0045};
  int storm_ports[5] = '{0, 1, 2, 6, 7};
  realtime start;
  realtime storm;

  wait_sweep();
  configure_stations();
  add_entry(group, 1, 8'b0011_0000);
  scoreboard.clear_statistics();
  for (int round = 0; round < 2; round++) begin
    start = $realtime + 2000.0;
    send(3, make_frame(3, group, 64 + 40 * round, 1'b1, 10, 0), start);
    storm = start + (8 + 64 + 40 * round) * 80.0;
    foreach (storm_ports[i])
      for (int k = 0; k < 160; k++) begin
        frame = make_frame(storm_ports[i], station(3), 64, 1'b0);
        frame.truncate_at = 0;
        frame.preamble_bytes = 0;
        frame.gap_dibits = 2;
        frame.build();
        send(storm_ports[i], frame, k == 0 ? storm : 0.0);
      end
    drain();
  end

  // both ports forward again
  send(3, make_frame(3, station(4), 64, 1'b1, 10, 0));
  send(3, make_frame(3, station(5), 64, 1'b1, 10, 0));
  send(3, make_frame(3, group, 100, 1'b1, 10, 0));
  final_checks(8'b0011_1000);
endtask

// Port 3 sends a 1,000-byte frame to ports 4 and 5 while five other ports send
// empty fragments with the preamble cut to the SFD, four dibits apart. In
// release 1.2 the fragments' frame starts and ends went ahead of port 3's next
// cell requests in the link controller, its writer ran out of room, and ports
// 4 and 5 sent a damaged frame of 1,381 bytes.
task run_fragment_storm();
  kowhai_frame frame;
  bit [47:0] group = {8'h03, 8'h4B, 8'h45, 24'h00_0045};
  int storm_ports[5] = '{0, 1, 2, 6, 7};
  realtime start;

  wait_sweep();
  configure_stations();
  add_entry(group, 1, 8'b0011_0000);
  scoreboard.clear_statistics();
  start = $realtime + 2000.0;
  send(3, make_frame(3, group, 1000, 1'b1, 10, 0), start);
  foreach (storm_ports[i])
    for (int k = 0; k < 700; k++) begin
      frame = make_frame(storm_ports[i], station(3), 64, 1'b0);
      frame.truncate_at = 0;
      frame.preamble_bytes = 0;
      frame.gap_dibits = 4;
      frame.build();
      send(storm_ports[i], frame, k == 0 ? start + 400.0 : 0.0);
    end
  drain();
  send(3, make_frame(3, station(4), 64, 1'b1, 10, 0));
  final_checks(8'b0011_1000);
endtask

// link memory needs

function kowhai_frame storm_fragment(int port, int bytes, int period);
  kowhai_frame fragment = make_frame(port, station((port + 1) % 8), 64, 1'b0);
  fragment.truncate_at = bytes;
  fragment.preamble_bytes = 0;
  fragment.gap_dibits = period - 4 * (bytes + 1);
  fragment.build();
  return fragment;
endfunction

// Ports 0 to 4 start 1,500-byte frames on one cycle, cut-through to ports 4
// to 7 and 0, so that five writers leave their cells, complete their words
// and ask for their link entries in the same cycles, and five readers release
// a cell soon after. Port 4 comes last in the bank and entry round robins.
// Ports 5 to 7 send three-byte fragments every 130 cycles, whose first cells,
// next cells, entries and frame ends drift 2 cycles a cell against the
// frames, and transmit ports 1 to 3 send stored 1,000-byte frames, enabled
// 16 cycles later in each round.
task run_link_entry_storm();
  realtime start;

  watchdog_ns = 8_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 8; round++) begin
    write_register(PORT_ENABLE, 32'h0000_F1FF);
    for (int p = 5; p < 8; p++)
      send(p, make_frame(p, station(p - 4), 1000, 1'b1, 10, 0));
    for (int p = 5; p < 8; p++)
      wait_port_idle(p);

    start = $realtime + 8000.0;
    for (int p = 0; p < 5; p++)
      send(p, make_frame(p, station((p + 4) % 8), 1500, 1'b1, 10, 0), start);
    for (int p = 5; p < 8; p++)
      for (int k = 0; k < 96; k++)
        send(p, storm_fragment(p, 3, 65), k == 0 ? start : 0.0);
    #(start - $realtime - 5000.0 + 160.0 * round);
    write_register(PORT_ENABLE, 32'h0000_FFFF);
    settle($sformatf("entry storm round %0d", round));
  end
  final_checks(8'hFF, 1'b1);
endtask

// Every transmit port sends a stored 512-byte unicast frame while the eight
// receive ports start fragments on one cycle, every 132 cycles. Six of them
// carry three bytes, so their next cells, entries and frame ends fill the
// link memory after the readers' releases. Ports 0 and 1 send empty ones,
// whose frame ends go ahead of the releases. The fragments drift 4 cycles a
// cell against the readers' cells, so a round meets every phase at even or
// odd steps of 2 cycles, and the rounds start 0, 2, 66 and 68 cycles after
// the first transmit.
task run_reader_supply_storm();
  realtime start;

  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 4; round++) begin
    write_register(PORT_ENABLE, 32'h0000_00FF);
    for (int p = 0; p < 8; p++)
      send(p, make_frame(p, station((p + 1) % 8), 512, 1'b1, 10, 0));
    for (int p = 0; p < 8; p++)
      wait_port_idle(p);
    write_register(PORT_ENABLE, 32'h0000_FFFF);

    @(posedge tx_en[0]);
    start = $realtime + 10.0 * (2 * (round % 2) + 66 * (round / 2));
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 34; k++)
        send(p, storm_fragment(p, p < 2 ? 0 : 3, 66), k == 0 ? start : 0.0);
    settle($sformatf("supply storm round %0d", round));
  end
  final_checks(8'hFF, 1'b1);
endtask

// management

// A one-byte fragment on port 0 ends on the edge that grants its first cell,
// while ports 1 to 3 start frames one dibit earlier. Before release 1.2 the
// cell writer then stayed in RUN, so port 0 forwarded nothing more and its
// cells stayed taken; the frame after the fragment checks that it does not.
task run_fragment_race();
  kowhai_frame frame;
  realtime start;

  wait_sweep();
  configure_stations();
  start = $realtime + 400.0;
  frame = make_frame(0, station(1), 64, 1'b0, 1, 0);
  frame.truncate_at = 1;
  frame.build();
  send(0, frame, start + 100.0);
  for (int p = 1; p <= 3; p++)
    send(p, make_frame(p, station((p + 1) % 8), 64, 1'b1, 10, 0), start + 80.0);
  drain();

  send(0, make_frame(0, station(2), 64, 1'b1, 10, 0));
  drain();
  holdoff_cases(0);
  final_checks(8'h01, 1'b1);
endtask

// frame start holdoff

function kowhai_frame empty_fragment(int port);
  kowhai_frame fragment = make_frame(port, station((port + 1) % 8), 64, 1'b0);
  fragment.truncate_at = 0;
  fragment.preamble_bytes = 0;
  fragment.build();
  return fragment;
endfunction

// An empty fragment, then each frame with its SFD the given number of dibits
// after the SFD before it. The model must refuse as many of them as the case
// expects, and the port's counters and IRQ_STATUS are read after it.
task holdoff_case(string name, int port, kowhai_frame frames[$], int dibits[$], int refusals);
  kowhai_frame previous;
  int refused_before;
  int gap;

  previous = empty_fragment(port);
  send(port, previous);
  foreach (frames[i]) begin
    gap = dibits[i] - 4 * previous.bytes.size() - 4 * (frames[i].preamble_bytes + 1);
    if (gap < 1)
      error($sformatf("bench: %s: frame %0d cannot start %0d dibits after the SFD before it", name, i, dibits[i]));
    frames[i].gap_dibits = gap;
    send(port, frames[i]);
    previous = frames[i];
  end
  refused_before = model.held_off[port];
  wait_port_idle(port);
  if (model.sfd_cycles[port] != 2 * dibits[dibits.size() - 1])
    error($sformatf("bench: %s: last SFD came %0d cycles after the one before, not %0d", name, model.sfd_cycles[port],
                    2 * dibits[dibits.size() - 1]));
  if (model.held_off[port] - refused_before != refusals)
    error($sformatf("bench: %s: the model refused %0d starts, the case expects %0d", name,
                    model.held_off[port] - refused_before, refusals));
  settle(name);
  check_counters(8'(1 << port) | 8'(1 << (port + 1) % 8));
  check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after %s", name));
endtask

// Each case begins with an empty fragment. A frame whose SFD comes 63 dibits
// (126 cycles) after the fragment's is refused, intact or errored, and one at
// 64 dibits is forwarded. A second fragment at 35 dibits is refused and does
// not restart the interval, so a frame 30 dibits after it, 130 cycles after
// the first, is forwarded.
task holdoff_cases(int port);
  kowhai_frame frames[$];
  int dibits[$];
  int target = (port + 1) % 8;

  frames.push_back(make_frame(port, station(target), 64, 1'b1, 10, 0));
  dibits.push_back(63);
  holdoff_case("holdoff at 126 cycles", port, frames, dibits, 1);

  frames[0] = make_frame(port, station(target), 64, 1'b1, 10, 0);
  frames[0].bad_fcs = 1'b1;
  frames[0].build();
  holdoff_case("errored frame at 126 cycles", port, frames, dibits, 1);

  frames[0] = make_frame(port, station(target), 64, 1'b1, 10, 0);
  dibits[0] = 64;
  holdoff_case("start at 128 cycles", port, frames, dibits, 0);

  frames[0] = empty_fragment(port);
  frames.push_back(make_frame(port, station(target), 64, 1'b1, 10, 0));
  frames[1].preamble_bytes = 3;
  dibits[0] = 35;
  dibits.push_back(30);
  holdoff_case("refused start", port, frames, dibits, 1);
endtask

// storm sweep, outside the sign-off runs

// Empty fragments with the preamble cut to the SFD come on other ports, at
// every gap from +gap_first to +gap_last dibits, while a 1,000-byte frame
// arrives. +storm_source picks the frame's port, a ring port (0 and 7 in turn)
// or a local port (1 to 6 in turn), and +storm_ports the number of fragment
// ports (1, 3 or 7). The frame goes to two ports at even gaps and to one at
// odd gaps, so that both kinds of reader release meet the storm. A case that
// fails is followed by a reset, so that the next case starts clean.
function bit [47:0] sweep_group(int source);
  return {8'h03, 8'h4B, 8'(8'h60 + source), 24'h00_0060};
endfunction

task sweep_setup();
  configure_stations();
  for (int p = 0; p < 8; p++)
    add_entry(sweep_group(p), 1, 8'(1 << (p + 4) % 8) | 8'(1 << (p + 5) % 8));
endtask

// A case names what failed in it: waits and holdoff (the link controller
// checkers, whose waits include the link entry and reader supply needs),
// frames (the scoreboard and FREE_CELLS) or counters (receive counters of the
// storm ports and the frame's port, and transmit counters of its targets).
task storm_case(int gap, bit ring, int storm_count, output bit passed);
  int source;
  int storm[$];
  int targets[$];
  int errors_before;
  int reports_before;
  int waits_before;
  int holdoff_before;
  int counter_errors;
  int fragments;
  bit unicast;
  string ports;
  string faults;
  realtime start;
  kowhai_frame frame;

  source = ring ? ((gap / 2) % 2 == 0 ? 0 : 7) : 1 + (gap / 2) % 6;
  unicast = gap % 2 == 1;
  for (int k = 1; k < 8; k++)
    if (storm_count == 7 || storm_count == 1 && k == 1 || storm_count == 3 && k % 2 == 1 && k < 7)
      storm.push_back((source + k) % 8);
  foreach (storm[i])
    ports = i == 0 ? $sformatf("%0d", storm[i]) : $sformatf("%s,%0d", ports, storm[i]);

  targets.push_back((source + 4) % 8);
  if (!unicast)
    targets.push_back((source + 5) % 8);

  errors_before = scoreboard.errors;
  reports_before = link_reports;
  waits_before = link_wait_faults + need_faults[0] + need_faults[1];
  holdoff_before = link_holdoff_faults;
  start = $realtime + 1000.0;
  if (unicast)
    frame = make_frame(source, station(targets[0]), 1000, 1'b1, 10, 0);
  else
    frame = make_frame(source, sweep_group(source), 1000, 1'b1, 10, 0);
  send(source, frame, start);

  // the fragments run from the frame's preamble to 2 us past its end
  fragments = int'((8 + 1000) * 80.0 + 2000.0) / ((4 + (gap > 1 ? gap : 1)) * 20) + 1;
  foreach (storm[i])
    for (int k = 0; k < fragments; k++) begin
      frame = empty_fragment(storm[i]);
      frame.gap_dibits = gap;
      send(storm[i], frame, k == 0 ? start + 400.0 : 0.0);
    end
  settle($sformatf("storm case at gap %0d", gap));
  check_register(FREE_CELLS, $sformatf("FREE_CELLS after the storm case at gap %0d", gap));

  counter_errors = scoreboard.errors;
  foreach (storm[i])
    check_register(PORT_BLOCK + 16 * storm[i], $sformatf("RX_FRAMES[%0d]", storm[i]));
  check_register(PORT_BLOCK + 16 * source, $sformatf("RX_FRAMES[%0d]", source));
  check_drops(source);
  foreach (targets[i])
    check_register(PORT_BLOCK + 16 * targets[i] + 3, $sformatf("TX_FRAMES[%0d]", targets[i]));
  counter_errors = scoreboard.errors - counter_errors;

  if (link_wait_faults + need_faults[0] + need_faults[1] != waits_before)
    faults = ",waits";
  if (link_holdoff_faults != holdoff_before)
    faults = {faults, ",holdoff"};
  if (scoreboard.errors - counter_errors - (link_reports - reports_before) != errors_before)
    faults = {faults, ",frames"};
  if (counter_errors > 0)
    faults = {faults, ",counters"};
  passed = faults == "";
  if (!passed)
    faults = faults.substr(1, faults.len() - 1);
  $display("STORM CASE gap=%0d storm=%0d ports=%s long=%0d to=%s result=%s", gap, storm_count, ports, source,
           unicast ? $sformatf("%0d", targets[0]) : $sformatf("%0d,%0d", targets[0], targets[1]),
           passed ? $sformatf("pass") : $sformatf("fail faults=%s", faults));
endtask

task run_storm_sweep();
  string source_kind;
  int storm_count;
  int gap_first;
  int gap_last;
  bit passed;

  if (!$value$plusargs("storm_source=%s", source_kind))
    source_kind = "ring";
  if (!$value$plusargs("storm_ports=%d", storm_count))
    storm_count = 7;
  if (!$value$plusargs("gap_first=%d", gap_first))
    gap_first = 0;
  if (!$value$plusargs("gap_last=%d", gap_last))
    gap_last = 48;
  if (!(source_kind inside {"ring", "local"}) || !(storm_count inside {1, 3, 7}) || gap_first < 0 || gap_last < gap_first) begin
    error($sformatf("bench: no storm sweep with source %s, %0d storm ports, gaps %0d to %0d", source_kind, storm_count,
                    gap_first, gap_last));
    return;
  end
  $display("storm sweep: source %s, %0d storm ports, gaps %0d to %0d", source_kind, storm_count, gap_first, gap_last);
  watchdog_ns = $realtime + (gap_last - gap_first + 1) * 1_000_000.0 + 1_000_000.0;

  wait_sweep();
  sweep_setup();
  scoreboard.clear_statistics();
  for (int gap = gap_first; gap <= gap_last; gap++) begin
    storm_case(gap, source_kind == "ring", storm_count, passed);
    if (!passed && gap < gap_last) begin
      apply_reset(300.0);
      wait_sweep();
      sweep_setup();
    end
  end
  final_checks(8'hFF, 1'b1);
endtask

// interrupt pin

int race_rollover[$];
int race_pulse[$];

// A write of IRQ_ENABLE that turns the polarity, with the rollover into a new
// second the given number of cycles after a load of TOD_SET_NS one frame
// before it. The pin holds its level only if both land on one core edge, and
// shows a pulse as long as the cycles between them otherwise.
task irq_race(int rollover_cycles);
  bit [31:0] enable;
  int pulse;

  // both frames start on one phase of the core clock
  wait_cycles(20);
  #(2.5);
  enable = model.read(IRQ_ENABLE, $realtime) ^ 32'h8000_0000;
  write_register(TOD_SET_NS, 1_000_000_000 - 10 * rollover_cycles);
  open_irq();
  write_register(IRQ_ENABLE, enable);
  wait_cycles(IRQ_LAG + 2);
  if (pps !== 1'b1)
    error($sformatf("bench: no rollover %0d cycles after a load", rollover_cycles));
  model.irq_status[11] = 1'b1;
  pulse = irq_open_cycles;
  close_irq(pulse > 0 ? 2 : 0, $sformatf("rollover %0d cycles after a load", rollover_cycles));
  $display("irq race: rollover %0d cycles after the load, active_low to %b, pulse of %0d cycles", rollover_cycles,
           enable[31], pulse);
  race_rollover.push_back(rollover_cycles);
  race_pulse.push_back(pulse);
  write_register(IRQ_STATUS, 32'h0000_0800);
endtask

// The rollover is moved until it meets the write, then met from both
// polarities. Every pulse must be as long as the cycles by which the rollover
// missed the write. The search starts four cycles past the guess, so that no
// attempt pulses irq for a single cycle, which the slow output check of the
// timing testbench refuses. TOD_INCR is 10 ns.
task irq_same_cycle();
  int guess;
  int first;
  int met;
  int expected;

  write_register(IRQ_ENABLE, 32'h0000_0800);

  // back-to-back frames: chip select high, lead and 64 SCLK periods
  guess = int'((100.0 + spi.lead + 128 * spi.half_period) / period);
  first = guess + 4;
  irq_race(first);
  met = first - race_pulse[0];
  irq_race(met);
  if (race_pulse[1] != 0) begin
    met = first + race_pulse[0];
    irq_race(met);
  end
  irq_race(met);

  foreach (race_pulse[i]) begin
    expected = race_rollover[i] > met ? race_rollover[i] - met : met - race_rollover[i];
    if (race_pulse[i] != expected)
      error($sformatf("irq pulsed for %0d cycles with the rollover %0d cycles after the load, expected %0d",
                      race_pulse[i], race_rollover[i], expected));
  end
  write_register(IRQ_ENABLE, 32'h0000_0000);
endtask

// Each port in turn ends a PTP frame with only its own status bit enabled,
// once with each polarity. The next bit is enabled before the next frame ends,
// so that every frame end moves the pin. Port 5 floods its frame.
task ptp_interrupts();
  kowhai_frame frame;
  realtime start;
  int limit;

  for (int low = 0; low < 2; low++) begin
    write_register(IRQ_STATUS, 32'h0000_00FF);
    write_register(IRQ_ENABLE, {low[0], 31'h0000_0001});
    start = $realtime + 1000.0;
    for (int p = 0; p < 8; p++) begin
      frame = make_frame(p, station(p == 5 ? 4 : 5), 64, 1'b0, 1, 0);
      frame.ether_type = 16'h88F7;
      frame.build();
      send(p, frame, start + 6000.0 * p);
    end
    for (int p = 0; p < 7; p++) begin
      limit = 2000;
      while (!model.irq_status[p] && limit > 0) begin
        @(posedge clk);
        limit--;
      end
      if (!model.irq_status[p])
        error($sformatf("bench: the PTP frame of port %0d did not end", p));
      write_register(IRQ_ENABLE, {low[0], 19'd0, 12'(1 << (p + 1))});
      if (model.irq_status[p + 1])
        error($sformatf("bench: the PTP frame of port %0d ended before its bit was enabled", p + 1));
    end
    wait_port_idle(7);
    check_irq(!low, $sformatf("PTP frame on port 7, active %s", low ? "low" : "high"));
  end
  write_register(IRQ_STATUS, 32'h0000_00FF);
  write_register(IRQ_ENABLE, 32'h0000_0000);
endtask

task run_management();
  bit [31:0] value;
  bit [31:0] later;
  realtime rise;
  realtime anchor;
  realtime sfd;
  real expected_ns;
  kowhai_frame frame;

  wait_sweep();
  set_vlan(0, 1, 8'hFF);
  add_entry(station(5), 0, 8'b0010_0000);

  // active low with nothing pending
  check_register(IRQ_ENABLE, "IRQ_ENABLE at reset");
  write_register(IRQ_ENABLE, 32'h8000_0400);
  check_register(IRQ_ENABLE, "IRQ_ENABLE active low");
  check_irq(1'b1, "active low without status");

  // MDIO write, then a read with a second command ignored while busy; the end
  // of each frame asserts the interrupt, active low, then active high
  open_irq();
  write_register(MDIO_CMD, {2'b01, 5'd3, 5'd9, 4'b0000, 16'h1234});
  read_register(MDIO_STATUS, value);
  if (!value[31])
    error("MDIO_STATUS.busy is clear during a frame");
  #(30_000.0);
  if (management_phy.writes != 1 || management_phy.registers[9] != 16'h1234)
    error($sformatf("MDIO write: the PHY saw %0d writes, register 9 = 0x%04x", management_phy.writes,
                    management_phy.registers[9]));
  model.irq_status[10] = 1'b1;
  close_irq(1, "end of an MDIO write, active low");
  check_register(IRQ_STATUS, "IRQ_STATUS after an MDIO write");
  write_register(IRQ_STATUS, 32'h0000_0400);
  check_irq(1'b1, "MDIO status cleared, active low");
  write_register(IRQ_ENABLE, 32'h0000_0400);
  check_irq(1'b0, "active high without status");

  management_phy.registers[2] = 16'hABCD;
  open_irq();
  write_register(MDIO_CMD, {2'b10, 5'd3, 5'd2, 4'b0000, 16'h0000});
  write_register(MDIO_CMD, {2'b01, 5'd3, 5'd5, 4'b0000, 16'h5555});
  #(30_000.0);
  model.irq_status[10] = 1'b1;
  close_irq(1, "end of an MDIO read, active high");
  read_register(MDIO_STATUS, value);
  if (value != 32'h0000_ABCD || management_phy.writes != 1 || management_phy.reads != 1)
    error($sformatf("MDIO read: MDIO_STATUS 0x%08x, PHY writes %0d, reads %0d", value, management_phy.writes,
                    management_phy.reads));

  // a PHY address nobody answers reads as ones through the pull-up
  write_register(MDIO_CMD, {2'b10, 5'd7, 5'd2, 4'b0000, 16'h0000});
  #(30_000.0);
  read_register(MDIO_STATUS, value);
  if (value != 32'h0000_FFFF)
    error($sformatf("MDIO read of an absent PHY: MDIO_STATUS 0x%08x", value));

  // interrupt pin follows status, enable and polarity, turned while the status
  // is pending; a write that turns both keeps the pin where it is
  check_register(IRQ_STATUS, "IRQ_STATUS after MDIO reads");
  write_register(IRQ_ENABLE, 32'h8000_0400);
  check_irq(1'b0, "active low written while pending");
  write_register(IRQ_ENABLE, 32'h0000_0000);
  check_irq(1'b0, "enable and active low cleared in one write");
  write_register(IRQ_ENABLE, 32'h8000_0400);
  check_irq(1'b0, "enable and active low set in one write");
  write_register(IRQ_ENABLE, 32'h8000_0000);
  check_irq(1'b1, "active low with the pending bit disabled");
  write_register(IRQ_ENABLE, 32'h0000_0000);
  check_irq(1'b0, "IRQ_ENABLE clear while pending");
  write_register(IRQ_ENABLE, 32'h0000_0400);
  check_irq(1'b1, "active high written while pending");
  write_register(IRQ_STATUS, 32'h0000_0400);
  check_irq(1'b0, "status bit cleared, active high");

  // time of day: load, read back, and the rate of TOD_INCR
  write_register(TOD_SET_SEC, 100);
  write_register(TOD_SET_NS, 500_000_000);
  rise = spi.last_fall;
  read_register(TOD_NS, value);
  expected_ns = 500_000_000.0 + (spi.fall_time[30] - rise) / period * 10.0;
  if (value < expected_ns - 2000.0 || value > expected_ns + 100.0)
    error($sformatf("TOD_NS reads %0d, expected about %0.0f", value, expected_ns));
  check_register(TOD_SET_SEC, "TOD_SET_SEC");
  read_register(TOD_SEC, value);
  if (value != 100)
    error($sformatf("TOD_SEC reads %0d after a load of 100 s", value));
  write_register(TOD_INCR, 20);
  read_register(TOD_NS, value);
  rise = spi.fall_time[30];
  read_register(TOD_NS, later);
  expected_ns = (spi.fall_time[30] - rise) / period * 20.0;
  if (later - value < expected_ns - 400.0 || later - value > expected_ns + 400.0)
    error($sformatf("TOD_NS advanced %0d ns at 20 ns per cycle, expected about %0.0f", later - value, expected_ns));

  // pps: high for the first millisecond of each second, at 250 ns per cycle;
  // the rollover asserts the interrupt active low
  write_register(IRQ_ENABLE, 32'h8000_0800);
  write_register(TOD_INCR, 250);
  write_register(TOD_SET_SEC, 7);
  write_register(TOD_SET_NS, 999_900_000);
  if (pps !== 1'b0)
    error("pps is high late in a second");
  @(posedge pps);
  anchor = $realtime;
  model.irq_status[11] = 1'b1;
  @(negedge pps);
  if (($realtime - anchor) / period < 3995.0 || ($realtime - anchor) / period > 4005.0)
    error($sformatf("pps was high for %0.0f cycles, expected 4,000", ($realtime - anchor) / period));
  check_irq(1'b0, "second rollover, active low");
  check_register(IRQ_STATUS, "IRQ_STATUS after a second rollover");
  write_register(IRQ_STATUS, 32'h0000_0800);
  check_irq(1'b1, "rollover status cleared, active low");

  // a load into a new second raises pps but sets no rollover status
  write_register(TOD_SET_SEC, 9);
  write_register(TOD_SET_NS, 500);
  wait_cycles(10);
  if (pps !== 1'b1)
    error("pps is low at the start of a loaded second");
  check_register(IRQ_STATUS, "IRQ_STATUS after a load into a new second");

  // PTP stamps at the SFD, kept only for frames without error; the rollover
  // before them asserts the interrupt active high
  write_register(IRQ_ENABLE, 32'h0000_0800);
  write_register(TOD_INCR, 10);
  write_register(TOD_SET_SEC, 11);
  write_register(TOD_SET_NS, 999_990_000);
  @(posedge pps);
  anchor = $realtime;
  model.irq_status[11] = 1'b1;
  check_irq(1'b1, "second rollover, active high");
  write_register(IRQ_STATUS, 32'h0000_0800);
  frame = make_frame(2, station(5), 90, 1'b0, 1, 0);
  frame.ether_type = 16'h88F7;
  frame.build();
  send(2, frame);
  wait_port_idle(2);
  sfd = scoreboard.last_start[2];
  check_register(IRQ_STATUS, "IRQ_STATUS after a PTP frame");
  read_register(PORT_BLOCK + 16 * 2 + 5, value);
  // pps rises on the edge that begins the cycle whose time of day is 10 ns (one
  // increment past the rollover), and the stamp is the time of day of the cycle
  // that begins on the reference edge sampling the SFD's last dibit
  expected_ns = (sfd - anchor) / period * 10.0 + 10.0;
  $display("PTP stamp %0d ns, expected %0.0f ns", value, expected_ns);
  if (value != longint'($rtoi(expected_ns + 0.5)))
    error($sformatf("PTP_NS of port 2 reads %0d, expected %0.0f", value, expected_ns));
  read_register(PORT_BLOCK + 16 * 2 + 4, later);
  if (later != 12)
    error($sformatf("PTP_SEC of port 2 reads %0d, expected 12", later));
  write_register(IRQ_STATUS, 32'h0000_0004);
  model.irq_status[2] = 1'b0;
  frame = frame.copy();
  frame.serial++;
  frame.bad_fcs = 1'b1;
  frame.build();
  send(2, frame);
  wait_port_idle(2);
  check_register(IRQ_STATUS, "IRQ_STATUS after an errored PTP frame");
  read_register(PORT_BLOCK + 16 * 2 + 5, later);
  if (later != value)
    error("an errored PTP frame replaced the stamp");

  irq_same_cycle();
  ptp_interrupts();
  final_checks(8'h00, 1'b0);
endtask

// link service findings, outside the sign-off runs

// SFD of every port in the round, against the offsets that it was sent with
task check_alignment(string name, realtime sfd_offset[8], bit [7:0] ports);
  int first = -1;

  for (int p = 0; p < 8; p++) begin
    if (!ports[p])
      continue;
    if (first < 0)
      first = p;
    else if (scoreboard.last_start[p] - scoreboard.last_start[first] != sfd_offset[p] - sfd_offset[first])
      error($sformatf("bench: %s: SFD of port %0d came %0.1f ns after port %0d's, not %0.1f ns", name, p,
                      scoreboard.last_start[p] - scoreboard.last_start[first], first,
                      sfd_offset[p] - sfd_offset[first]));
  end
endtask

// Frames from the given receive ports, sent from the given record on, must
// each have started before their last byte arrived. The lookups of aligned
// frames contend, so the scoreboard checks no cut-through bound on them, and
// the worst start after the tag is printed instead.
function int check_cut_through(string name, bit [7:0] ingress_ports, int first_record, ref real worst);
  kowhai_egress_record record;
  realtime received;
  real after_tag;
  int count = 0;

  for (int i = first_record; i < scoreboard.egress_log.size(); i++) begin
    record = scoreboard.egress_log[i];
    if (!ingress_ports[record.ingress])
      continue;
    count++;
    after_tag = (record.start - record.tag_time) / period;
    if (after_tag > worst)
      worst = after_tag;
    received = record.tag_time + 8.0 * period * (record.length - 14);
    if (record.start >= received)
      error($sformatf("%s: port %0d started the frame from port %0d at %0.1f ns, after its last byte at %0.1f ns",
                      name, record.port, record.ingress, record.start, received));
  end
  return count;
endfunction

function int long_length(int port, int round);
  if (port == round % 8)
    return 1536;
  return 1000 + (67 * port + 131 * round) % 537;
endfunction

// Eight ports take 1,000- to 1,536-byte untagged frames whose SFDs come on one
// cycle, or an even number of cycles apart from port to port, each sent
// cut-through to its own idle port. Every round moves the targets by one more
// port, so that each writer and reader meets the round robins in another
// place, and the odd rounds reverse the order of the SFDs.
task run_cutthrough_aligned();
  int steps[8] = '{0, 0, 2, 4, 6, 10, 16, 40};
  realtime start;
  realtime sfd_offset[8];
  int shift;
  int first_record;
  int started;
  real worst;

  watchdog_ns = 6_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 8; round++) begin
    shift = 1 + round % 7;
    first_record = scoreboard.egress_log.size();
    start = $realtime + 2000.0;
    for (int p = 0; p < 8; p++) begin
      sfd_offset[p] = 10.0 * steps[round] * (round % 2 ? 7 - p : p);
      send(p, make_frame(p, station((p + shift) % 8), long_length(p, round), 1'b0, 1, 0), start + sfd_offset[p]);
    end
    settle($sformatf("aligned round %0d", round));
    check_alignment($sformatf("aligned round %0d", round), sfd_offset, 8'hFF);
    started = check_cut_through($sformatf("aligned round %0d", round), 8'hFF, first_record, worst);
    if (started != 8)
      error($sformatf("aligned round %0d: %0d frames sent, expected 8", round, started));
  end
  $display("FIGURE start_after_tag_cycles %0.1f", worst);
  final_checks(8'hFF, 1'b1);
endtask

// Five ports send long frames cut-through, as in cutthrough_aligned, while
// the other three send long frames to the three transmit ports that are left,
// which already hold two 500-byte frames each. Those transmit ports are
// enabled shortly before the SFDs, so that three stored frames are read while
// eight writers fill their cells. The enable moves by 160 ns a round. The
// held frames take 192 cells, so that the eight reservations of 96 still fit
// in the free list.
task run_cutthrough_loaded();
  int steps[6] = '{0, 0, 2, 6, 16, 40};
  realtime start;
  realtime sfd_offset[8];
  bit [31:0] enable;
  int base;
  int port;
  bit [7:0] through;
  int first_record;
  int started;
  real worst;

  watchdog_ns = 8_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 6; round++) begin
    base = (3 * round) % 8;
    enable = 32'h0000_FFFF;
    for (int k = 0; k < 3; k++)
      enable[8 + (base + k) % 8] = 1'b0;
    write_register(PORT_ENABLE, enable);
    for (int k = 5; k < 8; k++) begin
      port = (base + k) % 8;
      repeat (2)
        send(port, make_frame(port, station((port + 3) % 8), 500, 1'b0, 1, 0));
    end
    for (int k = 5; k < 8; k++)
      wait_port_idle((base + k) % 8);

    first_record = scoreboard.egress_log.size();
    through = 8'h00;
    start = $realtime + 8000.0;
    for (int k = 0; k < 8; k++) begin
      port = (base + k) % 8;
      sfd_offset[port] = 10.0 * steps[round] * k;
      send(port, make_frame(port, station((port + 3) % 8), long_length(k, round), 1'b0, 1, 0),
           start + sfd_offset[port]);
      if (k < 5)
        through[port] = 1'b1;
    end
    #(start - $realtime - 5000.0 + 160.0 * round);
    write_register(PORT_ENABLE, 32'h0000_FFFF);
    settle($sformatf("loaded round %0d", round));
    check_alignment($sformatf("loaded round %0d", round), sfd_offset, 8'hFF);
    started = check_cut_through($sformatf("loaded round %0d", round), through, first_record, worst);
    if (started != 5)
      error($sformatf("loaded round %0d: %0d cut-through frames sent, expected 5", round, started));
  end
  $display("FIGURE start_after_tag_cycles %0.1f", worst);
  final_checks(8'hFF, 1'b1);
endtask

// free cells read back, printed for the record
task show_free_cells(string name, int expected);
  bit [31:0] value;

  read_register(FREE_CELLS, value);
  $display("FIGURE free_cells_%s %0d", name, value);
  if (value != expected)
    error($sformatf("bench: FREE_CELLS reads %0d %s, the case needs %0d", value, name, expected));
endtask

// Stored frames fill queues behind disabled transmit ports, one frame a
// queue, until the given number of cells is free.
task hold_cells(int free_target);
  int held = 0;
  int queue = 0;
  int length;

  while (held < 1024 - free_target) begin
    length = 1024 - free_target - held >= 96 ? 1536 : 16 * (1024 - free_target - held);
    send(0, make_frame(0, station(1 + queue % 5), length, 1'b1, 10, 2 * (queue / 5)));
    held += length / 16;
    queue++;
  end
  wait_port_idle(0);
  wait_cycles(200);
endtask

// A 1,536-byte frame takes a cell for every 16 bytes, and the cell taken
// ahead after the first cell is one of them, so the 96 cells reserved at the
// frame start are enough. First with exactly 96 cells free: the frame is
// stored, the free list ends empty, and a frame right after it must be
// refused for lack of cells (IRQ_STATUS bit 9), not because the writer is
// still waiting for a cell. Then with 192 free: ports 6 and 7 start stored
// 1,536-byte frames 128 cycles apart and both must arrive whole.
task run_reservation_edge();
  kowhai_frame frame;
  realtime start;

  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();

  write_register(PORT_ENABLE, 32'h0000_00FF);
  hold_cells(96);
  show_free_cells("before_frame", 96);
  send(7, make_frame(7, station(6), 1536, 1'b1, 10, 0));
  wait_port_idle(7, 300);
  show_free_cells("after_frame", 0);
  frame = make_frame(7, station(6), 64, 1'b1, 10, 2);
  frame.refused = 8'b0100_0000;
  frame.build();
  send(7, frame);
  wait_port_idle(7, 300);
  model.irq_status[9] = 1'b1;
  check_register(IRQ_STATUS, "IRQ_STATUS after a frame with no cells free");
  write_register(IRQ_STATUS, 32'h0000_0200);
  model.irq_status[9] = 1'b0;
  write_register(PORT_ENABLE, 32'h0000_FFFF);
  settle("one reservation left");
  scoreboard.drop_ports = 8'h00;
  check_register(PORT_BLOCK + 16 * 7 + 2, "RX_DROPS[7] after a frame with no cells free");
  show_free_cells("after_release", 1024);

  write_register(PORT_ENABLE, 32'h0000_00FF);
  hold_cells(192);
  show_free_cells("before_pair", 192);
  start = $realtime + 1000.0;
  send(6, make_frame(6, station(5), 1536, 1'b1, 10, 0), start);
  send(7, make_frame(7, station(6), 1536, 1'b1, 10, 0), start + 1280.0);
  wait_port_idle(6, 300);
  wait_port_idle(7, 300);
  show_free_cells("after_pair", 0);
  write_register(PORT_ENABLE, 32'h0000_FFFF);
  settle("two reservations left");
  final_checks(8'hFF, 1'b1);
endtask

function int short_length(int port, int index);
  return 65 + (port + 5 * index) % 16;
endfunction

// Frames of 65 to 80 bytes, so that the last cell holds 1 to 16 bytes and
// its link entry comes 2 to 122 cycles after the entry of the cell before.
// First all eight ports, aligned, at the shortest gap, to the next port. Then
// ports 0 to 4 do the same to ports 4 to 7 and 0 while ports 5 to 7 send
// three-byte fragments every 130 cycles and transmit ports 1 to 3 send
// stored 1,000-byte frames, as in link_entry_storm.
task run_last_cell_load();
  kowhai_frame frame;
  realtime start;

  watchdog_ns = 6_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 4; round++) begin
    start = $realtime + 2000.0 + 20.0 * round;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 32; i++) begin
        frame = make_frame(p, station((p + 1) % 8), short_length(p + round, i), 1'b1, 10, 0);
        frame.gap_dibits = 48;
        send(p, frame, i == 0 ? start : 0.0);
      end
    settle($sformatf("short frames round %0d", round));
  end

  for (int round = 0; round < 4; round++) begin
    write_register(PORT_ENABLE, 32'h0000_F1FF);
    for (int p = 5; p < 8; p++)
      send(p, make_frame(p, station(p - 4), 1000, 1'b1, 10, 0));
    for (int p = 5; p < 8; p++)
      wait_port_idle(p);
    start = $realtime + 8000.0;
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 40; i++) begin
        frame = make_frame(p, station((p + 4) % 8), short_length(p + round, i), 1'b1, 10, 0);
        frame.gap_dibits = 48;
        send(p, frame, i == 0 ? start : 0.0);
      end
    for (int p = 5; p < 8; p++)
      for (int k = 0; k < 60; k++)
        send(p, storm_fragment(p, 3, 65), k == 0 ? start : 0.0);
    #(start - $realtime - 5000.0 + 160.0 * round);
    write_register(PORT_ENABLE, 32'h0000_FFFF);
    settle($sformatf("short frames with fragments round %0d", round));
  end
  final_checks(8'hFF, 1'b1);
endtask

// Every port, aligned: an empty fragment, then a 64-byte frame with a
// three-byte preamble after a gap of 96 bits, so that its SFD comes 128 cycles
// after the fragment's, then a second such frame at the same gap after the
// first. The good frames must never be refused. Rounds 2 and 3 repeat it
// while every transmit port reads a stored 400-byte frame from its lowest
// queue, and the good frames wait in its highest. The stored frames hold 200
// cells, so that eight reservations still fit and no start is refused for
// lack of cells.
task run_ending_gap();
  kowhai_frame frame;
  realtime start;
  int repeats;

  watchdog_ns = 6_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < 4; round++) begin
    if (round >= 2) begin
      write_register(PORT_ENABLE, 32'h0000_00FF);
      for (int p = 0; p < 8; p++)
        send(p, make_frame(p, station((p + 1) % 8), 400, 1'b1, 10, 0));
      for (int p = 0; p < 8; p++)
        wait_port_idle(p);
      write_register(PORT_ENABLE, 32'h0000_FFFF);
      wait_cycles(200 + 64 * (round - 2));
    end
    repeats = round >= 2 ? 1 : 12;
    start = $realtime + 2000.0;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < repeats; i++) begin
        frame = make_frame(p, station((p + 1) % 8), 64, 1'b1, 10, 0);
        frame.truncate_at = 0;
        frame.preamble_bytes = 3;
        frame.gap_dibits = 48;
        frame.build();
        send(p, frame, i == 0 ? start : 0.0);
        repeat (2) begin
          frame = make_frame(p, station((p + 1) % 8), 64, 1'b1, 10, 6);
          frame.preamble_bytes = 3;
          frame.gap_dibits = 48;
          send(p, frame);
        end
      end
    settle($sformatf("ending gap round %0d", round));
    check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after ending gap round %0d", round));
  end
  final_checks(8'hFF, 1'b1);
endtask

// Port 3 sends a 65-byte frame, whose last cell holds one byte, cut-through
// to the seven other ports. The other receive ports end frames of 129 bytes,
// one byte into their last cell, around the frame's end, each followed by an
// eight-byte fragment, so that their next cells, frame ends, first cells and
// cells taken ahead come together with the seven readers' count releases.
// Each round moves the other ports' frame ends by four cycles against port
// 3's. Transmit port 3 sends the long frames stored, with its single
// releases among them.
task run_count_release_load();
  kowhai_frame frame;
  bit [47:0] group = {8'h03, 8'h4B, 8'h45, 24'h00_0077};
  int first_offset = -120;
  int last_offset = 120;
  int offset_step = 4;
  int long_length = 129;
  int multicast_length = 65;
  int fragment_gap = 16;
  realtime start;
  realtime frame_end;

  void'($value$plusargs("count_first=%d", first_offset));
  void'($value$plusargs("count_last=%d", last_offset));
  void'($value$plusargs("count_step=%d", offset_step));
  void'($value$plusargs("count_long=%d", long_length));
  void'($value$plusargs("count_multicast=%d", multicast_length));
  void'($value$plusargs("count_gap=%d", fragment_gap));
  watchdog_ns = 20_000_000.0;
  wait_sweep();
  configure_stations();
  add_entry(group, 0, 8'b1111_0111);
  scoreboard.clear_statistics();
  for (int offset = first_offset; offset <= last_offset; offset += offset_step) begin
    // start late enough that no long frame is due before now, or the phys
    // would send them at once and every round would share one offset
    start = $realtime + 3000.0 + (long_length - multicast_length) * 80.0 + 10.0 * (offset < 0 ? -offset : 0);
    send(3, make_frame(3, group, multicast_length, 1'b0, 1, 0), start);
    frame_end = start + (8 + multicast_length) * 80.0 + 10.0 * offset;
    for (int p = 0; p < 8; p++) begin
      if (p == 3)
        continue;
      // tagged, so that the seven frames share queues 0 and 1 and neither
      // holds more than its four slots
      frame = make_frame(p, station(3), long_length, 1'b1, 1, p % 4);
      send(p, frame, frame_end - (8 + long_length) * 80.0);
      frame = make_frame(p, station(3), 64, 1'b0);
      frame.gap_dibits = fragment_gap;
      frame.truncate_at = 8;
      frame.preamble_bytes = 0;
      frame.build();
      send(p, frame);
    end
    drain();
  end
  final_checks(8'hFF, 1'b1);
endtask

// stream recovery: undos from a local port, and undos that meet a table access

// an errored copy on port 1, then the intact copy from ring A after it ends
task recovery_local_copy();
  kowhai_frame damaged;

  for (int s = 60; s <= 61; s++) begin
    damaged = make_stream_frame(1, 1, s);
    damaged.bad_fcs = 1'b1;
    damaged.build();
    send(1, damaged);
    wait_port_idle(1);
    send(0, make_stream_frame(0, 1, s));
    wait_port_idle(0);
  end
  settle("errored copies on a local port");
  check_recovery_entry(handle_of(stream(1), 20), "after errored copies on a local port");
endtask

// Damaged copies of three streams end together on ports 0, 1 and 7, so that
// their undos queue up, and a read of a recovery entry reaches the core while
// they wait. The read moves by 20 ns a round, and in every round it lands
// between two of the undos. The intact copies from the other ports must then
// all be accepted. The damaged copies are longer, so that port 3 cannot send
// one kind in place of the other.
task recovery_undo_queue();
  int streams[3] = '{1, 2, 3};
  int damaged_ports[3] = '{0, 1, 7};
  int intact_ports[3] = '{7, 0, 1};
  int codes[3] = '{6, 4, 2};
  int sequence_numbers[3];
  int unused;
  realtime start;
  kowhai_frame frame;

  unused = handle_of(stream(9), 20);
  for (int round = 0; round < 3; round++) begin
    start = $realtime + 3000.0;
    foreach (streams[i]) begin
      sequence_numbers[i] = model.recovery[handle_of(stream(streams[i]), 20)][15:0] + 1;
      frame = make_stream_frame(damaged_ports[i], streams[i], sequence_numbers[i], 72);
      frame.priority_code = 3'(codes[i]);
      frame.bad_fcs = 1'b1;
      frame.build();
      send(damaged_ports[i], frame, start);
    end

    // bit 23 is sampled 1,920 ns after chip select falls
    spi.wait_until(start + (8 + 72) * 80.0 + 30.0 + 20.0 * round - 1920.0);
    check_register(RECOVERY_TABLE + 2 * unused, "unused recovery entry read during undos");
    foreach (streams[i])
      wait_port_idle(damaged_ports[i]);
    foreach (streams[i]) begin
      frame = make_stream_frame(intact_ports[i], streams[i], sequence_numbers[i], 64);
      frame.priority_code = 3'(codes[i]);
      frame.build();
      send(intact_ports[i], frame);
    end
    drain();
  end
  settle("undos queued with a table read");
  foreach (streams[i])
    check_recovery_entry(handle_of(stream(streams[i]), 20), $sformatf("stream %0d after undos met a table read",
                                                                      streams[i]));
endtask

// errored frames and the mark of their last byte

// A frame whose four bytes from fcs_at hold the FCS of the bytes before them
// with the last byte complemented, so that inverting that byte again would
// make the FCS good.
function kowhai_frame near_good_frame(bit [47:0] destination, int length, int fcs_at);
  kowhai_frame frame;
  bit [31:0] fcs;

  frame = make_frame(1, destination, length, 1'b0, 1, 0);
  fcs = kowhai_frame::crc32(frame.bytes, fcs_at);
  for (int i = 0; i < 4; i++)
    frame.bytes[fcs_at + i] = fcs[8*i +: 8];
  frame.bytes[fcs_at + 3] = ~frame.bytes[fcs_at + 3];
  frame.bad_fcs = 1'b1;
  return frame;
endfunction

// The frame goes from port 1 to port 2 alone, and must leave once, as
// received up to byte 1,535 with its last byte XOR mark and with a bad FCS.
// The mark is the case's own, so the check does not rest on the model. A
// frame whose error is known before the lookup may also be dropped whole.
task send_errored(string name, kowhai_frame frame, bit [7:0] mark, bit droppable = 1'b0);
  byte unsigned expected[$];
  int earlier;
  int sent;

  expected = frame.bytes;
  while (expected.size() > 1536)
    void'(expected.pop_back());
  expected[expected.size() - 1] = expected[expected.size() - 1] ^ 8'hFF;
  if (kowhai_frame::fcs_good(expected) != (mark == 8'h01))
    error($sformatf("bench: %s: the whole inversion %s a good FCS", name,
                    mark == 8'h01 ? "does not give" : "gives"));
  expected[expected.size() - 1] = expected[expected.size() - 1] ^ 8'hFF ^ mark;

  earlier = scoreboard.sent_good_fcs[2] + scoreboard.sent_bad_fcs[2];
  scoreboard.allow_drops = droppable;
  send(1, frame);
  drain();
  scoreboard.allow_drops = 1'b0;
  sent = scoreboard.sent_good_fcs[2] + scoreboard.sent_bad_fcs[2] - earlier;
  if (sent == 0 && droppable)
    $display("errored_fcs: %s: dropped", name);
  else if (sent != 1)
    error($sformatf("%s: port 2 sent %0d frames, expected one", name, sent));
  else if (kowhai_frame::fcs_good(scoreboard.last_sent[2]))
    error($sformatf("%s: port 2 sent it with a good FCS", name));
  else if (scoreboard.last_sent[2] != expected)
    error($sformatf("%s: port 2 sent %0d bytes ending in 0x%02x, expected %0d ending in 0x%02x (mark 0x%02x)", name,
                    scoreboard.last_sent[2].size(), scoreboard.last_sent[2][scoreboard.last_sent[2].size() - 1],
                    expected.size(), expected[expected.size() - 1], mark));
endtask

task run_errored_fcs();
  bit [47:0] flood = 48'h02_00_00_00_E5_01;
  kowhai_frame frame;

  wait_sweep();
  set_vlan(0, 1, 8'b0000_0110);
  scoreboard.clear_statistics();

  // received FCS one inversion of the last byte from good: bit 0 alone is inverted
  send_errored("129 bytes, FCS one inversion from good", near_good_frame(flood, 129, 125), 8'h01);
  send_errored("1,600 bytes, bytes 1,532 to 1,535 one inversion from good", near_good_frame(flood, 1600, 1532),
               8'h01);
  send_errored("40 bytes, FCS one inversion from good", near_good_frame(flood, 40, 36), 8'h01);
  frame = near_good_frame(flood, 129, 125);
  frame.receive_error_at = 2;
  frame.receive_error_dibit = 1;
  frame.receive_error_dibits = 1;
  send_errored("129 bytes, rx_er in one dibit of byte 2, FCS one inversion from good", frame, 8'h01, 1'b1);

  // ordinary errors: the whole byte is inverted
  frame = make_frame(1, flood, 129, 1'b0, 1, 0);
  frame.bad_fcs = 1'b1;
  frame.build();
  send_errored("129 bytes, bad FCS", frame, 8'hFF);
  frame = make_frame(1, flood, 129, 1'b0, 1, 0);
  frame.receive_error_at = 60;
  send_errored("129 bytes, good FCS and rx_er", frame, 8'hFF);
  send_errored("40 bytes, good FCS", make_frame(1, flood, 40, 1'b0, 1, 0), 8'hFF);
  send_errored("1,600 bytes, FCS at its end", make_frame(1, flood, 1600, 1'b0, 1, 0), 8'hFF);

  if (scoreboard.sent_good_fcs[2] != 0)
    error($sformatf("port 2 sent %0d frames with a good FCS, every frame it was sent was errored",
                    scoreboard.sent_good_fcs[2]));
  final_checks(8'b0000_0110, 1'b1);
endtask

// rollback records across a wrap of the sequence numbers

// a new port mask in the high word of a stream's forwarding entry
task set_stream_mask(bit [47:0] mac, int vlan_index, bit [7:0] mask);
  int set;
  int way;

  set = kowhai_model::hash(mac, model.vlan(vlan_index)[27:16]);
  way = model.forwarding[0][set][61] && model.forwarding[0][set][47:0] == mac ? 0 : 1;
  write_register((way == 0 ? FORWARDING_WAY0 : FORWARDING_WAY1) + 2 * set + 1,
                 {2'b00, 1'b1, 1'b1, mask, 4'(vlan_index), mac[47:32]});
endtask

// S - 1 and a damaged S come on ring A, and S is undone. The intact S from
// ring B marks the record used. Then 2,114 frames on ports 0 to 7 in turn
// step 31 numbers at a time, but for one step of 2 at the end, through the
// whole number space to S - 31, so that the window passes S early on. S on
// port 3 is then a new frame and must be accepted.
//
// To keep the run short the wrap frames go to no port, so they count as
// drops, and they carry a preamble of three bytes. Their lookups come 82
// cycles apart, each served before the next, and every port still leaves a
// gap of 96 bits and more.
task run_rollback_wrap();
  bit [15:0] first = 16'd40000;
  int wrap_frames = 2114;
  int spacing = 82;
  int handle;
  bit [15:0] number;
  kowhai_frame frame;
  realtime start;

  wait_sweep();
  set_vlan(2, 20, 8'hFF);
  add_entry(stream(1), 2, 8'b0001_0000, 1'b1, 0);
  handle = handle_of(stream(1), 20);

  // the used record of S
  send(0, make_stream_frame(0, 1, first - 1, 64));
  wait_port_idle(0);
  frame = make_stream_frame(0, 1, first, 64);
  frame.bad_fcs = 1'b1;
  frame.build();
  send(0, frame);
  wait_port_idle(0);
  send(7, make_stream_frame(7, 1, first, 64));
  wait_port_idle(7);
  settle("used record");
  check_recovery_entry(handle, "after the used record");
  if (model.rollback_records() != 1 || !model.rollback_used[0])
    error("bench: the model holds no used record of S");

  // once around the number space
  set_stream_mask(stream(1), 2, 8'h00);
  start = $realtime + 1000.0;
  for (int k = 1; k <= wrap_frames; k++) begin
    number = k < wrap_frames ? first + 16'(31 * k) : first - 16'd31;
    frame = make_stream_frame((k - 1) % 8, 1, number, 64);
    frame.preamble_bytes = 3;
    send((k - 1) % 8, frame, start + (k - 1) * spacing * period);
  end
  #(start + wrap_frames * spacing * period - $realtime);
  wait_idle();
  settle("numbers once around");
  $display("rollback_wrap: %0d frames in %0.1f us", wrap_frames, ($realtime - start) / 1000.0);
  check_register(FRER_DISCARDS, "FRER_DISCARDS after the wrap");
  check_recovery_entry(handle, "after the wrap");
  if (model.rollback_records() != 0)
    error("bench: the model still holds the record of S after the window passed it");

  // S again, 31 ahead of S - 31
  set_stream_mask(stream(1), 2, 8'b0001_0000);
  send(3, make_stream_frame(3, 1, first, 64));
  wait_port_idle(3);
  if (model.frer_discards != 0)
    error($sformatf("bench: the model discarded %0d frames", model.frer_discards));
  settle("S after the wrap");
  check_recovery_entry(handle, "after S came again");
  final_checks(8'b1001_1001, 1'b1, 1'b1);
endtask

// frames across a reset

// Every port is receiving a frame when rst_n falls for 200 ns, and its PHY
// goes on with crs_dv high after the release: zeros until about 3,000 cycles
// after it, well past the sweep, then a preamble, an SFD and a 64-byte
// broadcast frame with a good FCS. VLAN 0 is written during the sweep. No
// port has sampled crs_dv low since the release, so none may take up the
// broadcast. Ordinary frames after the line has been low are then forwarded.
task run_reset_midframe();
  kowhai_frame frame;
  kowhai_frame inner;
  realtime start;
  realtime reset_at;
  realtime sweep_seen;
  realtime broadcast_sfd;
  bit [31:0] value;
  int received;
  int tries;

  wait_sweep();
  start = $realtime + 1000.0;

  // port p has 39 - 5p bytes after its SFD when the reset comes
  reset_at = start + 7 * 400.0 + 8 * 80.0 + 4 * 80.0 + 40.0;
  for (int p = 0; p < 8; p++) begin
    inner = make_frame(p, 48'hFFFF_FFFF_FFFF, 64, 1'b0, 1, 0);
    frame = make_frame(p, 48'h0, 64, 1'b0, 1, 0);
    received = 39 - 5 * p;
    frame.bytes.delete();
    repeat (received + 362 + 2 * p)
      frame.bytes.push_back(8'h00);
    repeat (7)
      frame.bytes.push_back(8'h55);
    frame.bytes.push_back(8'hD5);
    foreach (inner.bytes[i])
      frame.bytes.push_back(inner.bytes[i]);
    send(p, frame, start + 400.0 * p);
  end

  // The reset falls 5 ns after a falling reference edge, where every PHY
  // already drives the dibit of the next rising edge, so that the first edge
  // after the release samples crs_dv high.
  #(reset_at - $realtime);
  @(negedge refclk_w);
  #(5.0);
  for (int p = 0; p < 8; p++)
    if (phy_idle(p))
      error($sformatf("bench: port %0d is not receiving when rst_n falls", p));
  apply_reset(200.0);

  // VLAN 0 during the sweep, then the sweep seen done
  spi.wait_until(released + 1000.0);
  write_register(VLAN + 0, {1'b1, 3'b000, 12'd1, 8'h00, 8'hFF});
  value = 0;
  while (!value[0] && tries < 6) begin
    read_register(STATUS, value);
    tries++;
  end
  if (!value[0])
    error("STATUS.sweep_done never rose");
  sweeping = 1'b0;
  model.receiving = 1'b1;
  sweep_seen = $realtime;
  for (int p = 0; p < 8; p++)
    if (model.line_idle[p])
      error($sformatf("bench: port %0d drove crs_dv low after the release", p));

  wait_idle();
  settle("frames across the reset");
  for (int p = 0; p < 8; p++) begin
    broadcast_sfd = model.last_end[p] - (4 * 64 + 1) * 2 * period;
    if (broadcast_sfd < sweep_seen)
      error($sformatf("bench: port %0d: the broadcast SFD came %0.0f ns before the sweep was seen done", p,
                      sweep_seen - broadcast_sfd));
    $display("reset_midframe: port %0d broadcast SFD %0d cycles after the release", p,
             $rtoi((broadcast_sfd - released) / period));
    if (model.rx_frames[p] != 0)
      error($sformatf("bench: the model counted %0d frames on port %0d", model.rx_frames[p], p));
  end
  check_counters(8'hFF, 1'b1);

  // ordinary frames after crs_dv has been low
  for (int p = 0; p < 8; p++)
    add_entry(station(p), 0, 8'(1 << p));
  start = $realtime + 400.0;
  for (int p = 0; p < 8; p++)
    send(p, make_frame(p, station((p + 1) % 8), 64, 1'b0, 1, 0), start + 400.0 * p);
  settle("frames after the line was low");
  for (int p = 0; p < 8; p++)
    if (model.rx_frames[p] != 1)
      error($sformatf("bench: the model counted %0d frames on port %0d, expected one", model.rx_frames[p], p));
  final_checks(8'hFF, 1'b1);
endtask

// rollback records: a corrupted first number far from the restart and near
// it, their places, and the window of another stream

function bit holds_record(int handle, int number);
  foreach (model.rollback_valid[slot])
    if (model.rollback_valid[slot] && model.rollback_handle[slot] == handle
        && model.rollback_sequence[slot] == number)
      return 1'b1;
  return 1'b0;
endfunction

// One frame alone, with the outcome the case expects from recovery. The
// model must agree with the case, and FRER_DISCARDS with the model.
task send_recovered(string name, int port, kowhai_frame frame, bit accepted);
  int discards;

  discards = model.frer_discards;
  send(port, frame);
  wait_port_idle(port);
  if (model.frer_discards - discards != int'(!accepted))
    error($sformatf("bench: %s: the model %s the frame", name, accepted ? "discarded" : "accepted"));
  check_register(FRER_DISCARDS, $sformatf("FRER_DISCARDS after %s", name));
endtask

function kowhai_frame damaged_stream_frame(int source, int number, int sequence_number);
  kowhai_frame frame;

  frame = make_stream_frame(source, number, sequence_number, 64);
  frame.bad_fcs = 1'b1;
  frame.build();
  return frame;
endfunction

// The first frame of a stream, 10, comes on port 0 with its number
// corrupted and is undone. Frames 10 to the one before the corrupted number
// then come on port 0 and, 1 us later, on port 7, so 10 restarts the entry
// below the record. Stream 1 is corrupted to 50: the restart lands 40 short
// of the record and marks it, and the advance to 11 drops it, so 50 is a new
// frame, accepted from port 0 and then discarded from port 7 as a duplicate.
// Stream 5 is corrupted to 35, 25 ahead of the restart, where the window can
// still take it. That record is kept, so 35 from port 0 is discarded and 35
// from port 7 accepted.
task corrupted_first_frame(int number, int corrupted, bit kept);
  int handle;
  int discards;
  string name;
  realtime start;
  kowhai_frame frame;

  handle = handle_of(stream(number), 20);
  name = $sformatf("stream %0d, 10 damaged to %0d", number, corrupted);
  frame = damaged_stream_frame(0, number, 10);
  frame.sequence_number = 16'(corrupted);
  frame.build();
  send_recovered(name, 0, frame, 1'b1);
  check_recovery_entry(handle, $sformatf("after %s", name));
  if (!holds_record(handle, corrupted) || !model.recovery[handle][48])
    error($sformatf("bench: %s: the model holds no record, or its entry is not in take-any", name));

  // each number once from ring A, then discarded from ring B
  discards = model.frer_discards;
  start = $realtime + 1000.0;
  for (int k = 10; k < corrupted; k++) begin
    send(0, make_stream_frame(0, number, k, 64), start + (k - 10) * 8000.0);
    send(7, make_stream_frame(7, number, k, 64), start + (k - 10) * 8000.0 + 1000.0);
  end
  wait_port_idle(0);
  wait_port_idle(7);
  if (model.frer_discards - discards != corrupted - 10)
    error($sformatf("bench: stream %0d, frames 10 to %0d: the model discarded %0d, expected the %0d from port 7",
                    number, corrupted - 1, model.frer_discards - discards, corrupted - 10));
  if (holds_record(handle, corrupted) != kept)
    error($sformatf("bench: stream %0d: the restart at 10 %s the record of %0d in the model", number,
                    kept ? "dropped" : "kept", corrupted));
  check_register(FRER_DISCARDS, $sformatf("FRER_DISCARDS after stream %0d, frames 10 to %0d", number, corrupted - 1));

  send_recovered($sformatf("stream %0d, %0d from port 0", number, corrupted), 0,
                 make_stream_frame(0, number, corrupted, 64), !kept);
  send_recovered($sformatf("stream %0d, %0d from port 7", number, corrupted), 7,
                 make_stream_frame(7, number, corrupted, 64), kept);
  settle($sformatf("stream %0d, record of %0d", number, corrupted));
  check_recovery_entry(handle, $sformatf("stream %0d after %0d from both rings", number, corrupted));
endtask

// Stream 3 keeps a record of 100 from port 0 and stream 2 one of 95 from
// port 7. Stream 2 then moves its window from 120 to 140, past 89 to 108,
// which drops its own record alone. The damaged 100 of stream 3 returning on
// port 0 must still be discarded, and the intact 100 from port 7 accepted.
task record_of_other_stream();
  int moving;
  int keeping;

  moving = handle_of(stream(2), 20);
  keeping = handle_of(stream(3), 20);
  if (moving == keeping)
    error("bench: streams 2 and 3 share a handle");

  send_recovered("stream 3, 98", 0, make_stream_frame(0, 3, 98, 64), 1'b1);
  send_recovered("stream 3, 99", 0, make_stream_frame(0, 3, 99, 64), 1'b1);
  send_recovered("stream 3, damaged 100", 0, damaged_stream_frame(0, 3, 100), 1'b1);
  send_recovered("stream 2, 90", 7, make_stream_frame(7, 2, 90, 64), 1'b1);
  send_recovered("stream 2, damaged 95", 7, damaged_stream_frame(7, 2, 95), 1'b1);
  if (!holds_record(keeping, 100) || !holds_record(moving, 95))
    error("bench: the model lacks the records of stream 3 at 100 and stream 2 at 95");

  // window of stream 2 past 100
  send_recovered("stream 2, 120", 7, make_stream_frame(7, 2, 120, 64), 1'b1);
  send_recovered("stream 2, 140", 7, make_stream_frame(7, 2, 140, 64), 1'b1);
  if (!holds_record(keeping, 100) || holds_record(moving, 95))
    error("bench: after stream 2 reached 140 the model should hold the record of stream 3 alone");

  send_recovered("stream 3, damaged 100 returning on port 0", 0, damaged_stream_frame(0, 3, 100), 1'b0);
  send_recovered("stream 3, intact 100 from port 7", 7, make_stream_frame(7, 3, 100, 64), 1'b1);
  settle("window of another stream");
  check_recovery_entry(moving, "stream 2 after its window moved");
  check_recovery_entry(keeping, "stream 3 after its return");
endtask

// Damaged 110, 101, 102 and 103 of stream 4 on port 0 are undone and fill
// the four places. 133 from port 7 moves the window past 101, whose place is
// left empty. The damaged 120 then takes the place at the turn, that of 110,
// and not the empty one. The damaged 110 returning on port 0 is therefore
// accepted and undone again, the damaged 102 returning is discarded, and the
// intact 120 and 110 from port 7 are each accepted once.
task record_turn();
  int handle;

  handle = handle_of(stream(4), 20);
  send_recovered("stream 4, 100", 0, make_stream_frame(0, 4, 100, 64), 1'b1);
  send_recovered("stream 4, damaged 110", 0, damaged_stream_frame(0, 4, 110), 1'b1);
  for (int number = 101; number <= 103; number++)
    send_recovered($sformatf("stream 4, damaged %0d", number), 0, damaged_stream_frame(0, 4, number), 1'b1);
  if (model.rollback_records() != 4)
    error($sformatf("bench: the model holds %0d records, expected the four of stream 4", model.rollback_records()));

  // 101 falls out of the window
  send_recovered("stream 4, 133", 7, make_stream_frame(7, 4, 133, 64), 1'b1);
  send_recovered("stream 4, damaged 120", 0, damaged_stream_frame(0, 4, 120), 1'b1);
  if (model.rollback_records() != 3 || holds_record(handle, 110) || holds_record(handle, 101)
      || !holds_record(handle, 120))
    error("bench: the damaged 120 did not replace the record of 110, the first written, beside an empty place");
  check_recovery_entry(handle, "stream 4 after the damaged 120");

  // returns and the intact copies
  send_recovered("stream 4, damaged 110 returning on port 0", 0, damaged_stream_frame(0, 4, 110), 1'b1);
  send_recovered("stream 4, damaged 102 returning on port 0", 0, damaged_stream_frame(0, 4, 102), 1'b0);
  send_recovered("stream 4, intact 120 from port 7", 7, make_stream_frame(7, 4, 120, 64), 1'b1);
  send_recovered("stream 4, intact 110 from port 7", 7, make_stream_frame(7, 4, 110, 64), 1'b1);
  send_recovered("stream 4, intact 110 again from port 0", 0, make_stream_frame(0, 4, 110, 64), 1'b0);
  settle("records in turn");
  check_recovery_entry(handle, "stream 4 after the returns");
endtask

task run_rollback_records();
  wait_sweep();
  set_vlan(2, 20, 8'b1000_1011);
  for (int number = 1; number <= 5; number++)
    add_entry(stream(number), 2, 8'b0000_1000, 1'b1, 0);

  corrupted_first_frame(1, 50, 1'b0);
  corrupted_first_frame(5, 35, 1'b1);
  record_of_other_stream();
  record_turn();
  final_checks(8'b1000_1001, 1'b1, 1'b1);
endtask

// undos of frames followed by refused frames

// A runt of 0 or 1 bytes whose only preamble is the SFD byte. Taken up or
// refused, it counts as a frame in error and a drop.
function kowhai_frame undo_runt_frame(int port, int bytes, int gap);
  kowhai_frame runt = make_frame(port, station((port + 1) % 8), 64, 1'b0, 1, 0);
  runt.truncate_at = bytes;
  runt.preamble_bytes = 0;
  runt.gap_dibits = gap;
  runt.build();
  return runt;
endfunction

// stream p + 1 from port p to port p + 1, untagged with an R-tag (VID 1)
function int undo_runt_handle(int p);
  return handle_of(stream(p + 1), 1);
endfunction

// untagged PTP frame without error
function kowhai_frame ptp_frame(int port, bit [47:0] destination);
  kowhai_frame frame = make_frame(port, destination, 64, 1'b0, 1, 0);
  frame.ether_type = 16'h88F7;
  frame.build();
  return frame;
endfunction

// PTP stamps against one stamp read back
realtime ptp_anchor_sfd;
longint  ptp_anchor_ns;

task ptp_anchor(int port, bit [47:0] destination);
  bit [31:0] seconds;
  bit [31:0] nanoseconds;

  send(port, ptp_frame(port, destination));
  wait_port_idle(port);
  if (!model.ptp_stamped[port])
    error($sformatf("bench: the model took no stamp of the PTP frame on port %0d", port));
  read_register(PORT_BLOCK + 16 * port + 5, nanoseconds);
  read_register(PORT_BLOCK + 16 * port + 4, seconds);
  ptp_anchor_sfd = model.ptp_sfd[port];
  ptp_anchor_ns = longint'(seconds) * 1_000_000_000 + longint'(nanoseconds);
  check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after a PTP frame on port %0d", port));
endtask

task check_ptp_stamp(int port, string name);
  bit [31:0] seconds;
  bit [31:0] nanoseconds;
  longint expected;

  expected = 0;
  if (model.ptp_stamped[port])
    expected = ptp_anchor_ns + longint'(model.cycles_between(ptp_anchor_sfd, model.ptp_sfd[port]))
               * longint'(model.read(TOD_INCR, $realtime));
  read_register(PORT_BLOCK + 16 * port + 5, nanoseconds);
  read_register(PORT_BLOCK + 16 * port + 4, seconds);
  if (seconds != expected / 1_000_000_000 || nanoseconds != expected % 1_000_000_000)
    error($sformatf("%s: PTP stamp of port %0d reads %0d s %0d ns, expected %0d s %0d ns", name, port, seconds,
                    nanoseconds, expected / 1_000_000_000, expected % 1_000_000_000));
endtask

function bit delivered(kowhai_frame frame, int port);
  foreach (scoreboard.egress_log[i])
    if (scoreboard.egress_log[i].serial == frame.serial && scoreboard.egress_log[i].ingress == port)
      return 1'b1;
  return 1'b0;
endfunction

// A PTP frame that a port takes up has a destination, so one that never
// left was refused. The model left every start open and takes the stamps
// from this. The outcome goes to the model as a constant, because Verilator
// 5.046 read the count of this loop as zero after it when the loop also
// passed a local to the model.
function int settle_ptp_starts(string name, kowhai_frame frames[8]);
  int refused = 0;

  for (int p = 0; p < 8; p++) begin
    if (!model.ptp_open[p])
      error($sformatf("bench: %s: the model did not leave the start of the PTP frame on port %0d open", name, p));
    if (delivered(frames[p], p)) begin
      model.settle_ptp(p, 1'b1);
    end else begin
      model.settle_ptp(p, 1'b0);
      refused++;
    end
  end
  return refused;
endfunction

task check_ptp_starts(string name, kowhai_frame frames[8], int least_refused);
  int refused;

  refused = settle_ptp_starts(name, frames);
  $display("%s: %0d of 8 PTP frames refused", name, refused);
  if (refused < least_refused)
    error($sformatf("bench: %s: %0d ports refused the PTP frame, the case needs %0d", name, refused,
                    least_refused));
  check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after %s", name));
  for (int p = 0; p < 8; p++)
    check_ptp_stamp(p, name);
  write_register(IRQ_STATUS, 32'h0000_00FF);
endtask

// On all eight ports at once a damaged copy of the stream's next number, all
// of one length so that they end on one edge, then a follower after a gap of
// gap_dibits: a runt of runt_bytes, or with ptp set a PTP frame without error.
// Every damaged copy is accepted and must be undone, whether its port refuses
// the follower or takes it up after the undo has started. The intact copy of
// each number then comes alone on port p + 4 and must be accepted.
task undo_runt_phase(string name, int damaged_bytes, int runt_bytes, int gap_dibits, bit ptp = 1'b0);
  int numbers[8];
  int handle;
  int discards;
  realtime start;
  kowhai_frame frame;
  kowhai_frame followers[8];

  start = $realtime + 2000.0;
  for (int p = 0; p < 8; p++) begin
    handle = undo_runt_handle(p);
    numbers[p] = model.recovery[handle][15:0] + 1;
    if (!model.recovery[handle][63] || model.recovery[handle][48])
      error($sformatf("bench: %s: the entry of stream %0d is not live before the damaged copies", name, p + 1));
    frame = make_stream_frame(p, p + 1, numbers[p], 64, 1'b0);
    if (damaged_bytes < 64)
      frame.truncate_at = damaged_bytes;
    else
      frame.bad_fcs = 1'b1;
    frame.build();
    send(p, frame, start);
    if (ptp) begin
      followers[p] = ptp_frame(p, stream(p + 1));
      followers[p].preamble_bytes = 0;
      followers[p].gap_dibits = gap_dibits;
    end else begin
      followers[p] = undo_runt_frame(p, runt_bytes, gap_dibits);
    end
    send(p, followers[p]);
  end
  wait_idle();
  wait_cycles(200);
  for (int p = 0; p < 8; p++) begin
    handle = undo_runt_handle(p);
    if (model.recovery[handle][15:0] != numbers[p] || model.recovery[handle][16] || model.recovery[handle][48])
      error($sformatf("bench: %s: the model did not accept and undo the damaged %0d of stream %0d", name,
                      numbers[p], p + 1));
    check_recovery_entry(handle, $sformatf("%s: stream %0d after the damaged %0d and its follower", name, p + 1,
                                           numbers[p]));
  end

  // the intact copies, one at a time
  discards = model.frer_discards;
  for (int p = 0; p < 8; p++)
    send_recovered($sformatf("%s: intact %0d of stream %0d on port %0d", name, numbers[p], p + 1, (p + 4) % 8),
                   (p + 4) % 8, make_stream_frame((p + 4) % 8, p + 1, numbers[p], 64, 1'b0), 1'b1);
  if (model.frer_discards != discards)
    error($sformatf("bench: %s: the model discarded %0d intact copies", name, model.frer_discards - discards));
  settle(name);
  for (int p = 0; p < 8; p++)
    check_recovery_entry(undo_runt_handle(p), $sformatf("%s: stream %0d after its intact copy", name, p + 1));
  if (ptp)
    check_ptp_starts(name, followers, 2);
endtask

// On all eight ports at once a PTP frame without error that carries the
// stream's next number, all ending on one edge, then a second PTP frame after
// a gap of gap_dibits. Where the second is refused, the first keeps its stamp.
task ptp_pair_phase(string name, int gap_dibits);
  realtime start;
  kowhai_frame frame;
  kowhai_frame followers[8];

  start = $realtime + 2000.0;
  for (int p = 0; p < 8; p++) begin
    frame = make_stream_frame(p, p + 1, model.recovery[undo_runt_handle(p)][15:0] + 1, 64, 1'b0);
    frame.ether_type = 16'h88F7;
    frame.build();
    send(p, frame, start);
    followers[p] = ptp_frame(p, stream(p + 1));
    followers[p].preamble_bytes = 0;
    followers[p].gap_dibits = gap_dibits;
    send(p, followers[p]);
  end
  wait_idle();
  settle(name);
  check_ptp_starts(name, followers, 1);
  for (int p = 0; p < 8; p++)
    check_recovery_entry(undo_runt_handle(p), $sformatf("%s: stream %0d", name, p + 1));
endtask

// Eight streams, one per port, each leaving on the next port, with one
// intact frame each, so that every entry is live and not in take-any.
task undo_runt_setup();
  int handles[$];
  int handle;
  realtime start;

  wait_sweep();
  set_vlan(0, 1, 8'hFF);
  for (int p = 0; p < 8; p++) begin
    add_entry(stream(p + 1), 0, 8'(1 << (p + 1) % 8), 1'b1, 0);
    handle = undo_runt_handle(p);
    foreach (handles[i])
      if (handles[i] == handle)
        error($sformatf("bench: streams %0d and %0d share recovery entry %0d", i + 1, p + 1, handle));
    handles.push_back(handle);
  end
  start = $realtime + 1000.0;
  for (int p = 0; p < 8; p++)
    send(p, make_stream_frame(p, p + 1, 1000 * (p + 1), 64, 1'b0), start);
  settle("live entries");
  for (int p = 0; p < 8; p++)
    check_recovery_entry(undo_runt_handle(p), $sformatf("stream %0d live", p + 1));
endtask

// Runts after damaged 64-byte copies, whose undos wait their turn, then after
// fragments that end two bytes after their tags. There the eight R-tag
// lookups wait for their grants, three cycles apart, and a gap of seven
// dibits puts the runts' SFDs after the last grant and before its result
// (gaps of 5 to 8 dibits do so, shorter ones come before that grant).
task run_undo_runt();
  undo_runt_setup();
  undo_runt_phase("runts of one byte", 64, 1, 2);
  undo_runt_phase("runts of no byte", 64, 0, 1);
  undo_runt_phase("fragments and runts", 20, 0, 7);
  final_checks(8'hFF, 1'b1, 1'b1);
endtask

// The fragments end one byte after their tags, and the followers' SFDs come
// 16 cycles after the eight R-tag lookup requests, which are raised together.
// At most six of them can have been granted by then, so at least two ports
// refuse the follower while their lookup waits. The refused frame must leave
// that lookup as it is (R-tag, number, destination, VID), and a refused PTP
// frame takes no stamp.
task run_undo_runt_grant();
  undo_runt_setup();
  undo_runt_phase("fragments and runts before the grant", 19, 0, 1);
  undo_runt_phase("fragments and runts of one byte before the grant", 19, 1, 1);
  ptp_anchor(0, stream(1));
  write_register(IRQ_STATUS, 32'h0000_00FF);
  undo_runt_phase("fragments and PTP frames before the grant", 19, 0, 1, 1'b1);
  ptp_pair_phase("PTP frames after PTP frames", 1);
  final_checks(8'hFF, 1'b1, 1'b1);
endtask

// outside the sign-off runs: a PTP frame that the interval refuses takes no
// stamp, and one at 64 dibits does
task run_holdoff_ptp();
  kowhai_frame frames[$];
  int dibits[$];

  wait_sweep();
  configure_stations();
  ptp_anchor(0, station(1));
  write_register(IRQ_STATUS, 32'h0000_00FF);

  frames.push_back(ptp_frame(0, station(1)));
  dibits.push_back(63);
  holdoff_case("PTP frame at 126 cycles", 0, frames, dibits, 1);
  check_ptp_stamp(0, "PTP frame at 126 cycles");

  frames[0] = ptp_frame(0, station(1));
  dibits[0] = 64;
  holdoff_case("PTP frame at 128 cycles", 0, frames, dibits, 0);
  check_ptp_stamp(0, "PTP frame at 128 cycles");
  final_checks(8'h03, 1'b1);
endtask

// rollback records left behind by a restart or by a late undo

// Frames of a stream numbered from `from` in steps of 31 up to `last`, the
// last step shorter where 31 does not divide the distance, on ports 0 to
// ports - 1 in turn. As in rollback_wrap they go to no port and carry a
// preamble of three bytes, and their lookups come `spacing` cycles apart, so
// that on eight ports the numbers come round in about 1.7 ms. A port needs
// about 640 cycles for one such frame and its gap, so fewer ports need a
// wider spacing.
task restart_laps(string name, int number, bit [15:0] from, bit [15:0] last, int ports = 8, int spacing = 82);
  int count;
  bit [15:0] sequence_number;
  kowhai_frame frame;
  realtime start;

  count = (16'(last - from) + 30) / 31;
  start = $realtime + 1000.0;
  for (int k = 1; k <= count; k++) begin
    sequence_number = k < count ? from + 16'(31 * k) : last;
    frame = make_stream_frame((k - 1) % ports, number, sequence_number, 64);
    frame.preamble_bytes = 3;
    send((k - 1) % ports, frame, start + (k - 1) * spacing * period);
  end
  #(start + count * spacing * period - $realtime);
  wait_idle();
  settle(name);
  $display("%s: %s: %0d frames from %0d to %0d in %0.1f us", test_name, name, count,
           count > 1 ? from + 16'd31 : last, last, ($realtime - start) / 1000.0);
endtask

// S of a new stream comes damaged on port 0 and is undone, which leaves its
// record and the entry in take-any. With S + 1 to S + 31 lost, S + 32
// restarts the entry 32 numbers past the record, which no advance passes. The
// stream runs on in steps of 31 to S - 31, and S then comes on port 0 alone
// and must be accepted.
task restart_record();
  bit [15:0] first = 16'd20000;
  int handle;
  int discards;

  handle = handle_of(stream(1), 20);
  send_recovered("damaged S in take-any", 0, damaged_stream_frame(0, 1, first), 1'b1);
  if (!holds_record(handle, first) || !model.recovery[handle][48])
    error("bench: the model holds no record of S, or its entry is not in take-any");
  check_recovery_entry(handle, "after the damaged S");

  send_recovered("S + 32, a restart", 0, make_stream_frame(0, 1, first + 16'd32, 64), 1'b1);
  if (model.recovery[handle][15:0] != first + 16'd32 || model.rollback_records() != 0)
    error("bench: the restart at S + 32 did not drop the record of S in the model");
  check_recovery_entry(handle, "after the restart at S + 32");

  discards = model.frer_discards;
  set_stream_mask(stream(1), 2, 8'h00);
  restart_laps("stream 1 round the numbers", 1, first + 16'd32, first - 16'd31);
  check_register(FRER_DISCARDS, "FRER_DISCARDS after stream 1 came round");
  check_recovery_entry(handle, "stream 1 at S - 31");
  set_stream_mask(stream(1), 2, 8'b0001_0000);
  send_recovered("S on port 0, 31 ahead of S - 31", 0, make_stream_frame(0, 1, first, 64), 1'b1);
  if (model.frer_discards != discards)
    error($sformatf("bench: the model discarded %0d frames of stream 1", model.frer_discards - discards));
  settle("S after the restart");
  check_recovery_entry(handle, "after S came round");
endtask

// A 1,500-byte copy of S' with a bad FCS is accepted on port 0, and S' + 31
// and S' + 62 are accepted on port 7 while it arrives, so its undo writes the
// record 62 numbers behind rec_seq. The stream runs on in steps of 31 to
// S' - 31, and S' then comes on port 0 and must be accepted.
task late_record();
  bit [15:0] first = 16'd50000;
  int handle;
  int discards;
  kowhai_frame frame;
  realtime start;

  handle = handle_of(stream(2), 20);
  send_recovered("S' - 1", 7, make_stream_frame(7, 2, first - 16'd1, 64), 1'b1);
  check_recovery_entry(handle, "stream 2 live");

  discards = model.frer_discards;
  start = $realtime + 1000.0;
  frame = make_stream_frame(0, 2, first, 1500);
  frame.bad_fcs = 1'b1;
  frame.build();
  send(0, frame, start);
  send(7, make_stream_frame(7, 2, first + 16'd31, 64), start + 2000.0);
  send(7, make_stream_frame(7, 2, first + 16'd62, 64), start + 10_000.0);
  wait_port_idle(7);
  if (phy_idle(0) || model.recovery[handle][15:0] != first + 16'd62)
    error("bench: S' + 62 was not accepted while the long copy of S' still arrived");
  wait_port_idle(0);
  if (!holds_record(handle, first) || model.recovery[handle][15:0] != first + 16'd62 || model.recovery[handle][48])
    error("bench: the model holds no record of S' 62 behind a live window");
  settle("the long copy of S' undone");
  check_register(FRER_DISCARDS, "FRER_DISCARDS after the long copy of S'");
  check_recovery_entry(handle, "after the long copy of S' was undone");

  set_stream_mask(stream(2), 2, 8'h00);
  restart_laps("stream 2 round the numbers", 2, first + 16'd62, first - 16'd31);
  if (holds_record(handle, first))
    error("bench: the model still holds the record of S' after the window moved on");
  check_register(FRER_DISCARDS, "FRER_DISCARDS after stream 2 came round");
  check_recovery_entry(handle, "stream 2 at S' - 31");
  set_stream_mask(stream(2), 2, 8'b0001_0000);
  send_recovered("S' on port 0, 31 ahead of S' - 31", 0, make_stream_frame(0, 2, first, 64), 1'b1);
  if (model.frer_discards != discards)
    error($sformatf("bench: the model discarded %0d frames of stream 2", model.frer_discards - discards));
  settle("S' after the late record");
  check_recovery_entry(handle, "after S' came round");
endtask

task run_rollback_restart();
  watchdog_ns = $realtime + 8_000_000.0;
  wait_sweep();
  set_vlan(2, 20, 8'hFF);
  add_entry(stream(1), 2, 8'b0001_0000, 1'b1, 0);
  add_entry(stream(2), 2, 8'b0001_0000, 1'b1, 0);
  if (handle_of(stream(1), 20) == handle_of(stream(2), 20))
    error("bench: streams 1 and 2 share a recovery entry");

  restart_record();
  late_record();
  final_checks(8'hFF, 1'b1, 1'b1);
endtask

// restarts far from a record of the first number

// whether the model holds the record of a number with the restart mark
function bit marked_record(int handle, int number);
  foreach (model.rollback_valid[slot])
    if (model.rollback_valid[slot] && model.rollback_handle[slot] == handle
        && model.rollback_sequence[slot] == number)
      return model.rollback_pending[slot];
  return 1'b0;
endfunction

// S of a new stream comes damaged on port 0 and is undone, which leaves its
// record and the entry in take-any. Ring B stays silent and the frames after
// S are lost up to S + jump, which restarts the entry. A restart that leaves
// the record 32 to 32,767 behind drops it, and one that leaves it 32 or more
// ahead marks it for the first advance to drop. The stream runs on in steps
// of 31 on ports 0 to 6 up to `last`, and S then comes on port 0 alone and
// must be accepted and forwarded.
task far_restart(string name, int number, bit [15:0] first, bit [15:0] jump, bit [15:0] last);
  int handle;
  int discards;
  int sent;
  bit ahead;

  handle = handle_of(stream(number), 20);
  ahead = jump >= 16'd32768;
  send_recovered($sformatf("%s, damaged S in take-any", name), 0, damaged_stream_frame(0, number, first), 1'b1);
  if (!holds_record(handle, first) || !model.recovery[handle][48])
    error($sformatf("bench: %s: the model holds no record of S, or its entry is not in take-any", name));
  check_recovery_entry(handle, $sformatf("%s after the damaged S", name));

  send_recovered($sformatf("%s, S + %0d, a restart", name, jump), 0,
                 make_stream_frame(0, number, first + jump, 64), 1'b1);
  if (model.recovery[handle][15:0] != first + jump || holds_record(handle, first) != ahead
      || marked_record(handle, first) != ahead)
    error($sformatf("bench: %s: after the restart at S + %0d the model should %s", name, jump,
                    ahead ? "hold the record of S marked" : "hold no record of S"));
  check_recovery_entry(handle, $sformatf("%s after the restart", name));

  // round to S with ring B silent
  discards = model.frer_discards;
  set_stream_mask(stream(number), 2, 8'h00);
  restart_laps(name, number, first + jump, last, 7, 96);
  if (holds_record(handle, first))
    error($sformatf("bench: %s: the model still holds the record of S at %0d", name, last));
  check_register(FRER_DISCARDS, $sformatf("FRER_DISCARDS after %s came round", name));
  check_recovery_entry(handle, $sformatf("%s at %0d", name, last));

  set_stream_mask(stream(number), 2, 8'b0001_0000);
  sent = scoreboard.delivered[4];
  send_recovered($sformatf("%s, S on port 0, %0d ahead of %0d", name, 16'(first - last), last), 0,
                 make_stream_frame(0, number, first, 64), 1'b1);
  if (model.frer_discards != discards)
    error($sformatf("bench: %s: the model discarded %0d frames", name, model.frer_discards - discards));
  settle($sformatf("%s, S after the restart", name));
  if (scoreboard.delivered[4] != sent + 1)
    error($sformatf("%s: port 4 sent %0d frames after S, expected S alone", name, scoreboard.delivered[4] - sent));
  check_recovery_entry(handle, $sformatf("%s after S came round", name));
endtask

// Stream 5 sends 1000 damaged on port 0, and a copy of it damaged to 900 on
// port 7, both accepted in take-any and undone. The restart at 900 leaves the
// record of 1000 100 ahead and only marks it, so that the returning copies
// are each discarded by the other's record and stop. An intact 990 from port
// 7 then restarts the entry just below 1000, which drops the record of 900
// and clears the mark, so after 995 the record still discards 1000 from port
// 0, and 1000 from port 7 is accepted.
task damaged_pair();
  int handle;
  bit [31:0] opening;
  bit [31:0] closing;
  kowhai_frame frame;

  handle = handle_of(stream(5), 20);
  read_register(FRER_DISCARDS, opening);
  send_recovered("stream 5, damaged 1000 on port 0", 0, damaged_stream_frame(0, 5, 1000), 1'b1);
  frame = damaged_stream_frame(7, 5, 1000);
  frame.sequence_number = 16'd900;
  frame.build();
  send_recovered("stream 5, 1000 damaged to 900 on port 7", 7, frame, 1'b1);
  if (!marked_record(handle, 1000) || !holds_record(handle, 900) || marked_record(handle, 900)
      || !model.recovery[handle][48])
    error("bench: stream 5: the model should hold the record of 1000 marked, that of 900 unmarked, in take-any");
  check_recovery_entry(handle, "stream 5 after both damaged copies");

  // each copy back on its own port
  send_recovered("stream 5, damaged 1000 returning on port 0", 0, damaged_stream_frame(0, 5, 1000), 1'b0);
  send_recovered("stream 5, 900 returning on port 7", 7, frame, 1'b0);

  send_recovered("stream 5, 990 from port 7, a restart", 7, make_stream_frame(7, 5, 990, 64), 1'b1);
  if (!holds_record(handle, 1000) || marked_record(handle, 1000) || holds_record(handle, 900))
    error("bench: stream 5: after the restart at 990 the model should hold the record of 1000 alone, unmarked");
  send_recovered("stream 5, 995 from port 7", 7, make_stream_frame(7, 5, 995, 64), 1'b1);
  send_recovered("stream 5, 1000 from port 0", 0, make_stream_frame(0, 5, 1000, 64), 1'b0);
  send_recovered("stream 5, 1000 from port 7", 7, make_stream_frame(7, 5, 1000, 64), 1'b1);
  settle("stream 5, two damaged copies");
  check_recovery_entry(handle, "stream 5 after 1000 from both rings");
  read_register(FRER_DISCARDS, closing);
  $display("%s: stream 5: 8 frames, %0d discarded, the two returns and 1000 from port 0 expected", test_name,
           16'(closing - opening));
endtask

// Stream 1 restarts half the numbers past S, where the record reads as
// lying ahead, and stream 2 one short of that. Stream 3 restarts at
// S - 32, 32 ahead of the record, and sends S - 1 before S. Stream 4 restarts
// 40,000 past S. S of stream 3 is 10, so that its restart and S - 1 lie
// across the wrap of the numbers. Stream 5 carries the two damaged copies.
task run_rollback_far_restart();
  watchdog_ns = $realtime + 6_000_000.0;
  wait_sweep();
  set_vlan(2, 20, 8'hFF);
  for (int number = 1; number <= 5; number++) begin
    add_entry(stream(number), 2, 8'b0001_0000, 1'b1, 0);
    for (int other = 1; other < number; other++)
      if (handle_of(stream(number), 20) == handle_of(stream(other), 20))
        error($sformatf("bench: streams %0d and %0d share a recovery entry", other, number));
  end

  far_restart("stream 1", 1, 16'd20000, 16'd32768, 16'd20000 - 16'd31);
  far_restart("stream 2", 2, 16'd50000, 16'd32767, 16'd50000 - 16'd31);
  far_restart("stream 3", 3, 16'd10, 16'd65504, 16'd9);
  far_restart("stream 4", 4, 16'd7000, 16'd40000, 16'd7000 - 16'd31);
  damaged_pair();
  final_checks(8'hFF, 1'b1, 1'b1);
endtask

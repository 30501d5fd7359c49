// link memory needs resting on loads

// Every transmit port holds a stored 256-byte frame behind its disabled
// transmitter while the eight receive ports take three-byte fragments on one
// cycle, 132 cycles apart. The transmitters are enabled together, so that
// the eight first link reads and first words meet the fragments' first
// cells, cells taken ahead, chain entries and frame ends. The enable moves
// by 4 cycles a round over the 132 cycles between fragments.
task run_first_cell_storm();
  realtime start;
  int rounds = 33;

  void'($value$plusargs("first_rounds=%d", rounds));
  watchdog_ns = 10_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  for (int round = 0; round < rounds; round++) begin
    write_register(PORT_ENABLE, 32'h0000_00FF);
    for (int p = 0; p < 8; p++)
      send(p, make_frame(p, station((p + 1) % 8), 256, 1'b1, 10, 0));
    for (int p = 0; p < 8; p++)
      wait_port_idle(p);

    start = $realtime + 8000.0;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 12; k++)
        send(p, storm_fragment(p, 3, 66), k == 0 ? start : 0.0);
    #(start - $realtime - 5000.0 + 2640.0 + 40.0 * round);
    write_register(PORT_ENABLE, 32'h0000_FFFF);
    settle($sformatf("first cell storm round %0d", round));
  end
  final_checks(8'hFF, 1'b1);
endtask

// One port sends a 300-byte untagged frame cut-through to the seven others,
// whose readers wait for the same writer and so read each link entry and
// first word together. The seven other receive ports take 300-byte frames
// for the same transmit ports, with SFDs on one cycle, so that their writers
// leave their cells, ask for next cells and write their entries in the same
// cycles. Their frames carry a VLAN tag, which puts their lookups 32 cycles
// after the multicast's, so that the multicast is looked up alone and comes
// first at every transmit port. The multicast SFD comes -6 to +6 cycles from
// theirs, and the multicast port goes round all eight.
task run_cutthrough_phase();
  int offsets[4] = '{-6, -2, 2, 6};
  bit [47:0] group[8];
  realtime start;
  realtime sfd_offset[8];
  int moved;
  int first_record;
  int started;
  real worst;

  watchdog_ns = 12_000_000.0;
  wait_sweep();
  configure_stations();
  for (int p = 0; p < 8; p++) begin
    group[p] = {8'h03, 8'h4B, 8'h46, 8'(p), 16'h0000};
    add_entry(group[p], 0, 8'hFF & ~8'(1 << p));
  end
  scoreboard.clear_statistics();
  for (int round = 0; round < 32; round++) begin
    moved = round % 8;
    first_record = scoreboard.egress_log.size();
    start = $realtime + 2000.0;
    for (int p = 0; p < 8; p++) begin
      sfd_offset[p] = p == moved ? 10.0 * offsets[round / 8] : 0.0;
      send(p, p == moved ? make_frame(p, group[p], 300, 1'b0, 1, 0) : make_frame(p, station((p + 1 + round / 8) % 8), 300),
           start + 100.0 + sfd_offset[p]);
    end
    settle($sformatf("cut-through phase round %0d", round));
    check_alignment($sformatf("cut-through phase round %0d", round), sfd_offset, 8'hFF);
    started = check_cut_through($sformatf("cut-through phase round %0d", round), 8'(1 << moved), first_record, worst);
    if (started != 7)
      error($sformatf("cut-through phase round %0d: %0d multicast copies sent, expected 7", round, started));
  end
  $display("FIGURE start_after_tag_cycles %0.1f", worst);
  final_checks(8'hFF, 1'b1);
endtask

// Every port, aligned: a frame or fragment of the given length, then two
// 64-byte frames, each after a 96-bit gap and a three-byte preamble, so that
// each SFD comes 126 cycles after the port sees the frame before it stop.
// Untagged fragments of 14 bytes and more are looked up and forwarded as
// errored frames, so that the port writes a reference count and two entries,
// or the last cell's entry, before its frame end. Frames that end one to four
// bytes into a cell still wait for their cell taken ahead and for the entry
// of the cell before. Every transmit port reads a stored 300-byte frame
// from shortly before the frames end, enabled 8 cycles later in each round.
task run_ending_sweep();
  int lengths[20] = '{0, 3, 8, 13, 14, 15, 16, 17, 18, 20, 24, 65, 66, 67, 68, 81, 97, 129, 130, 132};
  kowhai_frame frame;
  realtime start;

  watchdog_ns = 10_000_000.0;
  wait_sweep();
  configure_stations();
  scoreboard.clear_statistics();
  foreach (lengths[i]) begin
    write_register(PORT_ENABLE, 32'h0000_00FF);
    for (int p = 0; p < 8; p++)
      send(p, make_frame(p, station((p + 3) % 8), 300, 1'b1, 10, 0));
    for (int p = 0; p < 8; p++)
      wait_port_idle(p);

    start = $realtime + 8000.0;
    for (int p = 0; p < 8; p++) begin
      if (lengths[i] < 64) begin
        frame = make_frame(p, station((p + 1) % 8), 64, 1'b0, 1, 0);
        frame.truncate_at = lengths[i];
      end else
        frame = make_frame(p, station((p + 1) % 8), lengths[i], 1'b0, 1, 0);
      frame.preamble_bytes = 3;
      frame.build();
      send(p, frame, start);
      repeat (2) begin
        frame = make_frame(p, station((p + 1) % 8), 64, 1'b1, 10, 6);
        frame.preamble_bytes = 3;
        frame.gap_dibits = 48;
        send(p, frame);
      end
    end
    #(start - $realtime - 6500.0 + 80.0 * (i % 16) + 80.0 * lengths[i]);
    write_register(PORT_ENABLE, 32'h0000_FFFF);
    settle($sformatf("ending sweep, %0d bytes", lengths[i]));
    check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after %0d bytes", lengths[i]));
  end
  final_checks(8'hFF, 1'b1);
endtask

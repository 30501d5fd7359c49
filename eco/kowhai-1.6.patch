diff --git a/doc/interface.rst b/doc/interface.rst
index d055131..5275a77 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -383,12 +383,14 @@ pps         11    W1C     0      the time of day rolled over into a new second
 IRQ_ENABLE, 0x0003
 ~~~~~~~~~~~~~~~~~~
 
-======  ====  ======  =====  ===================================================
-Field   Bits  Access  Reset  Meaning
-======  ====  ======  =====  ===================================================
-enable  11:0  RW      0      ``irq`` is the registered OR of IRQ_STATUS AND
-                             IRQ_ENABLE
-======  ====  ======  =====  ===================================================
+==========  ====  ======  =====  ===============================================
+Field       Bits  Access  Reset  Meaning
+==========  ====  ======  =====  ===============================================
+enable      11:0  RW      0      the interrupt is the registered OR of
+                                 IRQ_STATUS AND IRQ_ENABLE
+active_low  31    RW      0      ``irq`` is low while the interrupt is asserted
+                                 (release 1.6 and later)
+==========  ====  ======  =====  ===============================================
 
 PORT_ENABLE, 0x0004
 ~~~~~~~~~~~~~~~~~~~
@@ -799,9 +801,27 @@ every rollover into a new second, but not by a load.
 Interrupts
 ----------
 
-``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, one core
-cycle after the status changes. Status bits are cleared by writing ones to
-them.
+The interrupt is asserted while any bit of IRQ_STATUS AND IRQ_ENABLE is set,
+one core cycle after the status changes. Status bits are cleared by writing
+ones to them. ``irq`` is a level, high while the interrupt is asserted, or
+low while it is asserted with IRQ_ENABLE.active_low set, and the host must
+take it level-sensitive. A write that sets active_low and enables a pending
+status bit at once leaves the pin low, where it was, so an edge-triggered
+input would miss that interrupt. The polarity is
+applied ahead of the ``irq`` register, so the pin stays a register output. A
+write of IRQ_ENABLE loads the bit on the next core edge, and the pin follows
+one core cycle later, together with a change of the enable bits in the same
+write.
+
+Reset clears active_low, and ``irq`` is low from reset until the interrupt
+is asserted or a write sets the bit. A board that takes the interrupt active
+low therefore sees it asserted from reset, and its host must mask the input
+until it has written IRQ_ENABLE with active_low set. Bits 30:12 must be
+written as 0. Releases 1.5 and earlier read bit 31 as 0 and ignore a write of
+it, so a driver of those releases that writes ones to the whole register
+inverts the pin of release 1.6, and must be changed. CHIP_ID is the same in
+both releases, so a driver tells them apart by writing IRQ_ENABLE with
+active_low set, with its interrupt input masked, and reading the bit back.
 
 MDIO
 ----
diff --git a/rtl/frame_reader.sv b/rtl/frame_reader.sv
index c664350..de03698 100644
--- a/rtl/frame_reader.sv
+++ b/rtl/frame_reader.sv
@@ -428,4 +428,52 @@ module frame_reader
     assign buffer_error[entry] = entry_stored[35];
   end
 
+  // link memory needs
+  localparam int FIRST_WORD_TIME = 57;
+  localparam int CUT_THROUGH_TIME = 43;
+
+  // HELD(x, n) gives x set in this cycle and in each of the n cycles before
+  // it, for n from 16 to 127. It is made of eight 16-cycle windows, the last
+  // moved back to end at n, to keep the sampled values to a few hundred bits.
+`define HOLD2(x) ((x) & $past(x))
+`define HOLD4(x) (`HOLD2(x) & $past(`HOLD2(x), 2))
+`define HOLD8(x) (`HOLD4(x) & $past(`HOLD4(x), 4))
+`define HOLD16(x) (`HOLD8(x) & $past(`HOLD8(x), 8))
+`define PIECE(x, d, n) $past(`HOLD16(x), (d) < (n) - 15 ? (d) : (n) - 15)
+`define HELD(x, n) (`HOLD16(x) & `PIECE(x, 16, n) & `PIECE(x, 32, n) & `PIECE(x, 48, n) & `PIECE(x, 64, n) \
+                    & `PIECE(x, 80, n) & `PIECE(x, 96, n) & `PIECE(x, 112, n))
+
+  // A stored frame's link read is asked for from the cycle after the start
+  // and its first word 3 cycles after the link read's grant, so the word is
+  // granted within the need's waits and 4 more cycles. A link read held back
+  // by the writer ends the window, and the frame is then held to the
+  // cut-through need.
+  let first_pending = (state == LINK && !blocked) || state == LINK_WAIT || state == TRAILER || state == TRAILER_WAIT
+                      || (state == WORDS && data_cell == first_cell && word_index == 3'd0);
+
+  // A cell read cut-through is followed from the cycle the writer's entry
+  // lets its link read go: the link read, 2 cycles of link data, the move
+  // into the cell and its first word. The writer's own wait for the entry is
+  // not seen here. The window ends where the words of the cell before still
+  // fill the buffer, since the transmitter is then not waiting.
+  let on_writer = (state == LINK || state == TRAILER || fetch) && blocked;
+  let cut_pending = ((state == LINK || state == TRAILER) && !blocked) || state == LINK_WAIT || state == TRAILER_WAIT
+                    || (state == WORDS && word_index == word_total && !last_cell && (link_req || ahead_wait || ahead_valid))
+                    || (state == WORDS && word_index == 3'd0 && read_req);
+
+  default clocking @(posedge clk); endclocking
+  default disable iff (rst_n !== 1'b1);
+
+  a_first_word: assert property (!`HELD(first_pending, FIRST_WORD_TIME + 4))
+    else $error("DR-43: first word of a stored frame not granted within %0d cycles of waiting", FIRST_WORD_TIME);
+  a_cut_through: assert property (!($past(on_writer, CUT_THROUGH_TIME + 6) && `HELD(cut_pending, CUT_THROUGH_TIME + 5)))
+    else $error("DR-41: first word of a cell read cut-through not granted within %0d cycles of waiting", CUT_THROUGH_TIME);
+
+`undef HELD
+`undef PIECE
+`undef HOLD16
+`undef HOLD8
+`undef HOLD4
+`undef HOLD2
+
 endmodule
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 3615278..d31b784 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -81,6 +81,7 @@ module regs
 
   logic [11:0] irq_status;
   logic [11:0] irq_enable;
+  logic irq_active_low;
   logic [11:0] irq_set;
   logic [11:0] irq_clear;
   logic [15:0] frer_discards;
@@ -149,7 +150,7 @@ module regs
       4'h0: global_word = CHIP_ID;
       4'h1: global_word = {31'd0, sweep_done};
       4'h2: global_word = {20'd0, irq_status};
-      4'h3: global_word = {20'd0, irq_enable};
+      4'h3: global_word = {irq_active_low, 19'd0, irq_enable};
       4'h4: global_word = {16'd0, tx_enable, rx_enable};
       4'h5: global_word = {30'd0, ring_block_port, ring_block_enable};
       4'h6: global_word = {frer_enable, 19'd0, frer_reset_ms};
@@ -299,7 +300,7 @@ module regs
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= irq_active_low ^ |(irq_status & irq_enable);
     end
   end
 
@@ -342,8 +343,10 @@ module regs
   always_ff @(posedge irq_enable_clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable <= '0;
+      irq_active_low <= 1'b0;
     end else begin
       irq_enable <= req_wdata[11:0];
+      irq_active_low <= req_wdata[31];
     end
   end
 
diff --git a/rtl/rx_port.sv b/rtl/rx_port.sv
index 452b338..2e7443d 100644
--- a/rtl/rx_port.sv
+++ b/rtl/rx_port.sv
@@ -395,4 +395,33 @@ module rx_port
     end
   end
 
+  // link memory need: a standard frame's SFD comes 126 cycles after the stop
+  localparam int ENDING_TIME = 126;
+
+  // HELD(x, n) gives x set in this cycle and in each of the n cycles before
+  // it, for n from 16 to 127, as in the frame reader
+`define HOLD2(x) ((x) & $past(x))
+`define HOLD4(x) (`HOLD2(x) & $past(`HOLD2(x), 2))
+`define HOLD8(x) (`HOLD4(x) & $past(`HOLD4(x), 4))
+`define HOLD16(x) (`HOLD8(x) & $past(`HOLD8(x), 8))
+`define PIECE(x, d, n) $past(`HOLD16(x), (d) < (n) - 15 ? (d) : (n) - 15)
+`define HELD(x, n) (`HOLD16(x) & `PIECE(x, 16, n) & `PIECE(x, 32, n) & `PIECE(x, 48, n) & `PIECE(x, 64, n) \
+                    & `PIECE(x, 80, n) & `PIECE(x, 96, n) & `PIECE(x, 112, n))
+
+  // The check starts after the sweep, as the link controller's do, so that
+  // no sampled value is left from before the reset.
+  default clocking @(posedge clk); endclocking
+  default disable iff (sweep_done !== 1'b1);
+
+  // the port must be able to take a frame again by the SFD's cycle
+  a_ending: assert property (!($past(frame_stop, ENDING_TIME + 1) && `HELD(!can_start, ENDING_TIME)))
+    else $error("DR-44: port not ready for a frame %0d cycles after a frame stop", ENDING_TIME);
+
+`undef HELD
+`undef PIECE
+`undef HOLD16
+`undef HOLD8
+`undef HOLD4
+`undef HOLD2
+
 endmodule
diff --git a/tb/kowhai_model.sv b/tb/kowhai_model.sv
index b78a476..2430b68 100644
--- a/tb/kowhai_model.sv
+++ b/tb/kowhai_model.sv
@@ -145,7 +145,8 @@ class kowhai_model;
     case (address)
       16'h0000: return 32'hFFFF_FFFF;
       16'h0001: return 32'h0000_0001;
-      16'h0002, 16'h0003: return 32'h0000_0FFF;
+      16'h0002: return 32'h0000_0FFF;
+      16'h0003: return 32'h8000_0FFF;
       16'h0004: return 32'h0000_FFFF;
       16'h0005: return 32'h0000_0003;
       16'h0006: return 32'h8000_0FFF;
@@ -232,6 +233,20 @@ class kowhai_model;
     return 32'h0;
   endfunction
 
+  // interrupt pin
+
+  function bit irq_asserted();
+    return |(irq_status & registers[16'h0003][11:0]);
+  endfunction
+
+  function bit irq_active_low();
+    return registers[16'h0003][31];
+  endfunction
+
+  function bit irq_level();
+    return irq_asserted() ^ irq_active_low();
+  endfunction
+
   // configuration fields
 
   function bit [31:0] vlan(int index);
diff --git a/tb/kowhai_runs.svh b/tb/kowhai_runs.svh
index 515dc30..adc9b34 100644
--- a/tb/kowhai_runs.svh
+++ b/tb/kowhai_runs.svh
@@ -173,7 +173,8 @@ task reset_mid_traffic();
 
   wait_sweep();
   configure_stations(1'b0);
-  write_register(IRQ_ENABLE, 32'h0000_0400);
+  write_register(IRQ_ENABLE, 32'h8000_0400);
+  check_irq(1'b1, "active low before a reset");
   for (int p = 0; p < 8; p++)
     repeat (2)
       send(p, make_frame(p, station((p + 1 + $urandom % 7) % 8), 64 + $urandom % 640, 1'b1, 10, $urandom % 8));
@@ -188,9 +189,14 @@ task reset_mid_traffic();
     end
   join
 
+  // the first frames after the reset, at the minimum delay, find active_low
+  // clear and the pin low until it is written
   spi.wait_until(released + 1000.0);
-  check_register(PORT_CFG + 2, "PORT_CFG[2] after an interrupted write");
   check_register(IRQ_ENABLE, "IRQ_ENABLE after reset");
+  write_register(IRQ_ENABLE, 32'h8000_0000);
+  check_register(IRQ_ENABLE, "IRQ_ENABLE written after reset");
+  check_irq(1'b1, "active low written after reset");
+  check_register(PORT_CFG + 2, "PORT_CFG[2] after an interrupted write");
   check_register(MDIO_STATUS, "MDIO_STATUS after reset");
   wait_sweep();
   check_register(FREE_CELLS, "FREE_CELLS after reset");
@@ -319,6 +325,7 @@ task capture_clocks();
   bit [3:0] pins;
 
   scoreboard.reset_active = 1'b1;
+  irq_judged = 1'b0;
   reset_length = 200.0;
   reset_done = 1'b0;
   reset_request = 1'b1;
@@ -384,6 +391,7 @@ task shift_gates();
 
   // held pins of shift: chip select low, MOSI steady, scan_en high
   scoreboard.reset_active = 1'b1;
+  irq_judged = 1'b0;
   spi.held_mosi = 1'b1;
   spi.held = 1'b1;
   scan_en = 1'b1;
@@ -494,7 +502,8 @@ task run_spi();
   // registers of every kind
   check_register(ID, "ID");
   check_register(STATUS, "STATUS");
-  check_read_write(IRQ_ENABLE, 32'h0000_0A5A, "IRQ_ENABLE");
+  check_read_write(IRQ_ENABLE, 32'h8000_0A5A, "IRQ_ENABLE");
+  check_irq(1'b1, "active low after a write of every bit");
   check_read_write(PORT_ENABLE, 32'h0000_C3A5, "PORT_ENABLE");
   check_read_write(RING_CTRL, 32'h0000_0002, "RING_CTRL");
   check_read_write(FRER_CTRL, 32'h0000_0123, "FRER_CTRL");
@@ -788,6 +797,9 @@ task recovery_alias(bit [47:0] other);
     send(7, make_stream_frame(7, 3, s));
     wait_port_idle(7);
   end
+
+  // the first alias asserts the interrupt active high, the second active low
+  write_register(IRQ_ENABLE, 32'h0000_0100);
   for (int s = 1; s <= 3; s++) begin
     kowhai_frame frame = make_stream_frame(0, 3, s);
     frame.destination = other;
@@ -795,14 +807,23 @@ task recovery_alias(bit [47:0] other);
     frame.build();
     send(0, frame);
     wait_port_idle(0);
+    if (s == 1) begin
+      check_irq(1'b1, "alias, active high");
+      write_register(IRQ_ENABLE, 32'h8000_0100);
+      write_register(IRQ_STATUS, 32'h0000_0100);
+      check_irq(1'b1, "alias status cleared, active low");
+    end
     frame = frame.copy();
     send(7, frame);
     wait_port_idle(7);
+    if (s == 1)
+      check_irq(1'b0, "alias, active low");
   end
   settle("aliased streams");
   check_recovery_entry(handle, "after aliased streams");
   check_register(IRQ_STATUS, "IRQ_STATUS after aliases");
   write_register(IRQ_STATUS, 32'h0000_0100);
+  write_register(IRQ_ENABLE, 32'h0000_0000);
 endtask
 
 // the ring block drops unchecked frames at ring B, recovered streams ignore it
@@ -943,6 +964,8 @@ task run_buffer();
   kowhai_frame frame;
   realtime start;
   int target;
+  bit [31:0] free;
+  int starts;
 
   wait_sweep();
   configure_stations();
@@ -966,9 +989,12 @@ task run_buffer();
   wait_cycles(500);
   check_register(IRQ_STATUS, "IRQ_STATUS with quota drops only");
 
-  // every local port stops sending and the buffer runs out: frames are dropped whole, never cut short
+  // every local port stops sending and the buffer runs out: frames are dropped whole, never cut short,
+  // and the first drop asserts the interrupt active high
+  write_register(IRQ_ENABLE, 32'h0000_0200);
   write_register(PORT_ENABLE, 32'h0000_81FF);
   scoreboard.allow_drops = 1'b1;
+  open_irq();
   start = $realtime + 200.0;
   for (int k = 0; k < 3; k++)
     for (int p = 1; p <= 6; p++) begin
@@ -984,8 +1010,29 @@ task run_buffer();
   wait_idle();
   wait_cycles(500);
   model.irq_status[9] = 1'b1;
+  close_irq(1, "admission drops, active high");
   check_register(IRQ_STATUS, "IRQ_STATUS after admission drops");
+
+  // Active low, frames start together on one more port than the free cells
+  // can reserve for, and at least one is dropped.
+  write_register(IRQ_ENABLE, 32'h8000_0200);
+  check_irq(1'b0, "admission drops, active low");
   write_register(IRQ_STATUS, 32'h0000_0200);
+  check_irq(1'b1, "admission status cleared, active low");
+  read_register(FREE_CELLS, free);
+  starts = free / 96 + 1;
+  if (starts > 8)
+    error($sformatf("bench: %0d cells free after congestion, too many to run out", free));
+  open_irq();
+  start = $realtime + 200.0;
+  for (int p = 0; p < starts && p < 8; p++)
+    send(p, make_frame(p, station(p == 7 ? 0 : 7), 100, 1'b1, 10, 2), start);
+  wait_idle();
+  wait_cycles(500);
+  model.irq_status[9] = 1'b1;
+  close_irq(1, $sformatf("%0d frame starts with %0d cells free, active low", starts, free));
+  write_register(IRQ_STATUS, 32'h0000_0200);
+  write_register(IRQ_ENABLE, 32'h0000_0000);
 
   // the local ports start again and port 3 opens its gates
   write_register(PORT_ENABLE, 32'h0000_FFFF);
@@ -1713,6 +1760,110 @@ task run_storm_sweep();
   final_checks(8'hFF, 1'b1);
 endtask
 
+// interrupt pin
+
+int race_rollover[$];
+int race_pulse[$];
+
+// A write of IRQ_ENABLE that turns the polarity, with the rollover into a new
+// second the given number of cycles after a load of TOD_SET_NS one frame
+// before it. The pin holds its level only if both land on one core edge, and
+// shows a pulse as long as the cycles between them otherwise.
+task irq_race(int rollover_cycles);
+  bit [31:0] enable;
+  int pulse;
+
+  // both frames start on one phase of the core clock
+  wait_cycles(20);
+  #(2.5);
+  enable = model.read(IRQ_ENABLE, $realtime) ^ 32'h8000_0000;
+  write_register(TOD_SET_NS, 1_000_000_000 - 10 * rollover_cycles);
+  open_irq();
+  write_register(IRQ_ENABLE, enable);
+  wait_cycles(IRQ_LAG + 2);
+  if (pps !== 1'b1)
+    error($sformatf("bench: no rollover %0d cycles after a load", rollover_cycles));
+  model.irq_status[11] = 1'b1;
+  pulse = irq_open_cycles;
+  close_irq(pulse > 0 ? 2 : 0, $sformatf("rollover %0d cycles after a load", rollover_cycles));
+  $display("irq race: rollover %0d cycles after the load, active_low to %b, pulse of %0d cycles", rollover_cycles,
+           enable[31], pulse);
+  race_rollover.push_back(rollover_cycles);
+  race_pulse.push_back(pulse);
+  write_register(IRQ_STATUS, 32'h0000_0800);
+endtask
+
+// The rollover is moved until it meets the write, then met from both
+// polarities. Every pulse must be as long as the cycles by which the rollover
+// missed the write. The search starts four cycles past the guess, so that no
+// attempt pulses irq for a single cycle, which the slow output check of the
+// timing testbench refuses. TOD_INCR is 10 ns.
+task irq_same_cycle();
+  int guess;
+  int first;
+  int met;
+  int expected;
+
+  write_register(IRQ_ENABLE, 32'h0000_0800);
+
+  // back-to-back frames: chip select high, lead and 64 SCLK periods
+  guess = int'((100.0 + spi.lead + 128 * spi.half_period) / period);
+  first = guess + 4;
+  irq_race(first);
+  met = first - race_pulse[0];
+  irq_race(met);
+  if (race_pulse[1] != 0) begin
+    met = first + race_pulse[0];
+    irq_race(met);
+  end
+  irq_race(met);
+
+  foreach (race_pulse[i]) begin
+    expected = race_rollover[i] > met ? race_rollover[i] - met : met - race_rollover[i];
+    if (race_pulse[i] != expected)
+      error($sformatf("irq pulsed for %0d cycles with the rollover %0d cycles after the load, expected %0d",
+                      race_pulse[i], race_rollover[i], expected));
+  end
+  write_register(IRQ_ENABLE, 32'h0000_0000);
+endtask
+
+// Each port in turn ends a PTP frame with only its own status bit enabled,
+// once with each polarity. The next bit is enabled before the next frame ends,
+// so that every frame end moves the pin. Port 5 floods its frame.
+task ptp_interrupts();
+  kowhai_frame frame;
+  realtime start;
+  int limit;
+
+  for (int low = 0; low < 2; low++) begin
+    write_register(IRQ_STATUS, 32'h0000_00FF);
+    write_register(IRQ_ENABLE, {low[0], 31'h0000_0001});
+    start = $realtime + 1000.0;
+    for (int p = 0; p < 8; p++) begin
+      frame = make_frame(p, station(p == 5 ? 4 : 5), 64, 1'b0, 1, 0);
+      frame.ether_type = 16'h88F7;
+      frame.build();
+      send(p, frame, start + 6000.0 * p);
+    end
+    for (int p = 0; p < 7; p++) begin
+      limit = 2000;
+      while (!model.irq_status[p] && limit > 0) begin
+        @(posedge clk);
+        limit--;
+      end
+      if (!model.irq_status[p])
+        error($sformatf("bench: the PTP frame of port %0d did not end", p));
+      write_register(IRQ_ENABLE, {low[0], 19'd0, 12'(1 << (p + 1))});
+      if (model.irq_status[p + 1])
+        error($sformatf("bench: the PTP frame of port %0d ended before its bit was enabled", p + 1));
+    end
+    wait_port_idle(7);
+    check_irq(!low, $sformatf("PTP frame on port 7, active %s", low ? "low" : "high"));
+  end
+  write_register(IRQ_STATUS, 32'h0000_00FF);
+  write_register(IRQ_ENABLE, 32'h0000_0000);
+endtask
+
 task run_management();
   bit [31:0] value;
   bit [31:0] later;
@@ -1726,7 +1877,15 @@ task run_management();
   set_vlan(0, 1, 8'hFF);
   add_entry(station(5), 0, 8'b0010_0000);
 
-  // MDIO write, then a read with a second command ignored while busy
+  // active low with nothing pending
+  check_register(IRQ_ENABLE, "IRQ_ENABLE at reset");
+  write_register(IRQ_ENABLE, 32'h8000_0400);
+  check_register(IRQ_ENABLE, "IRQ_ENABLE active low");
+  check_irq(1'b1, "active low without status");
+
+  // MDIO write, then a read with a second command ignored while busy; the end
+  // of each frame asserts the interrupt, active low, then active high
+  open_irq();
   write_register(MDIO_CMD, {2'b01, 5'd3, 5'd9, 4'b0000, 16'h1234});
   read_register(MDIO_STATUS, value);
   if (!value[31])
@@ -1736,13 +1895,20 @@ task run_management();
     error($sformatf("MDIO write: the PHY saw %0d writes, register 9 = 0x%04x", management_phy.writes,
                     management_phy.registers[9]));
   model.irq_status[10] = 1'b1;
+  close_irq(1, "end of an MDIO write, active low");
   check_register(IRQ_STATUS, "IRQ_STATUS after an MDIO write");
   write_register(IRQ_STATUS, 32'h0000_0400);
+  check_irq(1'b1, "MDIO status cleared, active low");
+  write_register(IRQ_ENABLE, 32'h0000_0400);
+  check_irq(1'b0, "active high without status");
 
   management_phy.registers[2] = 16'hABCD;
+  open_irq();
   write_register(MDIO_CMD, {2'b10, 5'd3, 5'd2, 4'b0000, 16'h0000});
   write_register(MDIO_CMD, {2'b01, 5'd3, 5'd5, 4'b0000, 16'h5555});
   #(30_000.0);
+  model.irq_status[10] = 1'b1;
+  close_irq(1, "end of an MDIO read, active high");
   read_register(MDIO_STATUS, value);
   if (value != 32'h0000_ABCD || management_phy.writes != 1 || management_phy.reads != 1)
     error($sformatf("MDIO read: MDIO_STATUS 0x%08x, PHY writes %0d, reads %0d", value, management_phy.writes,
@@ -1755,20 +1921,23 @@ task run_management();
   if (value != 32'h0000_FFFF)
     error($sformatf("MDIO read of an absent PHY: MDIO_STATUS 0x%08x", value));
 
-  // interrupt pin follows status and enable
-  model.irq_status[10] = 1'b1;
+  // interrupt pin follows status, enable and polarity, turned while the status
+  // is pending; a write that turns both keeps the pin where it is
   check_register(IRQ_STATUS, "IRQ_STATUS after MDIO reads");
-  if (irq !== 1'b0)
-    error("irq is high with IRQ_ENABLE clear");
+  write_register(IRQ_ENABLE, 32'h8000_0400);
+  check_irq(1'b0, "active low written while pending");
+  write_register(IRQ_ENABLE, 32'h0000_0000);
+  check_irq(1'b0, "enable and active low cleared in one write");
+  write_register(IRQ_ENABLE, 32'h8000_0400);
+  check_irq(1'b0, "enable and active low set in one write");
+  write_register(IRQ_ENABLE, 32'h8000_0000);
+  check_irq(1'b1, "active low with the pending bit disabled");
+  write_register(IRQ_ENABLE, 32'h0000_0000);
+  check_irq(1'b0, "IRQ_ENABLE clear while pending");
   write_register(IRQ_ENABLE, 32'h0000_0400);
-  wait_cycles(3);
-  if (irq !== 1'b1)
-    error("irq is low with an enabled status bit set");
+  check_irq(1'b1, "active high written while pending");
   write_register(IRQ_STATUS, 32'h0000_0400);
-  wait_cycles(3);
-  if (irq !== 1'b0)
-    error("irq stays high after its status bit was cleared");
-  model.irq_status[10] = 1'b0;
+  check_irq(1'b0, "status bit cleared, active high");
 
   // time of day: load, read back, and the rate of TOD_INCR
   write_register(TOD_SET_SEC, 100);
@@ -1790,7 +1959,9 @@ task run_management();
   if (later - value < expected_ns - 400.0 || later - value > expected_ns + 400.0)
     error($sformatf("TOD_NS advanced %0d ns at 20 ns per cycle, expected about %0.0f", later - value, expected_ns));
 
-  // pps: high for the first millisecond of each second, at 250 ns per cycle
+  // pps: high for the first millisecond of each second, at 250 ns per cycle;
+  // the rollover asserts the interrupt active low
+  write_register(IRQ_ENABLE, 32'h8000_0800);
   write_register(TOD_INCR, 250);
   write_register(TOD_SET_SEC, 7);
   write_register(TOD_SET_NS, 999_900_000);
@@ -1798,13 +1969,14 @@ task run_management();
     error("pps is high late in a second");
   @(posedge pps);
   anchor = $realtime;
+  model.irq_status[11] = 1'b1;
   @(negedge pps);
   if (($realtime - anchor) / period < 3995.0 || ($realtime - anchor) / period > 4005.0)
     error($sformatf("pps was high for %0.0f cycles, expected 4,000", ($realtime - anchor) / period));
-  model.irq_status[11] = 1'b1;
+  check_irq(1'b0, "second rollover, active low");
   check_register(IRQ_STATUS, "IRQ_STATUS after a second rollover");
   write_register(IRQ_STATUS, 32'h0000_0800);
-  model.irq_status[11] = 1'b0;
+  check_irq(1'b1, "rollover status cleared, active low");
 
   // a load into a new second raises pps but sets no rollover status
   write_register(TOD_SET_SEC, 9);
@@ -1814,13 +1986,16 @@ task run_management();
     error("pps is low at the start of a loaded second");
   check_register(IRQ_STATUS, "IRQ_STATUS after a load into a new second");
 
-  // PTP stamps at the SFD, kept only for frames without error
+  // PTP stamps at the SFD, kept only for frames without error; the rollover
+  // before them asserts the interrupt active high
+  write_register(IRQ_ENABLE, 32'h0000_0800);
   write_register(TOD_INCR, 10);
   write_register(TOD_SET_SEC, 11);
   write_register(TOD_SET_NS, 999_990_000);
   @(posedge pps);
   anchor = $realtime;
   model.irq_status[11] = 1'b1;
+  check_irq(1'b1, "second rollover, active high");
   write_register(IRQ_STATUS, 32'h0000_0800);
   frame = make_frame(2, station(5), 90, 1'b0, 1, 0);
   frame.ether_type = 16'h88F7;
@@ -1852,6 +2027,9 @@ task run_management();
   read_register(PORT_BLOCK + 16 * 2 + 5, later);
   if (later != value)
     error("an errored PTP frame replaced the stamp");
+
+  irq_same_cycle();
+  ptp_interrupts();
   final_checks(8'h00, 1'b0);
 endtask
 
diff --git a/tb/kowhai_tb.sv b/tb/kowhai_tb.sv
index 3fc15c6..0880a52 100644
--- a/tb/kowhai_tb.sv
+++ b/tb/kowhai_tb.sv
@@ -176,6 +176,83 @@ module kowhai_tb;
   bit          sweeping;
   realtime     watchdog_ns = 4_000_000.0;
 
+  // interrupt pin against the model
+  // The pin is sampled on each core edge, before the edge moves it. A write
+  // reaches the core up to 0.4 us after its last SCLK edge, but the model takes
+  // it when chip select rises 40 ns after that edge, so the pin may follow the
+  // model by the 0.4 us and the irq register, and lead it by a few cycles.
+  localparam int IRQ_LEAD = 8;
+  localparam int IRQ_LAG = 42;
+
+  bit      irq_judged = 1'b0;
+  bit      irq_synced = 1'b0;
+  bit      irq_apart = 1'b0;
+  bit      irq_pin_first;
+  bit      irq_reported;
+  longint  irq_apart_from;
+  logic    irq_last;
+  bit      irq_model_last;
+  longint  irq_compared = 0;
+  int      irq_changes = 0;
+
+  // while an event that the model cannot time is pending, the pin is counted instead
+  bit      irq_open = 1'b0;
+  logic    irq_open_level;
+  int      irq_open_changes = 0;
+  int      irq_open_cycles = 0;
+
+  always @(posedge clk) begin : irq_check
+    bit expected;
+    bit pin_moved;
+    bit model_moved;
+
+    if (!irq_judged || rst_n !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0) begin
+      irq_synced = 1'b0;
+    end else if ($isunknown(irq)) begin
+      if (irq_synced)
+        scoreboard.error("irq is unknown");
+      irq_synced = 1'b0;
+    end else begin
+      expected = model.irq_level();
+      pin_moved = irq_synced && irq != irq_last;
+      model_moved = irq_synced && expected != irq_model_last;
+      irq_compared++;
+      irq_changes += pin_moved;
+      if (irq_open) begin
+        irq_open_changes += pin_moved;
+        irq_open_cycles += irq != irq_open_level;
+        irq_apart = 1'b0;
+      end else if (!irq_synced) begin
+        irq_apart = irq != expected;
+        irq_pin_first = 1'b0;
+        irq_apart_from = cycle;
+        irq_reported = irq_apart;
+        if (irq_apart)
+          scoreboard.error($sformatf("irq is %b, the model expects %b", irq, expected));
+      end else if (!irq_apart) begin
+        irq_apart = irq != expected;
+        irq_pin_first = pin_moved && !model_moved;
+        irq_apart_from = cycle;
+        irq_reported = 1'b0;
+      end else if (irq == expected) begin
+        if (irq_pin_first && !model_moved)
+          scoreboard.error($sformatf("irq pulsed to %b for %0d cycles with no change in the model", !irq,
+                                     cycle - irq_apart_from));
+        else if (!irq_pin_first && !pin_moved)
+          scoreboard.error($sformatf("irq stayed %b through a pulse of %0d cycles in the model", irq,
+                                     cycle - irq_apart_from));
+        irq_apart = 1'b0;
+      end else if (!irq_reported && cycle - irq_apart_from > (irq_pin_first ? IRQ_LEAD : IRQ_LAG)) begin
+        scoreboard.error($sformatf("irq is %b for %0d cycles, the model expects %b", irq, cycle - irq_apart_from,
+                                   expected));
+        irq_reported = 1'b1;
+      end
+      irq_synced = 1'b1;
+      irq_last = irq;
+      irq_model_last = expected;
+    end
+  end
+
   // the procedures are class methods, so that each is compiled once
   class kowhai_bench;
 
@@ -279,6 +356,8 @@ module kowhai_tb;
       int edges;
 
       scoreboard.reset_active = 1'b1;
+      irq_judged = 1'b0;
+      irq_open = 1'b0;
       reset_length = low_time;
       reset_done = 1'b0;
       reset_request = 1'b1;
@@ -288,6 +367,7 @@ module kowhai_tb;
       released = $realtime;
       sweeping = 1'b1;
       model.reset(released + 2 * period);
+      irq_judged = 1'b1;
       scoreboard.flush();
       flush_phys();
 
@@ -305,6 +385,32 @@ module kowhai_tb;
       scoreboard.reset_active = 1'b0;
     endtask
 
+    // interrupt pin
+
+    // after the lag of a write, the pin against the level that the case expects
+    task check_irq(bit level, string name);
+      wait_cycles(IRQ_LAG + 2);
+      if (model.irq_level() != level)
+        error($sformatf("bench: %s: the model expects irq %b", name, model.irq_level()));
+      if (irq !== level)
+        error($sformatf("%s: irq is %b, expected %b", name, irq, level));
+    endtask
+
+    function void open_irq();
+      irq_open_level = irq;
+      irq_open_changes = 0;
+      irq_open_cycles = 0;
+      irq_open = 1'b1;
+    endfunction
+
+    // the model has taken the event, and the pin must have moved as often as given
+    function void close_irq(int changes, string name);
+      irq_open = 1'b0;
+      irq_synced = 1'b0;
+      if (irq_open_changes != changes)
+        error($sformatf("%s: irq changed %0d times, expected %0d", name, irq_open_changes, changes));
+    endfunction
+
     // SPI access
 
     task spi_frame(bit [7:0] command, int address, bit [31:0] data, output bit [7:0] status,
@@ -587,6 +693,7 @@ module kowhai_tb;
     endcase
 
     report_link_waits();
+    $display("IRQ compared with the model in %0d cycles, %0d changes", irq_compared, irq_changes);
     if (scoreboard.errors == 0)
       $display("BENCH PASS");
     else begin
diff --git a/tests/four_state/kowhai_chip_four_state_tb.sv b/tests/four_state/kowhai_chip_four_state_tb.sv
index cd712d0..9f705b2 100644
--- a/tests/four_state/kowhai_chip_four_state_tb.sv
+++ b/tests/four_state/kowhai_chip_four_state_tb.sv
@@ -6,6 +6,7 @@ module kowhai_chip_four_state_tb;
   localparam int RESET_CYCLES = 30;
   localparam int SETTLE_CYCLES = 20;
   localparam int CHECK_CYCLES = 3000;
+  localparam logic [15:0] IRQ_ENABLE = 16'h0003;
 
   logic clk = 1'b0;
   logic rst_n;
@@ -23,6 +24,10 @@ module kowhai_chip_four_state_tb;
   wire spi_miso;
   wire irq;
   wire pps;
+  logic spi_sclk = 1'b0;
+  logic spi_cs_n = 1'b1;
+  logic spi_mosi = 1'b0;
+  bit checking = 1'b0;
   int errors = 0;
 
   // the PHY side pulls MDIO up
@@ -79,9 +84,9 @@ module kowhai_chip_four_state_tb;
     .rmii_refclk_n6(rmii_refclk_n6),
     .mdc(mdc),
     .mdio(mdio),
-    .spi_sclk(1'b0),
-    .spi_cs_n(1'b1),
-    .spi_mosi(1'b0),
+    .spi_sclk(spi_sclk),
+    .spi_cs_n(spi_cs_n),
+    .spi_mosi(spi_mosi),
     .spi_miso(spi_miso),
     .irq(irq),
     .pps(pps)
@@ -106,19 +111,34 @@ module kowhai_chip_four_state_tb;
     end
   endtask
 
-  initial begin
-    $timeformat(-9, 1, " ns", 10);
+  task automatic expect_irq(input logic level, input string name);
+    if (irq !== level) begin
+      errors++;
+      $error("irq is %b %s, expected %b", irq, name, level);
+    end
+  endtask
 
-    // rst_n starts unknown and then falls, so every asynchronous reset sees an edge
-    #1ns;
-    rst_n = 1'b0;
-    repeat (RESET_CYCLES) @(posedge clk);
-    rst_n = 1'b1;
-    repeat (SETTLE_CYCLES) @(posedge clk);
+  // one write frame at 12.5 MHz, MOSI changed after rising SCLK edges
+  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
+    logic [63:0] bits;
+
+    bits = {8'h80, address, 8'h00, data};
+    spi_cs_n = 1'b0;
+    #40ns;
+    for (int k = 63; k >= 0; k--) begin
+      spi_sclk = 1'b1;
+      spi_mosi = bits[k];
+      #40ns;
+      spi_sclk = 1'b0;
+      #40ns;
+    end
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+  endtask
 
-    // control outputs, sampled between core edges
-    repeat (CHECK_CYCLES) begin
-      @(negedge clk);
+  // control outputs, sampled between core edges
+  always @(negedge clk) begin
+    if (checking) begin
       check("irq", irq);
       check("pps", pps);
       check("spi_miso", spi_miso);
@@ -133,11 +153,35 @@ module kowhai_chip_four_state_tb;
         check($sformatf("rmii%0d_tx_en", port), tx_en[port]);
       end
     end
+  end
+
+  initial begin
+    $timeformat(-9, 1, " ns", 10);
+
+    // rst_n starts unknown and then falls, so every asynchronous reset sees an edge
+    #1ns;
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+
+    // IRQ_ENABLE.active_low from reset, then set, then clear again
+    checking = 1'b1;
+    repeat (CHECK_CYCLES) @(negedge clk);
+    expect_irq(1'b0, "after reset");
+    spi_write(IRQ_ENABLE, 32'h8000_0000);
+    repeat (CHECK_CYCLES) @(negedge clk);
+    expect_irq(1'b1, "with active_low set");
+    spi_write(IRQ_ENABLE, 32'h0000_0000);
+    repeat (CHECK_CYCLES) @(negedge clk);
+    expect_irq(1'b0, "with active_low cleared");
+    checking = 1'b0;
 
     if (errors == 0) begin
-      $display("FOUR STATE PASS: no unknown control output for %0d cycles after reset", CHECK_CYCLES);
+      $display("FOUR STATE PASS: no unknown control output for %0d cycles after reset, with active_low clear, set and clear",
+               3 * CHECK_CYCLES);
     end else begin
-      $display("FOUR STATE FAIL: %0d unknown samples", errors);
+      $display("FOUR STATE FAIL: %0d unknown samples or wrong irq levels", errors);
       $fatal(1);
     end
     $finish;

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

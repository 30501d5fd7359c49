diff --git a/design.json b/design.json
index 679cf44..5560209 100644
--- a/design.json
+++ b/design.json
@@ -101,7 +101,8 @@
       "+test=management",
       "+test=fragment_race",
       "+test=underrun",
-      "+test=release_wait"
+      "+test=release_wait",
+      "+test=fragment_storm"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 23c9c2a..34fbb08 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -605,6 +605,25 @@ longer than 1,536 bytes (destination address to FCS) are errored, and longer
 ones are truncated at 1,536 bytes. Frames are forwarded unmodified, FCS
 included.
 
+A port takes up a frame only if its SFD comes 64 dibits (1.28 us) or more
+after the SFD of the last frame that it took up. A frame whose SFD comes
+earlier is refused before it takes a cell, and so is a frame whose SFD comes
+while the port is still ending its previous frame, that is, until that frame's
+cells are handed on or returned and its counters are updated. A refused frame
+is counted in RX_FRAMES and RX_DROPS, and in RX_CRC_ERRORS if it is errored,
+but IRQ_STATUS bit 9 is not set, and it does not restart the interval. A frame
+that is taken up and then cannot reserve its cells (Buffer and queues) does
+restart it. Standard traffic never meets this rule, because a frame of 64 bytes
+or more, or a fragment followed by a 96-bit gap and a preamble of three bytes
+or more, puts the next SFD at least 64 dibits later. After a reset the first
+frame is taken up as soon as the initialization sweep has finished.
+
+Fragments of any length, with any gap and any preamble that the receiver
+accepts (down to one 01 dibit before the SFD), are errored frames. One that
+ends before its lookup is dropped, and a longer one is handled like any other
+errored frame (Transmit). No fragment damages a frame of another port, or
+leaves a cell taken or reserved.
+
 The parser reads the destination address from bytes 0 to 5 and the EtherType
 at byte 12, all in network byte order.
 
@@ -820,8 +839,12 @@ Where requests meet on one address or resource, the outcome is as follows.
    * - Receive writers, frame readers, free list and reference counts on the
        banks and the link memory
      - One access per cycle on each memory, order free. A frame reader reads a
-       word only after its receive port has written it. No requester waits long
-       enough to lose a byte at line rate on every port.
+       word only after its receive port has written it. No receive port waits
+       long enough to lose a byte at line rate, whatever the other ports
+       receive, and every request of a frame reader is served within a
+       bounded time. A frame start's first cell is decided before frame ends
+       and releases of the same cycle, so a frame that finds too few cells is
+       refused even if a frame end in that cycle returns enough.
    * - Gate list fetch and SPI write on one entry
      - Order free. The port uses the old or the new word.
    * - SPI write and hardware event on one register (W1C status, counters)
diff --git a/doc/plan.rst b/doc/plan.rst
index 5d13509..38db161 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -152,6 +152,163 @@ pin fed straight from a register needs about 0.6 ns more, one delay cell
 um2 or 1.5% of the cell area. With the inter-group paths in capture mode the
 hold buffers are estimated at 3% of the cell area against the 8% limit.
 
+Link memory service
+-------------------
+
+The link memory holds the free list, the next-cell links and the reference
+counts. One free list operation runs at a time:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 14 56
+
+   * - Operation
+     - Cycles
+     - Link memory use
+   * - cell allocation
+     - 3
+     - reads the head's link in the first cycle, takes the new head in the
+       third and grants the cell then
+   * - refusal for lack of cells
+     - 1
+     - none
+   * - frame end
+     - 1
+     - one write (the cell taken ahead, or a dropped frame's chain) or none
+   * - single cell release
+     - 1
+     - one write
+   * - reference count release
+     - 3
+     - reads the count, writes it back two cycles later (or the chain when
+       it reaches zero)
+
+Plain accesses take the memory in the cycles that the free list leaves. A
+writer's link entries (the next cell of a cell it has left, a frame's last
+cell, its reference count) go ahead of the frame readers' link reads, and each
+kind is round robin among its 8 ports.
+
+A writer raises at most one allocation or frame end at a time. It raises its
+frame end only when no allocation of its own is pending and its last link
+entry is written, and the frame end returns the cell taken ahead. A frame
+refused at its start raises nothing more. A frame reader reads each cell's link
+entry, which names the next cell, before the cell's words, and a unicast reader
+releases the cell after its last word. A reader of a frame with several queues
+releases nothing until FINISH.
+
+Deadlines of a receive port. Cycle 0 is the cycle in which the SFD is taken,
+and the first cell request is raised in cycle 1. Byte k arrives in cycle 8k, so
+word 0 is complete in cycle 32 and byte 5 overwrites lane 0 at the end of cycle
+40. The bank write arbiter serves a word within 8 cycles, and the writer asks
+for it in the cycle after the grant. The first cell must therefore be granted
+by cycle 32, within 31 cycles of its request. The next cell is requested two
+cycles after the writer enters a cell and must be granted before the byte
+that starts the following cell, 128 cycles after the one that started this
+one. After a first cell granted in cycle 32 that leaves 101 cycles, and 125
+for every later cell. A frame end has no deadline of the writer's own. A reader
+that sends the frame cut-through waits for it at the last cell.
+
+The reservation of 96 cells at the first cell (Interface, Buffer and queues)
+covers every later cell of the frame, so a next cell never meets an empty free
+list. A refusal for lack of cells restarts the frame start holdoff like an
+allocation.
+
+Cause of the storm fault in release 1.2. Frame ends went ahead of all
+allocations, and first cells ahead of next cells. A fragment costs a first
+cell and a frame end, four cycles, and an empty fragment with its preamble cut
+to the SFD can follow the last one every six to eight dibits. Five such ports
+kept the free list busy with first cells and frame ends, and a port receiving
+a long frame waited for its next cell for longer than 101 cycles.
+
+Service order. Operations are chosen by class, each class round robin among
+its ports:
+
+#. first cell allocation, or its refusal for lack of cells
+#. frame end
+#. single cell release of a frame reader
+#. next cell allocation
+#. reference count release of a frame reader
+
+A frame start less than 128 cycles after the port's last frame start that was
+not refused is refused at once, takes no turn and raises nothing more
+(Interface, Receive). One port's first cell operations are therefore at least
+105 cycles apart, since a first cell waits 23 cycles at most, and none of the
+windows below up to the next cell's holds two of them. A port's frame end
+follows its own first cell, so a port has at most two frame ends in such a
+window. A unicast reader releases a cell when it asks for the cell's last word, and
+its two-word buffer lets that happen only when the transmitter has sent the
+cell's second word. Its full cells are therefore released 128 cycles apart, and
+a transmit port has at most two single releases in any of these windows (a
+full cell and a short last cell, or a first cell and an empty trailer cell).
+A writer has at most three link entries in 130 cycles.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 14 14 48
+
+   * - Request
+     - Longest wait
+     - Deadline
+     - Operations that can go ahead
+   * - first cell
+     - 25
+     - 31
+     - the operation in progress (2 cycles), one first cell of each of the
+       other 7 ports (21), and the 2 cycles to the grant
+   * - frame end
+     - 30
+     -
+     - 2, first cells of the other 7 ports (21), their frame ends (7)
+   * - single cell release
+     - 49
+     -
+     - 2, first cells of all 8 receive ports (24), two frame ends of each
+       (16), single releases of the other 7 transmit ports (7)
+   * - next cell
+     - 76
+     - 101
+     - 2, first cells of 7 ports (21), two frame ends of each (14), two
+       single releases of each transmit port (16), next cells of 7 ports
+       (21), and 2 to the grant
+   * - reference count release
+     - 191
+     -
+     - every class above, as often as the holdoff and the cell rates allow
+       in 191 cycles
+   * - writer's link entry
+     - 134
+     - 120
+     - 2, four entries of each other writer (28), and in 182 cycles the free
+       list's own use of the memory: 16 first cells, 24 frame ends, 16 single
+       releases, 24 next cells, 24 cycles of count releases
+   * - reader's link read
+     - 129
+     -
+     - 2, link reads of the other 7 readers, three entries of each writer
+       (24), 16 first cells, 24 frame ends, 16 single releases, 24 next
+       cells, 16 cycles of count releases
+
+Waits are counted from the first cycle of a request to its grant, and for a
+plain access only the cycles in which it is requested. A checker bound to the
+link controller holds every request to its bound, and the holdoff to its rule,
+in every run of the testbench (``make link-checks`` in the patched copy, since
+sign-off's runs take no module bound into the design). Both allocation deadlines
+hold, with 6 and 25 cycles to spare, whatever the other ports receive.
+
+Two needs are not covered by these bounds, and rest on the runs (the storm
+sweep included), in which neither was missed:
+
+- A writer's link entry for a cell is requested when the writer leaves the
+  cell and must be written before it leaves the next one, 128 cycles later.
+  The cell writer holds the request while a word of the next cell waits for
+  its bank, up to 8 cycles in every 32, so 134 requested cycles can take 182.
+  Without that hold, which the entry does not need (the left cell's last word
+  is written by the time the writer leaves it), the bound would be 95.
+- A unicast reader that asks for a single release has its last two words
+  buffered, 64 cycles of bytes, for the release, the next cell's link read and
+  its first word read (up to 15 cycles). The release and the link read can
+  together wait 178 cycles.
+
 Area and die size
 -----------------
 
diff --git a/rtl/link_controller.sv b/rtl/link_controller.sv
index a935902..32e9711 100644
--- a/rtl/link_controller.sv
+++ b/rtl/link_controller.sv
@@ -74,19 +74,36 @@ module link_controller
   logic [6:0] rmw_cells;
   logic rmw_zero;
 
+  localparam int START_HOLDOFF = 128;
+  localparam logic [6:0] HOLDOFF_CYCLES = 7'(START_HOLDOFF - 1);
+
   logic list_free;
   logic [NUM_PORTS-1:0] first_request;
+  logic [NUM_PORTS-1:0] first_request_seen;
+  logic [NUM_PORTS-1:0] first_new;
+  logic [NUM_PORTS-1:0] first_early;
+  logic [NUM_PORTS-1:0] first_candidate;
+  logic [NUM_PORTS-1:0][6:0] holdoff_count;
   logic [NUM_PORTS-1:0] next_request;
+  logic [NUM_PORTS-1:0] single_request;
+  logic [NUM_PORTS-1:0] count_request;
   logic [NUM_PORTS-1:0] first_grant;
   logic [NUM_PORTS-1:0] next_grant;
-  logic [2*NUM_PORTS-1:0] release_request;
+  logic [NUM_PORTS-1:0] end_choice;
+  logic [NUM_PORTS-1:0] single_choice;
+  logic [NUM_PORTS-1:0] count_choice;
   logic [2*NUM_PORTS-1:0] release_choice;
   logic [2*NUM_PORTS-1:0] plain_request;
   logic [2*NUM_PORTS-1:0] plain_choice;
+  logic [NUM_PORTS-1:0] entry_choice;
+  logic [NUM_PORTS-1:0] read_choice;
+  logic entry_waiting;
   logic start_first;
   logic start_next;
+  logic start_end;
+  logic start_single;
+  logic start_count;
   logic start_release;
-  logic end_waiting;
   logic phase_write;
   logic list_port;
   logic plain_allowed;
@@ -108,31 +125,62 @@ module link_controller
   assign list_free = list_phase == LIST_IDLE && sweep_done;
   assign first_request = alloc_req & alloc_first;
   assign next_request = alloc_req & ~alloc_first;
-  assign end_waiting = |end_req;
-  assign release_request = end_waiting ? {{NUM_PORTS{1'b0}}, end_req} : {release_req, end_req};
+  assign single_request = release_req & ~release_count;
+  assign count_request = release_req & release_count;
+
+  // A port's frame start less than START_HOLDOFF cycles after its last
+  // accepted one is refused at once, outside the free list's turn. This
+  // bounds the first cell allocations and frame ends that any traffic can
+  // put ahead of the other requests.
+  assign first_new = first_request & ~first_request_seen;
+  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_holdoff
+    assign first_early[port] = first_new[port] && holdoff_count[port] != 7'd0;
+  end
+  assign first_candidate = first_request & ~first_early;
+
+  // free list operations, one at a time, in the order of their deadlines:
+  // first cells, frame ends, single cell releases, next cells, then
+  // reference count releases, each class in turn among its ports
+  assign start_first = list_free && |first_candidate;
+  assign start_end = list_free && !(|first_candidate) && |end_req;
+  assign start_single = list_free && !(|first_candidate) && !(|end_req) && |single_request;
+  assign start_next = list_free && !(|first_candidate) && !(|end_req) && !(|single_request) && |next_request;
+  assign start_count = list_free && !(|first_candidate) && !(|end_req) && !(|single_request) && !(|next_request)
+                       && |count_request;
+  assign start_release = start_end || start_single || start_count;
+  assign release_choice = start_end ? {{NUM_PORTS{1'b0}}, end_choice}
+                        : start_single ? {single_choice, {NUM_PORTS{1'b0}}}
+                        : start_count ? {count_choice, {NUM_PORTS{1'b0}}}
+                        : '0;
   assign plain_request = {tx_link_req, rx_link_req};
 
-  // free list operations, one at a time: a pop reads the head's link and
-  // takes the new head two cycles later, a reference count update reads,
-  // decrements and writes back with the list held, so nothing interleaves
-  // A receive port's frame end goes ahead of every allocation, since its
-  // last cell stays closed to the frame readers until then, and a reader
-  // sending that frame cut-through would otherwise run out of bytes behind
-  // the allocations of seven ports starting frames.
-  assign start_first = list_free && !end_waiting && |first_request;
-  assign start_next = list_free && !end_waiting && !(|first_request) && |next_request;
-  assign start_release = list_free && (end_waiting || (!(|first_request) && !(|next_request) && |release_request));
   assign phase_write = list_phase == LIST_DATA && list_rmw;
   assign rmw_zero = link_rdata[15:12] == 4'd1;
 
   round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_first_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(first_request),
+    .request(first_candidate),
     .advance(start_first),
     .grant(first_grant)
   );
 
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_end_arbiter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .request(end_req),
+    .advance(start_end),
+    .grant(end_choice)
+  );
+
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_single_arbiter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .request(single_request),
+    .advance(start_single),
+    .grant(single_choice)
+  );
+
   round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_next_arbiter (
     .clk(clk),
     .rst_n(rst_n),
@@ -141,22 +189,36 @@ module link_controller
     .grant(next_grant)
   );
 
-  round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_release_arbiter (
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_count_arbiter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .request(count_request),
+    .advance(start_count),
+    .grant(count_choice)
+  );
+
+  // A writer's link entry must be written before the writer leaves its next
+  // cell, so plain writes go ahead of the frame readers' link reads.
+  assign entry_waiting = |rx_link_req;
+
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_entry_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(release_request),
-    .advance(start_release),
-    .grant(release_choice)
+    .request(rx_link_req),
+    .advance(plain_allowed && entry_waiting),
+    .grant(entry_choice)
   );
 
-  round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_plain_arbiter (
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_link_read_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(plain_request),
-    .advance(plain_allowed),
-    .grant(plain_choice)
+    .request(tx_link_req),
+    .advance(plain_allowed && !entry_waiting),
+    .grant(read_choice)
   );
 
+  assign plain_choice = entry_waiting ? {{NUM_PORTS{1'b0}}, entry_choice} : {read_choice, {NUM_PORTS{1'b0}}};
+
   // fields of the chosen release
   always_comb begin
     choice_is_end = |release_choice[NUM_PORTS-1:0];
@@ -253,7 +315,7 @@ module link_controller
   // allocation results
   assign alloc_grant = list_phase == LIST_DATA && !list_rmw ? pop_port : '0;
   assign alloc_cell = pop_cell;
-  assign alloc_deny = start_first && !reserve_ok ? first_grant : '0;
+  assign alloc_deny = (start_first && !reserve_ok ? first_grant : '0) | first_early;
   assign release_grant = start_release ? release_choice[2*NUM_PORTS-1:NUM_PORTS] : '0;
   assign end_grant = start_release ? release_choice[NUM_PORTS-1:0] : '0;
 
@@ -266,6 +328,23 @@ module link_controller
   assign give_back = start_release && choice_is_end;
   assign give_back_cells = choice_unused;
 
+  // frame start holdoff
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_request_seen <= '0;
+      holdoff_count <= '0;
+    end else begin
+      first_request_seen <= first_request & ~first_early;
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        if (first_new[port] && !first_early[port]) begin
+          holdoff_count[port] <= HOLDOFF_CYCLES;
+        end else if (holdoff_count[port] != 7'd0) begin
+          holdoff_count[port] <= holdoff_count[port] - 7'd1;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sweep_count <= '0;
diff --git a/rtl/rx_port.sv b/rtl/rx_port.sv
index 27bed01..9138507 100644
--- a/rtl/rx_port.sv
+++ b/rtl/rx_port.sv
@@ -123,6 +123,10 @@ module rx_port
   logic stop_error;
   logic stop_bad_fcs;
   logic undo_pending;
+  logic late_stop;
+  logic late_drain;
+  logic [1:0] late_frames;
+  logic [1:0] late_errors;
 
   rmii_receiver u_receiver (
     .clk(clk),
@@ -264,6 +268,12 @@ module rx_port
                         && (lookup_state == LOOKUP_IDLE || lookup_state == LOOKUP_DONE)
                         && !(writer_busy && !writer_admitted);
 
+  // A dropped frame can end while the report of the frame before it waits.
+  // It is counted one cycle after that report instead, so that every frame
+  // whose SFD was recognised is counted.
+  assign late_stop = frame_stop && report_pending && !report_ready;
+  assign late_drain = !report_ready && late_frames != 2'd0;
+
   assign undo_valid = undo_pending;
   assign undo_seq = lk_req_seq;
 
@@ -281,6 +291,8 @@ module rx_port
       stop_error <= 1'b0;
       stop_bad_fcs <= 1'b0;
       undo_pending <= 1'b0;
+      late_frames <= 2'd0;
+      late_errors <= 2'd0;
       ev_rx_frame <= 1'b0;
       ev_rx_crc_error <= 1'b0;
       ev_rx_drop <= 1'b0;
@@ -298,9 +310,11 @@ module rx_port
         recovered <= 1'b0;
       end else if (frame_stop) begin
         frame_live <= 1'b0;
-        report_pending <= 1'b1;
-        stop_error <= frame_error;
-        stop_bad_fcs <= receive_error || !crc_ok;
+        if (!late_stop) begin
+          report_pending <= 1'b1;
+          stop_error <= frame_error;
+          stop_bad_fcs <= receive_error || !crc_ok;
+        end
       end
 
       if (writer_denied) begin
@@ -341,7 +355,7 @@ module rx_port
 
       // per-frame events once the outcome is known
       if (report_ready) begin
-        report_pending <= 1'b0;
+        report_pending <= frame_stop;
         lookup_state <= LOOKUP_IDLE;
         ev_rx_frame <= 1'b1;
         ev_rx_crc_error <= stop_error;
@@ -351,6 +365,14 @@ module rx_port
       end else if (undo_grant) begin
         undo_pending <= 1'b0;
       end
+
+      if (late_drain) begin
+        ev_rx_frame <= 1'b1;
+        ev_rx_crc_error <= late_errors != 2'd0;
+        ev_rx_drop <= 1'b1;
+      end
+      late_frames <= late_frames + {1'b0, late_stop} - {1'b0, late_drain};
+      late_errors <= late_errors + {1'b0, late_stop && frame_error} - {1'b0, late_drain && late_errors != 2'd0};
     end
   end
 
diff --git a/tb/kowhai_decision.sv b/tb/kowhai_decision.sv
index e9b5cdd..dbf5b55 100644
--- a/tb/kowhai_decision.sv
+++ b/tb/kowhai_decision.sv
@@ -12,5 +12,6 @@ class kowhai_decision;
   bit        discarded;
   bit        aliased;
   bit        dropped;
+  bit        uncertain;
 
 endclass
diff --git a/tb/kowhai_link_service_check.sv b/tb/kowhai_link_service_check.sv
new file mode 100644
index 0000000..33c6656
--- /dev/null
+++ b/tb/kowhai_link_service_check.sv
@@ -0,0 +1,205 @@
+`timescale 1ns / 1ps
+
+module kowhai_link_service_check
+  import kowhai_pkg::*;
+  import kowhai_tb_pkg::*;
+(
+  input logic clk,
+  input logic rst_n,
+  input logic sweep_done,
+  input logic [NUM_PORTS-1:0] alloc_req,
+  input logic [NUM_PORTS-1:0] alloc_first,
+  input logic [NUM_PORTS-1:0] alloc_grant,
+  input logic [NUM_PORTS-1:0] alloc_deny,
+  input logic [NUM_PORTS-1:0] end_req,
+  input logic [NUM_PORTS-1:0] end_grant,
+  input logic [NUM_PORTS-1:0] release_req,
+  input logic [NUM_PORTS-1:0] release_count,
+  input logic [NUM_PORTS-1:0] release_grant,
+  input logic [NUM_PORTS-1:0] rx_link_req,
+  input logic [NUM_PORTS-1:0] rx_link_grant,
+  input logic [NUM_PORTS-1:0] tx_link_req,
+  input logic [NUM_PORTS-1:0] tx_link_grant,
+  input logic deny
+);
+
+  localparam int START_HOLDOFF = 128;
+  localparam int ENTRY = 5;
+  localparam int READ = 6;
+
+  longint cycle;
+  bit     waiting[LINK_CLASSES][NUM_PORTS];
+  bit     reported[LINK_CLASSES][NUM_PORTS];
+  longint since[LINK_CLASSES][NUM_PORTS];
+  int     requested[LINK_CLASSES][NUM_PORTS];
+  bit     first_before[NUM_PORTS];
+  bit     accepted_seen[NUM_PORTS];
+  longint accepted_at[NUM_PORTS];
+  int     holdoff_reports[NUM_PORTS];
+
+  initial
+    link_checked = 1'b1;
+
+  function automatic string requester(int kind, int port);
+    string side;
+
+    side = "receive";
+    if (kind == 2 || kind == 4 || kind == READ)
+      side = "transmit";
+    return $sformatf("%s port %0d", side, port);
+  endfunction
+
+  function automatic string describe(int kind);
+    case (kind)
+      0: return "first cell allocation";
+      1: return "frame end";
+      2: return "single cell release";
+      3: return "next cell allocation";
+      4: return "reference count release";
+      ENTRY: return "link entry write";
+      default: return "link read";
+    endcase
+  endfunction
+
+  function automatic void violation(string message);
+    link_reports++;
+    if (scoreboard != null)
+      scoreboard.error(message);
+    else
+      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
+    $error("%s", message);
+  endfunction
+
+  // A free list request waits from its first cycle to its grant. A plain
+  // access counts only the cycles in which it is requested and not granted,
+  // from one grant to the next, since a writer drops its link request while
+  // a word of its next cell waits for the bank.
+  function automatic void follow(int kind, int port, bit request, bit grant);
+    int wait_cycles;
+
+    if (kind == ENTRY || kind == READ) begin
+      if (!request)
+        return;
+      if (!waiting[kind][port]) begin
+        waiting[kind][port] = 1'b1;
+        reported[kind][port] = 1'b0;
+        requested[kind][port] = 0;
+      end
+      if (!grant)
+        requested[kind][port]++;
+      wait_cycles = requested[kind][port];
+    end else begin
+      if (!request) begin
+        waiting[kind][port] = 1'b0;
+        return;
+      end
+      if (!waiting[kind][port]) begin
+        waiting[kind][port] = 1'b1;
+        reported[kind][port] = 1'b0;
+        since[kind][port] = cycle;
+      end
+      wait_cycles = int'(cycle - since[kind][port]);
+    end
+
+    // a request that is never granted is reported once its bound has passed
+    if (wait_cycles > LINK_BOUND[kind] && !reported[kind][port]) begin
+      reported[kind][port] = 1'b1;
+      link_wait_faults++;
+      violation($sformatf("link wait: %s of %s waited %0d cycles%s, bound %0d (class %s)", describe(kind),
+                          requester(kind, port), wait_cycles, grant ? $sformatf(" to its grant") : $sformatf(" so far"),
+                          LINK_BOUND[kind], LINK_CLASS[kind]));
+    end
+    if (grant) begin
+      waiting[kind][port] = 1'b0;
+      link_served[kind]++;
+      if (wait_cycles > link_longest[kind] || link_longest_at[kind] == "") begin
+        link_longest[kind] = wait_cycles;
+        link_longest_at[kind] = requester(kind, port);
+      end
+    end
+  endfunction
+
+  // Only the first few holdoff faults of a port after each reset are
+  // reported one by one, since a storm breaks the rule at every fragment.
+  // The summary gives the count of all of them.
+  function automatic void holdoff_fault(int port, string message);
+    link_holdoff_faults++;
+    holdoff_reports[port]++;
+    if (holdoff_reports[port] <= 3)
+      violation(message);
+  endfunction
+
+  // A first cell request that begins fewer than START_HOLDOFF cycles after
+  // the start of the port's last accepted one must be refused in its own
+  // cycle. Any other refusal in that cycle must be one for lack of cells,
+  // which raises deny.
+  function automatic void holdoff(int port, bit request, bit refused);
+    longint distance;
+
+    if (request && !first_before[port]) begin
+      distance = cycle - accepted_at[port];
+      if (accepted_seen[port] && distance < START_HOLDOFF) begin
+        if (!refused)
+          holdoff_fault(port, $sformatf("holdoff: first cell request of receive port %0d began %0d cycles after the last accepted one and was not refused",
+                                        port, distance));
+      end else begin
+        if (refused && !deny)
+          holdoff_fault(port, accepted_seen[port]
+                        ? $sformatf("holdoff: first cell request of receive port %0d was refused %0d cycles after the last accepted one, with cells to spare",
+                                    port, distance)
+                        : $sformatf("holdoff: first cell request of receive port %0d was refused as the first since reset, with cells to spare",
+                                    port));
+        accepted_seen[port] = 1'b1;
+        accepted_at[port] = cycle;
+      end
+    end
+    first_before[port] = request;
+  endfunction
+
+  // sampled mid-cycle, since the requesters load on gated copies of the clock
+  always @(negedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle = 0;
+      foreach (waiting[kind, port])
+        waiting[kind][port] = 1'b0;
+      first_before = '{default: 0};
+      accepted_seen = '{default: 0};
+      holdoff_reports = '{default: 0};
+    end else begin
+      cycle++;
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        holdoff(port, alloc_req[port] && alloc_first[port], alloc_deny[port]);
+        if (!sweep_done)
+          continue;
+        follow(0, port, alloc_req[port] && alloc_first[port], alloc_grant[port] || alloc_deny[port]);
+        follow(1, port, end_req[port], end_grant[port]);
+        follow(2, port, release_req[port] && !release_count[port], release_grant[port]);
+        follow(3, port, alloc_req[port] && !alloc_first[port], alloc_grant[port]);
+        follow(4, port, release_req[port] && release_count[port], release_grant[port]);
+        follow(ENTRY, port, rx_link_req[port], rx_link_grant[port]);
+        follow(READ, port, tx_link_req[port], tx_link_grant[port]);
+      end
+    end
+  end
+
+endmodule
+
+bind link_controller kowhai_link_service_check u_service_check (
+  .clk(clk),
+  .rst_n(rst_n),
+  .sweep_done(sweep_done),
+  .alloc_req(alloc_req),
+  .alloc_first(alloc_first),
+  .alloc_grant(alloc_grant),
+  .alloc_deny(alloc_deny),
+  .end_req(end_req),
+  .end_grant(end_grant),
+  .release_req(release_req),
+  .release_count(release_count),
+  .release_grant(release_grant),
+  .rx_link_req(rx_link_req),
+  .rx_link_grant(rx_link_grant),
+  .tx_link_req(tx_link_req),
+  .tx_link_grant(tx_link_grant),
+  .deny(deny)
+);
diff --git a/tb/kowhai_model.sv b/tb/kowhai_model.sv
index 41adea9..b78a476 100644
--- a/tb/kowhai_model.sv
+++ b/tb/kowhai_model.sv
@@ -3,6 +3,19 @@ class kowhai_model;
   localparam int CYCLES_PER_MS = 100_000;
   localparam int HISTORY = 32;
   localparam int ROLLBACK_DEPTH = 4;
+  localparam int START_HOLDOFF = 128;
+
+  // A port may still be ending its previous frame for this long after the
+  // frame's last dibit, and then drops a new frame without a cell request.
+  // A start in that window neither surely restarts the holdoff nor surely
+  // leaves it, so it and the starts it may refuse are left open.
+  localparam int PORT_FINISH = 48;
+
+  typedef enum {
+    START_TAKEN,
+    START_REFUSED,
+    START_OPEN
+  } start_fate_t;
 
   // register and table image
   bit [31:0] registers[int];
@@ -33,6 +46,19 @@ class kowhai_model;
   bit        receiving;
   bit        counted[8];
 
+  // frame start holdoff, from the SFD of each frame
+  start_fate_t fate[8];
+  bit        holdoff_armed[8];
+  realtime   holdoff_origin[8];
+  bit        holdoff_doubt[8];
+  realtime   holdoff_latest[8];
+  bit        ended[8];
+  realtime   last_end[8];
+  bit        sfd_seen[8];
+  realtime   last_sfd[8];
+  int        sfd_cycles[8];
+  int        held_off[8];
+
   function new();
     reset(0.0);
   endfunction
@@ -79,6 +105,12 @@ class kowhai_model;
     reset_release = released;
     receiving = 1'b0;
     counted = '{default: 0};
+    fate = '{default: START_TAKEN};
+    holdoff_armed = '{default: 0};
+    holdoff_doubt = '{default: 0};
+    ended = '{default: 0};
+    sfd_seen = '{default: 0};
+    sfd_cycles = '{default: -1};
   endfunction
 
   // address map
@@ -242,10 +274,11 @@ class kowhai_model;
     bit [7:0] ring_bit;
     bit block_enable;
 
-    if (!counted[port]) begin
+    if (!counted[port] || fate[port] == START_REFUSED) begin
       decision.dropped = 1'b1;
       return decision;
     end
+    decision.uncertain = fate[port] == START_OPEN;
 
     decision.vlan_id = frame.vlan_tagged ? frame.vlan_id : registers[16'h0030 + port][11:0];
     code = frame.vlan_tagged ? frame.priority_code : registers[16'h0030 + port][14:12];
@@ -405,13 +438,42 @@ class kowhai_model;
     end
   endfunction
 
+  function int cycles_between(realtime earlier, realtime later);
+    return $rtoi((later - earlier) / period + 0.5);
+  endfunction
+
   // a frame counts if its SFD arrives while the port receives
-  function void frame_start(int port);
+  function void frame_start(int port, realtime when);
+    bit finishing;
+
     counted[port] = receiving && registers[16'h0004][port];
+    sfd_cycles[port] = sfd_seen[port] ? cycles_between(last_sfd[port], when) : -1;
+    sfd_seen[port] = 1'b1;
+    last_sfd[port] = when;
+    fate[port] = START_TAKEN;
+    if (!counted[port])
+      return;
+
+    // SFDs of one port are as far apart as the first cell requests they raise
+    finishing = ended[port] && cycles_between(last_end[port], when) < PORT_FINISH;
+    if (holdoff_armed[port] && cycles_between(holdoff_origin[port], when) < START_HOLDOFF) begin
+      fate[port] = START_REFUSED;
+      held_off[port]++;
+    end else if (finishing || holdoff_doubt[port] && cycles_between(holdoff_latest[port], when) < START_HOLDOFF) begin
+      fate[port] = START_OPEN;
+      holdoff_doubt[port] = 1'b1;
+      holdoff_latest[port] = when;
+    end else begin
+      holdoff_armed[port] = 1'b1;
+      holdoff_origin[port] = when;
+      holdoff_doubt[port] = 1'b0;
+    end
   endfunction
 
   // receive counters at the end of a frame
   function void frame_end(int port, kowhai_frame frame, kowhai_decision decision, realtime when);
+    ended[port] = 1'b1;
+    last_end[port] = when;
     if (!counted[port])
       return;
     counted[port] = 1'b0;
diff --git a/tb/kowhai_runs.svh b/tb/kowhai_runs.svh
index 03c6236..8ec457a 100644
--- a/tb/kowhai_runs.svh
+++ b/tb/kowhai_runs.svh
@@ -1369,10 +1369,10 @@ task run_release_wait();
 endtask
 
 // Port 3 sends a 1,000-byte frame to ports 4 and 5 while five other ports send
-// empty fragments with the preamble cut to the SFD, four dibits apart. Not in
-// the sign-off runs: the fragments' frame starts and ends go ahead of port 3's
-// next cell requests in the link controller, its writer runs out of room, and
-// ports 4 and 5 send a damaged frame (a listed miss, see the README).
+// empty fragments with the preamble cut to the SFD, four dibits apart. In
+// release 1.2 the fragments' frame starts and ends went ahead of port 3's next
+// cell requests in the link controller, its writer ran out of room, and ports
+// 4 and 5 sent a damaged frame of 1,381 bytes.
 task run_fragment_storm();
   kowhai_frame frame;
   bit [47:0] group = {8'h03, 8'h4B, 8'h45, 24'h00_0045};
@@ -1422,9 +1422,217 @@ task run_fragment_race();
 
   send(0, make_frame(0, station(2), 64, 1'b1, 10, 0));
   drain();
+  holdoff_cases(0);
   final_checks(8'h01, 1'b1);
 endtask
 
+// frame start holdoff
+
+function kowhai_frame empty_fragment(int port);
+  kowhai_frame fragment = make_frame(port, station((port + 1) % 8), 64, 1'b0);
+  fragment.truncate_at = 0;
+  fragment.preamble_bytes = 0;
+  fragment.build();
+  return fragment;
+endfunction
+
+// An empty fragment, then each frame with its SFD the given number of dibits
+// after the SFD before it. The model must refuse as many of them as the case
+// expects, and the port's counters and IRQ_STATUS are read after it.
+task holdoff_case(string name, int port, kowhai_frame frames[$], int dibits[$], int refusals);
+  kowhai_frame previous;
+  int refused_before;
+  int gap;
+
+  previous = empty_fragment(port);
+  send(port, previous);
+  foreach (frames[i]) begin
+    gap = dibits[i] - 4 * previous.bytes.size() - 4 * (frames[i].preamble_bytes + 1);
+    if (gap < 1)
+      error($sformatf("bench: %s: frame %0d cannot start %0d dibits after the SFD before it", name, i, dibits[i]));
+    frames[i].gap_dibits = gap;
+    send(port, frames[i]);
+    previous = frames[i];
+  end
+  refused_before = model.held_off[port];
+  wait_port_idle(port);
+  if (model.sfd_cycles[port] != 2 * dibits[dibits.size() - 1])
+    error($sformatf("bench: %s: last SFD came %0d cycles after the one before, not %0d", name, model.sfd_cycles[port],
+                    2 * dibits[dibits.size() - 1]));
+  if (model.held_off[port] - refused_before != refusals)
+    error($sformatf("bench: %s: the model refused %0d starts, the case expects %0d", name,
+                    model.held_off[port] - refused_before, refusals));
+  settle(name);
+  check_counters(8'(1 << port) | 8'(1 << (port + 1) % 8));
+  check_register(IRQ_STATUS, $sformatf("IRQ_STATUS after %s", name));
+endtask
+
+// Each case begins with an empty fragment. A frame whose SFD comes 63 dibits
+// (126 cycles) after the fragment's is refused, intact or errored, and one at
+// 64 dibits is forwarded. A second fragment at 35 dibits is refused and does
+// not restart the interval, so a frame 30 dibits after it, 130 cycles after
+// the first, is forwarded.
+task holdoff_cases(int port);
+  kowhai_frame frames[$];
+  int dibits[$];
+  int target = (port + 1) % 8;
+
+  frames.push_back(make_frame(port, station(target), 64, 1'b1, 10, 0));
+  dibits.push_back(63);
+  holdoff_case("holdoff at 126 cycles", port, frames, dibits, 1);
+
+  frames[0] = make_frame(port, station(target), 64, 1'b1, 10, 0);
+  frames[0].bad_fcs = 1'b1;
+  frames[0].build();
+  holdoff_case("errored frame at 126 cycles", port, frames, dibits, 1);
+
+  frames[0] = make_frame(port, station(target), 64, 1'b1, 10, 0);
+  dibits[0] = 64;
+  holdoff_case("start at 128 cycles", port, frames, dibits, 0);
+
+  frames[0] = empty_fragment(port);
+  frames.push_back(make_frame(port, station(target), 64, 1'b1, 10, 0));
+  frames[1].preamble_bytes = 3;
+  dibits[0] = 35;
+  dibits.push_back(30);
+  holdoff_case("refused start", port, frames, dibits, 1);
+endtask
+
+// storm sweep, outside the sign-off runs
+
+// Empty fragments with the preamble cut to the SFD come on other ports, at
+// every gap from +gap_first to +gap_last dibits, while a 1,000-byte frame
+// arrives. +storm_source picks the frame's port, a ring port (0 and 7 in turn)
+// or a local port (1 to 6 in turn), and +storm_ports the number of fragment
+// ports (1, 3 or 7). The frame goes to two ports at even gaps and to one at
+// odd gaps, so that both kinds of reader release meet the storm. A case that
+// fails is followed by a reset, so that the next case starts clean.
+function bit [47:0] sweep_group(int source);
+  return {8'h03, 8'h4B, 8'(8'h60 + source), 24'h00_0060};
+endfunction
+
+task sweep_setup();
+  configure_stations();
+  for (int p = 0; p < 8; p++)
+    add_entry(sweep_group(p), 1, 8'(1 << (p + 4) % 8) | 8'(1 << (p + 5) % 8));
+endtask
+
+// A case names what failed in it: waits and holdoff (the link controller
+// checker), frames (the scoreboard and FREE_CELLS) or counters (receive
+// counters of the storm ports and the frame's port, and transmit counters of
+// its targets).
+task storm_case(int gap, bit ring, int storm_count, output bit passed);
+  int source;
+  int storm[$];
+  int targets[$];
+  int errors_before;
+  int reports_before;
+  int waits_before;
+  int holdoff_before;
+  int counter_errors;
+  int fragments;
+  bit unicast;
+  string ports;
+  string faults;
+  realtime start;
+  kowhai_frame frame;
+
+  source = ring ? ((gap / 2) % 2 == 0 ? 0 : 7) : 1 + (gap / 2) % 6;
+  unicast = gap % 2 == 1;
+  for (int k = 1; k < 8; k++)
+    if (storm_count == 7 || storm_count == 1 && k == 1 || storm_count == 3 && k % 2 == 1 && k < 7)
+      storm.push_back((source + k) % 8);
+  foreach (storm[i])
+    ports = i == 0 ? $sformatf("%0d", storm[i]) : $sformatf("%s,%0d", ports, storm[i]);
+
+  targets.push_back((source + 4) % 8);
+  if (!unicast)
+    targets.push_back((source + 5) % 8);
+
+  errors_before = scoreboard.errors;
+  reports_before = link_reports;
+  waits_before = link_wait_faults;
+  holdoff_before = link_holdoff_faults;
+  start = $realtime + 1000.0;
+  if (unicast)
+    frame = make_frame(source, station(targets[0]), 1000, 1'b1, 10, 0);
+  else
+    frame = make_frame(source, sweep_group(source), 1000, 1'b1, 10, 0);
+  send(source, frame, start);
+
+  // the fragments run from the frame's preamble to 2 us past its end
+  fragments = int'((8 + 1000) * 80.0 + 2000.0) / ((4 + (gap > 1 ? gap : 1)) * 20) + 1;
+  foreach (storm[i])
+    for (int k = 0; k < fragments; k++) begin
+      frame = empty_fragment(storm[i]);
+      frame.gap_dibits = gap;
+      send(storm[i], frame, k == 0 ? start + 400.0 : 0.0);
+    end
+  settle($sformatf("storm case at gap %0d", gap));
+  check_register(FREE_CELLS, $sformatf("FREE_CELLS after the storm case at gap %0d", gap));
+
+  counter_errors = scoreboard.errors;
+  foreach (storm[i])
+    check_register(PORT_BLOCK + 16 * storm[i], $sformatf("RX_FRAMES[%0d]", storm[i]));
+  check_register(PORT_BLOCK + 16 * source, $sformatf("RX_FRAMES[%0d]", source));
+  check_drops(source);
+  foreach (targets[i])
+    check_register(PORT_BLOCK + 16 * targets[i] + 3, $sformatf("TX_FRAMES[%0d]", targets[i]));
+  counter_errors = scoreboard.errors - counter_errors;
+
+  if (link_wait_faults != waits_before)
+    faults = ",waits";
+  if (link_holdoff_faults != holdoff_before)
+    faults = {faults, ",holdoff"};
+  if (scoreboard.errors - counter_errors - (link_reports - reports_before) != errors_before)
+    faults = {faults, ",frames"};
+  if (counter_errors > 0)
+    faults = {faults, ",counters"};
+  passed = faults == "";
+  if (!passed)
+    faults = faults.substr(1, faults.len() - 1);
+  $display("STORM CASE gap=%0d storm=%0d ports=%s long=%0d to=%s result=%s", gap, storm_count, ports, source,
+           unicast ? $sformatf("%0d", targets[0]) : $sformatf("%0d,%0d", targets[0], targets[1]),
+           passed ? $sformatf("pass") : $sformatf("fail faults=%s", faults));
+endtask
+
+task run_storm_sweep();
+  string source_kind;
+  int storm_count;
+  int gap_first;
+  int gap_last;
+  bit passed;
+
+  if (!$value$plusargs("storm_source=%s", source_kind))
+    source_kind = "ring";
+  if (!$value$plusargs("storm_ports=%d", storm_count))
+    storm_count = 7;
+  if (!$value$plusargs("gap_first=%d", gap_first))
+    gap_first = 0;
+  if (!$value$plusargs("gap_last=%d", gap_last))
+    gap_last = 48;
+  if (!(source_kind inside {"ring", "local"}) || !(storm_count inside {1, 3, 7}) || gap_first < 0 || gap_last < gap_first) begin
+    error($sformatf("bench: no storm sweep with source %s, %0d storm ports, gaps %0d to %0d", source_kind, storm_count,
+                    gap_first, gap_last));
+    return;
+  end
+  $display("storm sweep: source %s, %0d storm ports, gaps %0d to %0d", source_kind, storm_count, gap_first, gap_last);
+  watchdog_ns = $realtime + (gap_last - gap_first + 1) * 1_000_000.0 + 1_000_000.0;
+
+  wait_sweep();
+  sweep_setup();
+  scoreboard.clear_statistics();
+  for (int gap = gap_first; gap <= gap_last; gap++) begin
+    storm_case(gap, source_kind == "ring", storm_count, passed);
+    if (!passed && gap < gap_last) begin
+      apply_reset(300.0);
+      wait_sweep();
+      sweep_setup();
+    end
+  end
+  final_checks(8'hFF, 1'b1);
+endtask
+
 task run_management();
   bit [31:0] value;
   bit [31:0] later;
diff --git a/tb/kowhai_scoreboard.sv b/tb/kowhai_scoreboard.sv
index 116d029..73bdf45 100644
--- a/tb/kowhai_scoreboard.sv
+++ b/tb/kowhai_scoreboard.sv
@@ -114,7 +114,7 @@ class kowhai_scoreboard;
     last_start[port] = when;
     if (!judging || reset_active)
       return;
-    model.frame_start(port);
+    model.frame_start(port, when);
   endfunction
 
   function void ingress_tag(int port, kowhai_frame frame, realtime when);
@@ -145,7 +145,7 @@ class kowhai_scoreboard;
                            && !model.gcl_enabled(egress) && model.registers[16'h0004][8 + egress]
                            && egress_last_end[egress] + 96 * period <= cycle_zero;
       item.must_drop = frame.refused[egress];
-      item.may_drop = allow_drops || drop_ports[egress] || item.must_drop;
+      item.may_drop = allow_drops || drop_ports[egress] || item.must_drop || decision.uncertain;
       expected[egress].push_back(item);
     end
   endfunction
diff --git a/tb/kowhai_tb.sv b/tb/kowhai_tb.sv
index 80f56b8..e36dbab 100644
--- a/tb/kowhai_tb.sv
+++ b/tb/kowhai_tb.sv
@@ -570,9 +570,11 @@ module kowhai_tb;
       "underrun": bench.run_underrun();
       "release_wait": bench.run_release_wait();
       "fragment_storm": bench.run_fragment_storm();
+      "storm_sweep": bench.run_storm_sweep();
       default: scoreboard.error($sformatf("no run named %s", test_name));
     endcase
 
+    report_link_waits();
     if (scoreboard.errors == 0)
       $display("BENCH PASS");
     else begin
diff --git a/tb/kowhai_tb_pkg.sv b/tb/kowhai_tb_pkg.sv
index 632c66a..7e8e628 100644
--- a/tb/kowhai_tb_pkg.sv
+++ b/tb/kowhai_tb_pkg.sv
@@ -13,4 +13,34 @@ package kowhai_tb_pkg;
 
   kowhai_scoreboard scoreboard;
 
+  // longest waits at the link controller, kept by kowhai_link_service_check:
+  // the free list classes in their service order, then writers' link entries
+  // and readers' link reads
+  localparam int LINK_CLASSES = 7;
+  localparam string LINK_CLASS[LINK_CLASSES] = '{"first", "end", "single", "next", "count", "entry", "read"};
+  localparam int LINK_BOUND[LINK_CLASSES] = '{25, 30, 49, 76, 191, 134, 129};
+
+  bit    link_checked;
+  int    link_longest[LINK_CLASSES];
+  string link_longest_at[LINK_CLASSES];
+  int    link_served[LINK_CLASSES];
+  int    link_wait_faults;
+  int    link_holdoff_faults;
+  int    link_reports;
+
+  function automatic void report_link_waits();
+    if (!link_checked) begin
+      $display("LINK WAIT not measured, no checker is bound to a link controller in this build");
+      return;
+    end
+    for (int k = 0; k < LINK_CLASSES; k++)
+      if (link_served[k] == 0)
+        $display("LINK WAIT %s none of %0d, no request served", LINK_CLASS[k], LINK_BOUND[k]);
+      else
+        $display("LINK WAIT %s %0d of %0d (%s, %0d served)", LINK_CLASS[k], link_longest[k], LINK_BOUND[k],
+                 link_longest_at[k], link_served[k]);
+    if (link_holdoff_faults > 0)
+      $display("LINK HOLDOFF %0d first cell requests broke the holdoff rule", link_holdoff_faults);
+  endfunction
+
 endpackage
diff --git a/tests/storm/tally.py b/tests/storm/tally.py
new file mode 100644
index 0000000..d78feeb
--- /dev/null
+++ b/tests/storm/tally.py
@@ -0,0 +1,100 @@
+#!/usr/bin/env python3
+"""Tally of the storm sweep: every case once, passed, in runs that passed."""
+
+import argparse
+import pathlib
+import re
+import sys
+
+SOURCES = ("ring", "local")
+STORM_COUNTS = (1, 3, 7)
+GAPS = range(0, 49)
+RING_PORTS = (0, 7)
+
+FAULTS = ("waits", "holdoff", "frames", "counters")
+
+CASE = re.compile(r"^STORM CASE gap=(\d+) storm=(\d+) ports=([0-9,]+) long=(\d) to=([0-9,]+) "
+                  r"result=(pass|fail faults=[a-z,]+)$")
+
+
+def read_run(path, source, storm_count, cases, problems):
+    if not path.is_file():
+        problems.append(f"{path.name}: no log")
+        return
+    lines = path.read_text(errors="replace").splitlines()
+    if "BENCH PASS" not in lines:
+        problems.append(f"{path.name}: no BENCH PASS line")
+    for line in lines:
+        if not line.startswith("STORM CASE"):
+            continue
+        match = CASE.match(line)
+        if not match:
+            problems.append(f"{path.name}: unparsed line: {line}")
+            continue
+        gap, count, ports, long_port, targets, result = match.groups()
+        gap, count, long_port = int(gap), int(count), int(long_port)
+        if result != "pass":
+            result = result.split("=", 1)[1]
+            if any(fault not in FAULTS for fault in result.split(",")):
+                problems.append(f"{path.name}: unknown fault in: {line}")
+        storm = [int(port) for port in ports.split(",")]
+        if count != storm_count or len(storm) != count or long_port in storm:
+            problems.append(f"{path.name}: storm ports {ports} do not fit the run: {line}")
+        if (long_port in RING_PORTS) != (source == "ring"):
+            problems.append(f"{path.name}: long frame port {long_port} is not a {source} port: {line}")
+        key = (source, count, gap)
+        if key in cases:
+            problems.append(f"{path.name}: second line for gap {gap}: {line}")
+            continue
+        cases[key] = (ports, long_port, targets, result)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("folder", type=pathlib.Path, help="folder with the sweep's logs, SOURCE_COUNT.log")
+    args = parser.parse_args()
+
+    cases = {}
+    problems = []
+    for source in SOURCES:
+        for storm_count in STORM_COUNTS:
+            read_run(args.folder / f"{source}_{storm_count}.log", source, storm_count, cases, problems)
+
+    failed = []
+    missing = []
+    print(f"{'source':6}  {'storm':5}  {'gap':>3}  {'ports':13}  {'long':4}  {'to':5}  faults")
+    for source in SOURCES:
+        for storm_count in STORM_COUNTS:
+            for gap in GAPS:
+                key = (source, storm_count, gap)
+                if key not in cases:
+                    missing.append(key)
+                    print(f"{source:6}  {storm_count:5}  {gap:3}  {'':13}  {'':4}  {'':5}  missing")
+                    continue
+                ports, long_port, targets, result = cases[key]
+                if result != "pass":
+                    failed.append(key)
+                print(f"{source:6}  {storm_count:5}  {gap:3}  {ports:13}  {long_port:4}  {targets:5}  "
+                      f"{'none' if result == 'pass' else result}")
+
+    expected = len(SOURCES) * len(STORM_COUNTS) * len(GAPS)
+    print(f"storm sweep: {len(cases)} of {expected} cases reported, {len(failed)} failed, {len(missing)} missing")
+    for fault in FAULTS:
+        for source in SOURCES:
+            for storm_count in STORM_COUNTS:
+                gaps = [key[2] for key in failed
+                        if key[:2] == (source, storm_count) and fault in cases[key][3].split(",")]
+                if gaps:
+                    print(f"{fault} failed, {source} source, {storm_count} storm ports: {len(gaps)} cases, "
+                          f"gaps {' '.join(map(str, gaps))}")
+    for problem in problems:
+        print(f"problem: {problem}")
+    if failed or missing or problems:
+        print("STORM SWEEP FAIL")
+        return 1
+    print("STORM SWEEP PASS")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())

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
index 5d13509..b1b6c96 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -152,6 +152,161 @@ pin fed straight from a register needs about 0.6 ns more, one delay cell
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
+plain access only the cycles in which it is requested. The testbench checks
+every bound at the link controller in every run. Both allocation deadlines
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

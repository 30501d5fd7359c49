diff --git a/doc/interface.rst b/doc/interface.rst
index 23c9c2a..0c070c3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -605,6 +605,21 @@ longer than 1,536 bytes (destination address to FCS) are errored, and longer
 ones are truncated at 1,536 bytes. Frames are forwarded unmodified, FCS
 included.
 
+A port accepts a frame start only if its SFD comes 64 dibits (1.28 us) or more
+after the SFD of the port's last accepted frame start. A frame whose SFD comes
+earlier is refused before it takes a cell. It is counted in RX_FRAMES and
+RX_DROPS, and in RX_CRC_ERRORS if it is errored, but IRQ_STATUS bit 9 is not
+set. A refused frame does not restart the interval. Standard traffic never
+meets this rule, because a frame of 64 bytes or more, or a fragment followed by
+a 96-bit gap and a preamble of three bytes or more, puts the next SFD at least
+64 dibits later. A frame whose SFD comes while the port is still ending its
+previous frame is dropped in the same way.
+
+Fragments of any length, with any gap and any preamble that the receiver
+accepts (down to one 01 dibit before the SFD), are dropped or forwarded with an
+inverted last byte like other errored frames. They never damage a frame of
+another port, and never leave a cell taken or reserved.
+
 The parser reads the destination address from bytes 0 to 5 and the EtherType
 at byte 12, all in network byte order.
 
@@ -820,8 +835,10 @@ Where requests meet on one address or resource, the outcome is as follows.
    * - Receive writers, frame readers, free list and reference counts on the
        banks and the link memory
      - One access per cycle on each memory, order free. A frame reader reads a
-       word only after its receive port has written it. No requester waits long
-       enough to lose a byte at line rate on every port.
+       word only after its receive port has written it. No receive port waits
+       long enough to lose a byte at line rate, whatever the other ports
+       receive, and every request of a frame reader is served within a
+       bounded time.
    * - Gate list fetch and SPI write on one entry
      - Order free. The port uses the old or the new word.
    * - SPI write and hardware event on one register (W1C status, counters)
diff --git a/doc/plan.rst b/doc/plan.rst
index 5d13509..a67283c 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -152,6 +152,94 @@ pin fed straight from a register needs about 0.6 ns more, one delay cell
 um2 or 1.5% of the cell area. With the inter-group paths in capture mode the
 hold buffers are estimated at 3% of the cell area against the 8% limit.
 
+Link memory service
+-------------------
+
+The link memory holds the free list, the next-cell links and the reference
+counts. One free list operation runs at a time. A cell allocation reads the
+head's link and takes the new head two cycles later (3 cycles, grant in the
+third), a reference count release reads, decrements and writes back (3
+cycles), and a frame end or a single cell release is one write or none (1
+cycle). Plain accesses (a writer's link entry, a reader's link read) take the
+memory in the cycles that the free list leaves.
+
+Deadlines of a receive port. A writer holds four bytes in its lanes and one
+cell ahead. The first cell request is raised one cycle after the SFD cycle.
+Byte k arrives at cycle 8k after it, so word 0 is complete at cycle 32 and
+byte 5 overwrites lane 0 at cycle 40. The bank write arbiter serves a word
+within 8 cycles, so the first cell must be granted within 31 cycles of its
+request. The next cell is requested two cycles after the writer enters a cell,
+and it is needed when the seventeenth byte for that cell arrives. After a first
+cell granted at the latest, that leaves 99 cycles, and 123 for every later
+cell. A frame end has no deadline of the writer's own, but a reader that sends
+the frame cut-through waits for it at the last cell, about 50 cycles after the
+last byte at the latest (run 10, underrun case).
+
+Cause of the storm fault in release 1.2. Frame ends went ahead of all
+allocations, and first cells ahead of next cells. A fragment costs a first
+cell and a frame end, four cycles, and an empty fragment with its preamble cut
+to the SFD can follow the last one every six to eight dibits. Five such ports
+kept the free list busy with first cells and ends, and a port receiving a long
+frame waited for its next cell for longer than 99 cycles.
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
+A frame start less than 128 cycles after the port's last accepted frame start
+is refused at once and takes no turn (Interface, Receive). One port's accepted
+first cells are therefore at least 105 cycles apart, since a first cell waits
+23 cycles at most, and none of the windows below holds two of them. A reader
+releases a full cell only after reading all four words, which its two-word
+buffer spaces at least 64 cycles apart, so a transmit port has at most three
+single releases in 82 cycles (two full cells and a short last cell).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 18 54
+
+   * - Request
+     - Longest wait
+     - Operations that can go ahead
+   * - first cell
+     - 23 + 2
+     - the operation in progress (2 cycles), one first cell of each of the
+       other 7 ports (21)
+   * - frame end
+     - 30
+     - 2, first cells of the other 7 ports (21), their frame ends (7)
+   * - single cell release
+     - 49
+     - 2, first cells of all 8 receive ports (24), two frame ends of each
+       (16), single releases of the other 7 transmit ports (7)
+   * - next cell
+     - 82 + 2
+     - 2, first cells of 7 ports (21), two frame ends of each (14), three
+       single releases of each transmit port (24), next cells of 7 ports (21)
+   * - reference count release
+     - 247
+     - every class above, repeated as the holdoff and cell rates allow
+   * - plain access
+     - 104
+     - 15 plain accesses, and the free list's use of the memory in that time
+
+Waits are counted in cycles from the request to its grant, with 2 added for
+the grant of an allocation. Both receive deadlines hold with 6 and 15 cycles
+to spare, and a frame end is granted within 30 cycles of its request, which
+comes a few cycles after the last byte. The testbench checks every bound at
+the link controller in every run.
+
+A unicast frame reader releases each cell before it reads the next link, and
+its two words of buffer give it 64 cycles from the release request. The sum
+of the three bounds on its path (single release 49, plain access 104, bank
+read 15) exceeds that, so a reader's supply is not proved by these bounds. It
+rests on the runs, including the storm sweep, in which no reader ran short.
+
 Area and die size
 -----------------
 
diff --git a/rtl/link_controller.sv b/rtl/link_controller.sv
index a935902..f8dea82 100644
--- a/rtl/link_controller.sv
+++ b/rtl/link_controller.sv
@@ -74,19 +74,33 @@ module link_controller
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
@@ -108,31 +122,62 @@ module link_controller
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
@@ -141,12 +186,12 @@ module link_controller
     .grant(next_grant)
   );
 
-  round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_release_arbiter (
+  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_count_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(release_request),
-    .advance(start_release),
-    .grant(release_choice)
+    .request(count_request),
+    .advance(start_count),
+    .grant(count_choice)
   );
 
   round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_plain_arbiter (
@@ -253,7 +298,7 @@ module link_controller
   // allocation results
   assign alloc_grant = list_phase == LIST_DATA && !list_rmw ? pop_port : '0;
   assign alloc_cell = pop_cell;
-  assign alloc_deny = start_first && !reserve_ok ? first_grant : '0;
+  assign alloc_deny = (start_first && !reserve_ok ? first_grant : '0) | first_early;
   assign release_grant = start_release ? release_choice[2*NUM_PORTS-1:NUM_PORTS] : '0;
   assign end_grant = start_release ? release_choice[NUM_PORTS-1:0] : '0;
 
@@ -266,6 +311,23 @@ module link_controller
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

kowhai-tsn specification
========================

kowhai-tsn is an eight-port TSN ring bridge for a zonal vehicle network, built
in IHP SG13G2 and clocked at 100 MHz. Two ports close a 100BASE-T1 ring through
the neighbouring zones and six serve local ECUs, all through external PHYs on
RMII. Frames are forwarded cut-through from a static forwarding table, the
second copy of a redundant stream is discarded by 802.1CB vector recovery, and
each egress port schedules its queues with an 802.1Qbv gate control list. The
chip holds about 51,000 standard cells and nine single-port SRAMs inside a
90-pad ring with seal ring and fill. It is laid out as one flat level,
``kowhai_chip``, whose RTL top instantiates the pads and the core
``kowhai_core``.

The pins, registers, tables and frame rules are specified in
:doc:`interface`, and the recovery function is described in detail in
:doc:`stream_recovery`. This document gives the structure, floorplan, clocking
and budgets. Figures taken from typical-only or abstract models, and every
figure of this document made before the first synthesis, are estimates.

Units
-----

Each port has a receive side and a transmit side. Shared units serve all
ports.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Copies
     - Function
   * - ``rx_port``
     - 8
     - RMII receive, header parser, CRC-32 check, ingress stamp, cell writer
   * - ``tx_port``
     - 8
     - queues, gate state, strict priority, frame reader, RMII transmit
   * - ``fwd_lookup``
     - 1
     - round-robin lookup, hash, two-way table, VLAN table, contains ``frer``
   * - ``frer``
     - 1
     - stream recovery state, rollback memory, background age scan
   * - ``cell_buffer``
     - 1
     - bank arbiters, free list, link memory, reference counts, admission
   * - ``gcl_reader``
     - 1
     - fetches gate control entries for the eight ports and the SPI side
   * - ``tod``
     - 1
     - time of day, PPS, millisecond count
   * - ``regs``, ``spi_slave``, ``mdio_master``
     - 1
     - register file, counters, interrupts, host and PHY management
   * - ``test_clock_controller``
     - 1
     - four group clocks, registered scan enable
   * - ``rmii_clock_divider``
     - 4
     - 50 MHz reference, sample and launch strobes of one side

Each egress port has QUEUES_PER_PORT queues of four frame descriptors in flops.
The count is planned at 8 and is set from the first synthesis to come nearest
31,000 cells. The parser maps PCP to a queue by a shift, so only 4 and 8 are
supported, and 4 saves about 2,400 cells. Line rate does not depend on it.

Pipeline
--------

Line rate is one byte per port every eight core cycles. Cycle 0 is the first
cycle in which the parser's registered tag result is valid and the lookup
request is raised. Without contention a frame then reaches the transmit
register within 12 cycles.

=========  ====================================================
Cycle      Step
=========  ====================================================
1          lookup grant, hash, read of both forwarding ways
2          DOUT of both ways registered
3          compare, VLAN mask, ring block, result registered
4          recovery read
5          recovery DOUT registered
6          update, write-back and accept, result broadcast
7          enqueue
8          egress selects the queue
9 to 10    first preamble dibit loaded on the next launch strobe
=========  ====================================================

The launch strobe comes every second cycle, so the last step takes one or two
cycles, and the bound of 12 leaves two cycles spare. The bridge generates the
preamble, and nothing of the frame leaves before the lookup has chosen its
ports. A frame without recovery passes cycles 4 to 6 unchanged, so the latency
does not depend on recovery.

Recovery requests are strictly serial (read at edge t, DOUT registered at t+1,
write-back at t+2, next read at t+3 at the earliest). The update path from the
registered DOUT through the 16-bit subtract, the 32-bit window shift and the
accept test to the DIN pins is one cycle, and there is no bypass. A second copy
arriving on the next cycle waits for the write-back and reads the update.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 24

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_fdb_way0``, ``u_fdb_way1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - forwarding table, one way each
   * - ``u_frer_table``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - recovery entries
   * - ``u_buf_bank0`` to ``u_buf_bank3``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - cell buffer, word k of every cell in bank k
   * - ``u_cell_link``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.80 x 336.46
     - next-cell links and reference counts
   * - ``u_gcl``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - gate control lists, 128 entries per port

Every macro sits behind a wrapper with A_DLY tied high and the BIST pins tied
off. Bank and link bandwidth is about a quarter used with every port at line
rate.

Read path. At the slow corner the kit gives a clock-to-output of 6.4 ns for the
512x64 macro and 7.3 ns for the 1024x64 macro at a light load. With 5% OCV
(0.37 ns), 0.3 ns uncertainty, a register setup of 0.15 ns and 0.15 ns of wire,
7.3 ns leaves about 1.7 ns of the 10 ns period. Every DOUT bit is therefore
loaded by a register beside the pin with no logic in front, and read data is
used one cycle after it leaves the macro.

Write path and hold. Address, data and mask pins have negative setup at the
slow corner, but hold of 0.85 to 1.05 ns at the usual slews (the kit's table
runs from 0.31 to 1.38 ns). A register's clock-to-output is about 0.4 ns, so a
pin fed straight from a register needs about 0.6 ns more, one delay cell
(sg13g2_dlygate4sd3_1, 16.3 um2). About 850 macro input pins need it, 14,000
um2 or 1.5% of the cell area. With the inter-group paths in capture mode the
hold buffers are estimated at 3% of the cell area against the 8% limit.

Link memory service
-------------------

The link memory holds the free list, the next-cell links and the reference
counts. One free list operation runs at a time:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Operation
     - Cycles
     - Link memory use
   * - cell allocation
     - 3
     - reads the head's link in the first cycle, takes the new head in the
       third and grants the cell then
   * - refusal for lack of cells
     - 1
     - none
   * - frame end
     - 1
     - one write (the cell taken ahead, or a dropped frame's chain) or none
   * - single cell release
     - 1
     - one write
   * - reference count release
     - 3
     - reads the count, writes it back two cycles later (or the chain when
       it reaches zero)

Plain accesses take the memory in the cycles that the free list leaves. The
writers' link entries (the next cell of a cell it has left, a frame's last
cell, its reference count) and the frame readers' link reads take turns in one
round robin of 16 requesters.

A writer raises at most one allocation or frame end at a time. It takes its
first cell, one cell ahead once the first is granted, and one more on
entering each later cell while it holds fewer than 96, so a frame of 1,536
bytes takes exactly the 96 cells reserved for it. It raises its frame end only
when no allocation of its own is pending and its last link entry is written,
and the frame end returns the cell taken ahead, unless that cell has become
the empty trailer cell of a frame that ended inside its first cell. A frame
that ends before its first cell is granted takes no cell ahead and writes no
entry, and its frame end returns the first cell alone. A frame refused at its
start raises nothing more. A writer requests the link entry of
a cell from the cycle after it leaves the cell, whether or not a word of the
next cell waits for its bank, because the bank write arbiter grants the left
cell's last word by the edge that leaves it. The reference count goes ahead of
a pending entry. The entry of a frame's last cell holds the byte count in bits
15:12, the error flag in bit 11, the last cell flag in bit 10 and, in bit 9,
whether inverting the frame's last byte gives a good FCS, while the entries of
the other cells hold the next cell in bits 9:0. The receive CRC check sets
that flag at each byte end when the remainder equals 0xF3B9CF6E, the value
that inverting the last byte turns into the residue 0xDEBB20E3, and the port
keeps the flag of the last stored byte. The entry is loaded when the frame
ends, and only once the pending entry is written, so it never replaces one. It
has no deadline of its own and lengthens the frame end instead.

A frame reader reads the first cell's link entry before the cell's words. It
reads each later cell's entry, named by the entry before it, while it reads
the words of the cell before, once the writer has left that cell and written
its entry. A unicast reader asks for a cell's release in the cycle after its
last word is granted and reads on. It holds one release at a time, so the last
word of the next full cell waits until that release is granted, and so does
the release of the last cell, which follows the cell's last word. A reader of
a frame with several queues releases nothing until FINISH. On an errored frame
the reader XORs the last byte it sends with 0xFF, or with 0x01 when bit 9 of
the last cell's entry is set (Interface, Transmit).

Deadlines of a receive port. Cycle 0 is the cycle in which the SFD is taken,
and the first cell request is raised in cycle 1. The kth byte after the SFD,
counted from 1, is complete in cycle 8k, so
word 0 is complete in cycle 32 and byte 5 overwrites lane 0 at the end of cycle
40. The bank write arbiter serves a word within 8 cycles, and the writer asks
for it in the cycle after the grant. The first cell must therefore be granted
by cycle 32, within 31 cycles of its request. The next cell is requested two
cycles after the writer enters a cell and must be granted before the byte
that starts the following cell, 128 cycles after the one that started this
one. After a first cell granted in cycle 32 that leaves 101 cycles, and 125
for every later cell. A cell's link entry is requested in the cycle after the
writer leaves the cell. It must be granted before the cycle in which the writer
leaves the next cell, 128 cycles later, because that edge loads the next entry,
so it has 126 cycles. The deadline holds for a cell that a full cell follows,
and the last cell's entry waits for it as above. A frame end has no deadline of the writer's own. A reader
that sends the frame cut-through waits for it at the last cell.

The reservation of 96 cells at the first cell (Interface, Buffer and queues)
covers every later cell of the frame, so a next cell never meets an empty free
list. A refusal for lack of cells restarts the frame start holdoff like an
allocation.

Cause of the storm fault in release 1.2. Frame ends went ahead of all
allocations, and first cells ahead of next cells. A fragment costs a first
cell and a frame end, four cycles, and an empty fragment with its preamble cut
to the SFD can follow the last one every six to eight dibits. Five such ports
kept the free list busy with first cells and frame ends, and a port receiving
a long frame waited for its next cell for longer than 101 cycles.

Service order. Operations are chosen by class, each class round robin among
its ports:

#. first cell allocation, or its refusal for lack of cells
#. frame end
#. single cell release of a frame reader
#. next cell allocation
#. reference count release of a frame reader

A frame start less than 128 cycles after the port's last frame start that was
taken up (Interface, Receive), whether it then got its cells or was refused
for lack of them, is refused at once, takes no turn and raises nothing more. So
is a frame start while the port is still ending its last frame, which does not
restart the interval. One port's first cell operations are therefore at least
105 cycles apart, since a first cell operation starts within 23 cycles of its
request, and no window
below but the count release's holds two of them. A port's frame end follows
its own first cell, so a port has at most two frame ends in such a window. A
writer asks for a next cell when it enters a cell and once after its first
cell, and it ends a frame only after its own allocation is granted, so a port
has at most three next cell operations in any 128 cycles.

A unicast reader asks for a full cell's release in the cycle after the cell's
last word is granted, which its two-word buffer allows only once the
transmitter has sent the cell's second word. Its full cells are therefore released at least 113
cycles apart, and a transmit port has at most two single releases in any 97
cycles (a full cell and a short last cell, or a first cell and an empty trailer
cell) and three in any 225. A reader starts a frame only after the last release
of the frame before it is granted, and a frame of 14 bytes or more has four
words, the fourth of which is asked for at least 120 cycles after the start.
Every window of 120 cycles therefore holds the releases of one frame only, and
a transmit port uses the link memory at most three times in it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Request
     - Longest wait
     - Deadline
     - Operations that can go ahead
   * - first cell
     - 25
     - 31
     - the operation in progress (2 cycles), one first cell of each of the
       other 7 ports (21), and the 2 cycles to the grant
   * - frame end
     - 30
     -
     - 2, first cells of the other 7 ports (21), their frame ends (7)
   * - single cell release
     - 49
     -
     - 2, first cells of all 8 receive ports (24), two frame ends of each
       (16), single releases of the other 7 transmit ports (7)
   * - next cell
     - 76
     - 101
     - 2, first cells of 7 ports (21), two frame ends of each (14), two
       single releases of each transmit port (16), next cells of 7 ports
       (21), and 2 to the grant
   * - reference count release
     - 191
     -
     - every class above, as often as the holdoff and the cell rates allow
       in 191 cycles
   * - writer's link entry
     - 100
     - 126
     - 2, its own reference count (1), two turns of each of the other 15
       plain requesters (30), first cells of the other 7 ports (7), two frame
       ends of each (14), three next cells of each and its own one (22),
       three memory cycles of each transmit port (24)
   * - reader's link read
     - 89
     - 124
     - 2, one turn of each of the other 15 plain requesters (15), first cells
       of all 8 ports (8), two frame ends of each (16), three next cells of
       each (24), three memory cycles of each transmit port (24)

Waits are counted from the first cycle of a request to its grant, and for a
plain access only the cycles in which it is requested. Assertions in the link
controller's source hold every request's longest unbroken wait to its bound,
and the holdoff to its rule, in every run, sign-off's included. A checker bound
to the link controller also counts a plain access's waits over dropped
requests, in every run of ``make link-checks``, since sign-off's runs take no
module bound into the design. Whatever the other ports receive, both
allocation deadlines hold with 6 and 25 cycles to spare, and the link entry's
with 26.

Supply of a frame reader. The transmitter takes a byte every 8 cycles, so the
words of a cell last 128 cycles. A word read waits at most 15 cycles at the
banks and its bytes are ready 3 cycles after the grant, so a word asked for 18
cycles before the transmitter needs it is in time. The other words of a cell
are asked for as the buffer frees, 39 cycles before they are needed. Suppose
that a cell's link entry arrives, and its first word is asked for, at least 18
cycles before the transmitter needs that word. The next cell's link read is
requested in the same cycle, and its entry arrives 2 cycles after the grant.
The reader moves on to the next cell in the following cycle and asks for that
cell's first word one cycle later, which is in time if the link read was
granted within 124 cycles. The bound of 89 leaves 35 of them, and the next cell
then meets the same condition, so every cell after the first is supplied in
time. A unicast reader's release of a full cell is granted at least 63 cycles
before the next full cell's last word can be asked for, and the last cell's
words do not wait for it, so the releases never hold up a word.

Three needs are not derived from these bounds, because the bounds that apply
to each add up to more than the time it has. For each, the arrival pattern
that loads it most is derived below and built by a run of ``make
link-checks``. A checker bound to the core there prints the least margin of
each need (``LINK NEED first``, ``cutthrough`` and ``ending``) and fails the
run on a negative one. Sign-off's design check refuses a bind from the
testbench, even one that connects only a module's own ports. The needs are
therefore held by assertions in the RTL, which run in every testbench run,
sign-off's included, and leave the synthesis netlist as it would be without
them. At the pins, a reader that runs short sends a stale byte in its frame,
and a standard frame refused as still ending never leaves, and the
testbench's frame checks fail on either. The frame
reader holds a stored frame's first word to 57 cycles of waiting after the
start (``a_first_word``) and the link read and first word of a cell read
cut-through to 43 cycles of waiting after the writer's entry is written
(``a_cut_through``), and the receive port holds itself ready for a frame
within 126 cycles of the stop (``a_ending``). The writer's own wait for its
entry is not visible in the frame reader, so ``a_cut_through`` holds the
reader's share of that need only. Each assertion was seen to fail with its
time lowered below the least margin.

First word of a stored frame. The transmitter starts the preamble in the
reader's start cycle and is due to take the first byte 64 or 65 cycles later,
by the phase of the launch strobe. The reader asks for the first cell's link
entry from the next cycle, asks for the first word 3 cycles after the link
read's grant, and has its bytes 3 cycles after the word's grant. The link read
and the word read therefore share 57 cycles of waiting, against bounds of 89
and 15. The link read waits only in cycles in which the free list uses the
memory or another plain requester is granted, and each of the other 15 is
granted at most once. The word read waits for other readers' reads of bank 0
and for writes pending on it. The pattern that loads it most starts all eight
readers in one cycle as eight aligned three-byte fragments begin. The last
reader in the round robins then finds 2 cycles of the operation in progress,
24 memory cycles of the fragments' first cells, cells taken ahead and frame
ends, 8 chain entries and 7 link reads ahead of its link read (41 cycles), and
up to 15 cycles at the bank, which leaves 1 cycle. With every class at the
rates of the table above, the link read alone could wait longer than 57
cycles. The run ``first_cell_storm`` builds the pattern with the transmitters
enabled at 33 phases, 4 cycles apart over the 132 cycles between fragments.

Supply of a cut-through reader. A reader that sends a frame cut-through reads
a cell's link entry only once the writer has left that cell and written the
entry, and only then asks for the cell's first word. The writer leaves a cell
on taking the first byte of the cell after it, so the reader must trail the
writer by a cell and by the entry, the link read and the word read. An
untagged frame that is looked up alone starts to transmit 11 cycles after its
tags, which leaves 43 cycles (measured without other traffic) for the writer's
entry, the reader's link read and the word's wait at the bank together, against
bounds of 100, 89 and 15. The pattern that loads it most is such a frame
multicast to the seven other ports, whose readers are released by the same
entry and read the same bank, while the seven other writers leave their cells
in the same cycles. The entry then waits for 2 cycles of the operation in
progress, 8 memory cycles of next cell allocations and 7 entries (17), the
last reader's link read for 6 reads and 8 memory cycles of the free list (14),
and its first word for 6 reads and the writes pending on its bank (up to 15),
46 cycles in all. The run ``cutthrough_phase`` builds it with the multicast SFD
6 cycles before the others' to 6 after, from each port in turn.

Frame end before a standard SFD. A frame after a 96-bit gap and a three-byte
preamble has its SFD 126 cycles after the receive port sees the stop of the
frame before it, since the port sees the stop one dibit after the last dibit.
By then the writer must be idle again, and the port's lookup, report and any
recovery undo must be done. After the stop the writer waits for its last word's
bank write, its cell taken ahead and the pending entry of the cell it left, and
then for the last cell's entry (or a fragment's chain or trailer entries) and
its frame end, against bounds of 8, 76, 100, 100 and 30 cycles. The longest
chain is that of a frame that ends one byte into a new cell, whose cell taken
ahead is asked for as it enters that cell. The pattern that loads it most ends
such frames on eight aligned ports while the eight readers release cells. The
last port's cell taken ahead is then granted after 2 cycles of the operation
in progress, 8 single releases and 21 cycles of the other allocations (34 with
its own), its last cell's entry after up to 15 plain turns and its frame end
after 7 frame ends, about 60 cycles after the stop, which leaves about 66. The
run ``ending_sweep`` ends frames and fragments of 0 to 132 bytes on eight
aligned ports, each followed by two standard frames, while every transmit port
reads a stored frame. ``count_release_load`` ends 129-byte frames, one byte
into their last cell, on seven ports among count releases.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Need
     - Time
     - Pattern counted
     - Least margin
     - Run with the least margin
   * - first word of a stored frame
     - 57
     - 56
     - 36
     - ``ending_sweep``
   * - first word of a cell read cut-through
     - 43
     - 46
     - 12
     - ``underrun``
   * - frame end before a standard SFD
     - 126
     - 60
     - 68
     - ``count_release_load``

Times and counts are in cycles. The margins are from every run of ``make
link-checks`` on the release 1.5 RTL, and no run missed a need. In
``first_cell_storm`` the least margin of a first word was 37 cycles, in
``cutthrough_phase`` and ``count_release_load`` that of a cut-through word 13,
and in ``ending_sweep`` that of a frame end 79. The runs do not reach the counted
patterns, because the fragments' operations and the writers' entries spread
over more cycles than the count assumes. The count of the cut-through pattern
leaves no margin, and the other two hold only if their patterns are the
heaviest, which is argued above but not proved. The needs therefore still rest
on these runs (Design review, DR-41, DR-43 and DR-44), and on the storm sweep,
in which no reader ran short of data and no standard frame was refused.

Area and die size
-----------------

The chip is planned at its measured size of about 51,000 cells (50,975 in the
flat netlist of ``make synth``), which is the cell count at RTL freeze and lies
under the ceiling of 62,000 cells in the sign-off limits. The table gives the
first estimate of each unit, from which the first floorplan was sized, beside
the count of the unit synthesized alone with a 10 ns clock (``make
unit-cells`` at commit bf2f29a, on the RTL of the freeze). Pads and macros
count as one cell each.

==========================================  ======  ========  ========  ========  ========
Unit                                        Copies  Estimate  Estimate  Measured  Measured
                                                    each      total     each      total
==========================================  ======  ========  ========  ========  ========
rx_port                                     8       1,100     8,800     1,405     11,240
tx_port without queues                      8       1,150     9,200     1,183     9,464
egress queues (4 deep)                      8       600       4,800     1,057     8,456
fwd_lookup with VLAN table                  1       1,800     1,800     3,665     3,665
frer                                        1       900       900       2,676     2,676
cell_buffer and gcl_reader                  1       1,800     1,800     6,850     6,850
regs, counters, SPI, MDIO                   1       2,800     2,800     8,580     8,580
tod, test clock controller, resets, pads    1       900       900       667       667
total                                                         31,000              51,598
==========================================  ======  ========  ========  ========  ========

The estimate of the egress queues was made for eight queues per port, and the
count is of the four that the chip has. The rx_port figure is the mean of the
eight copies, which differ in ``PORT_INDEX`` and count 1,394 to 1,410 cells.
The tx_port and fwd_lookup rows are the whole unit less the egress_queues and
frer that it holds. The register row holds regs (7,569), spi_slave (656),
mdio_master (353) and the SPI clock inverter and mux, and the last row holds
tod (527), the test clock controller (34), the reset synchronizer (4), four
RMII clock dividers of 3 cells and the 90 pads.

The units add up to 623 cells more than the flat netlist. Each unit alone
buffers its own ports (about 450 buffers), and the flat netlist drops 21
registers whose outputs the core leaves unread (16 in the receive ports, 4 in
regs and 1 in the lookup).

The register map grew most (by 5,780 cells), because regs keeps every port's
gate list base time and cycle, queue quotas, PTP stamps and frame counters in
its 2,927 flops. The buffer and gate list row follows (by 5,050, with the next
switch time of every port in gcl_reader), then the egress queues (by 3,656 with
half the queues) and the lookup with recovery (by 3,641, from the selection
among eight 48-bit requests and the registers at every macro output).

The first floorplan was sized from the estimate. About 10,800 of its cells
are flops, a scan flop (sg13g2_sdfrbpq_1) takes 63.5 um2 and other cells
average about 11 um2, so its standard cells take 0.908 mm2. With the 1.459
mm2 of the nine macros, a core at 53% starting utilization would be a square
of 2,114 um.

Starting utilization is the area of standard cells and macros over the core
area, measured on the netlist that enters global placement, after the flops
have been swapped for scan flops and before the clock tree and repair.

Release 1.4 adds 1,102 cells, most of them in the frame readers (DR-36), and
its netlist of ``make synth`` counts 52,469 cells and 13,156 registers at its
RTL freeze, and starts at 53.55% in the same outline. Release 1.5 adds 167
clock gates and drops the hold multiplexers that they replace, so its netlist
counts 51,296 cells and 13,157 registers and starts at 53.36%. The 1,024
spare cells of the layout come on top (see Floorplan).

Outline. The die and core were sized once, on the netlist of the RTL freeze,
and are frozen with it: a core of 2,232 by 2,233.98 um (4,650 sites, 591
rows) in a 2,954 um square die, whose area of 8,726,116 um2 the sign-off limits
hold. The netlist of ``make synth`` (50,975 cells, 12,828 flops) starts at
52.90% in that core. The ring sits about 360 um inside the die edge (70 um for
the seal ring, 70 um bond pads, 180 um pads and 40 um for the core ring and the
supply straps).

The west and east sides hold 26 pads. Abutted at their 80 um width with two
180 um corners and the seal ring, they need 2,520 um, so the die is core-limited
and the pads are spread. Between the corners each side has 2,210 um, which
gives a pad pitch of 85 um on the west and east, 92 um on the north and 158 um
on the south.

Pad ring
--------

Each side is listed from the die corner named first. A port's seven pads are,
in order, ``rxd[0]``, ``rxd[1]``, ``crs_dv``, ``rx_er``, ``txd[0]``, ``txd[1]``,
``tx_en``. Pad instances are named ``u_pad_<pin>``, with bus bits as in
``u_pad_rmii3_rxd0``.

=====================  =====  ======================================================
Side                   Pads   Order
=====================  =====  ======================================================
south, west to east    14     clk, rst_n, test_mode, scan_en, iovdd_s, vdd_s,
                              spi_sclk, spi_cs_n, spi_mosi, spi_miso, vss_s,
                              iovss_s, irq, pps
west, south to north   26     iovdd_w, rmii1 x7, vdd_w, rmii0 x7, rmii_refclk_w,
                              rmii2 x7, vss_w, iovss_w
east, south to north   26     iovdd_e, rmii3 x7, vdd_e, rmii7 x7, rmii_refclk_e,
                              rmii4 x7, vss_e, iovss_e
north, west to east    24     iovdd_n, vdd_n0, rmii5 x7, rmii_refclk_n5, vss_n0,
                              mdc, mdio, vdd_n1, rmii_refclk_n6, rmii6 x7, vss_n1,
                              iovss_n
=====================  =====  ======================================================

The ring holds 72 signal pads, five core VDD and five core VSS pads (two of
each on the north side, one of each elsewhere) and one IOVDD and one IOVSS pad
per side. The oscillator is on the pad next to the south-west corner because
the package and board are kept from the previous generation.

Floorplan
---------

The floorplan follows the data flow from the pads through the lookup and the
buffer back to the pads.

- A band of rows 150 um deep runs along the north edge of the core for ports 5
  and 6, their dividers and the MDIO master.
- Below it the four buffer banks stand side by side with their pins facing
  south (1,787 um with three 40 um channels). The link memory sits below them
  with its pins facing north, and the buffer logic fills the channel between.
- Both forwarding ways stand on the south edge with their pins facing north.
  The recovery table and the gate control memory stand 160 um above them with
  their pins facing north as well. The recovery table starts 100 um west of
  the first way and the gate control memory ends flush with the second way, so
  an opening of about 450 um lies between the two, clear of the gap between
  the ways. The lookup, recovery and gate control logic lies north of this row,
  beside the units it serves, and reaches the ways' pins through the opening.
- Between the link memory and the recovery row lies a free band of rows at the
  core centre. It holds the test clock controller, the registers and the queue
  logic.
- The transmit logic of each west and east port is fenced in the core rows in
  front of its own pads, 290 um along the side, centred on the port's pads,
  and 290 um deep or up to the halo of the macro beside it. Each transmit
  side reads the same hub, link and gate control buses as the other seven,
  so without the fences wire length drew all eight into one cluster east of
  the link memory (run 10). A transmit side holds about 2,100 cells and
  53,500 um2, which its fence holds at 0.64 to 0.80 of its rows. A looser
  fence spread the frame readers' gated registers and lengthened their clock
  leaves (run 12).
- The receive logic is left free. Each receive side has about 415 nets to the
  arbiters at the centre (lookup, link controller, register map, time of
  day), so it lies between its pads and those arbiters, and fenced at its
  pads it did not route. The transmit logic of the north ports 5 and 6 is
  free as well, since its nets could reach the hub only through the bank
  row's 42 um channels.
- The pockets beside the macros are 191 um wide beside the recovery table,
  200 um beside the banks and 291 um beside the ways and the gate control
  memory, in rows clear of the 20 um macro halo.

From the south edge the rows stack as the forwarding ways (336 um), the lookup
channel (160 um), the recovery row (336 um), the central band (about 340 um),
the link memory (336 um), the buffer channel (240 um), the banks (336 um) and
the north band (150 um), which fill the 2,234 um of the core.
Channels between macros are at least 40 um. The first placements put the
lookup logic north of the recovery row whichever way that row faced, so with
the row facing south every wire to the table pins crossed the channel and
left it through one 42 um gap, and global routing overflowed there; the run
records give the figures. The RMII receive and transmit registers, each
reference divider register and its buffer stand in the core row in front of
their pads, so the reference leaves its pad within a few hundred picoseconds
of the divider edge. Macros are placed R0 or MX only,
flush with the core edge where they touch it. Signals use Metal1 to Metal5 and
never cross a macro. The SPI pads face the forwarding ways, so their wires use
the channel between the two ways, and the SPI shift logic sits at its north
end. The floorplan is revised from the first placement's congestion and
timing.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare cells for metal-only changes. The stage
``8_spares`` (``flow/spares.tcl``) places them on the placed database, and the
clock tree is built after it. The stage finds the rows, fences, other regions,
placement blockages and placed cells in the database, so only the mix and the
share (``spare_mix`` and ``spare_share`` in ``flow/settings.tcl``) are fixed.
Every group holds the same cells.

=================  =====  ==========  ================================
Cell               Count  Area (um2)  Inputs tied to
=================  =====  ==========  ================================
sg13g2_dfrbpq_1    2      98.0        low (D, CLK and RESET_B)
sg13g2_mux2_1      1      18.1        low
sg13g2_nand2_1     2      14.5        high
sg13g2_nor2_1      2      14.5        low
sg13g2_inv_2       2      14.5        low
sg13g2_buf_2       1      9.1         low
sg13g2_a21oi_1     1      9.1         high (A1, A2), low (B1)
sg13g2_xor2_1      1      14.5        low
sg13g2_tiehi       1      7.3
sg13g2_tielo       3      21.8
total              16     221.4
=================  =====  ==========  ================================

Each input is tied to the level at which it does not decide the output, or
low where the cell has none, so a change that takes one input of a NAND or a
NOR leaves the other tied. The flops are held in reset with their clock low,
so they sit at 0 from power-up and draw no clock power. A tie cell drives at
most 8 inputs, the kit's fanout limit. Outputs are left open. The instances
are named ``spare_<column>_<line>_<n>`` and their tie nets
``spare_<column>_<line>_high0`` and ``_low0`` to ``_low2``. They are marked
do-not-touch and firm, so repair neither sizes nor removes them and later
legalization does not move them.

Count and pitch. The standard cells of the release 1.5 netlist take
1,299,539 um2 at placement, so 1% of it is 59 groups. The rows free of
macros, halos and the test clock controller's area cover 3,216,318 um2, which
gives a pitch of 233.5 um for 59 groups. The core is cut into the coarsest
square lattice whose usable points reach that count, 9 by 9 points at
248 um. A point under a macro or its halo moves to the nearest free row
within half a pitch, and points under the bank row, the forwarding ways and
the link memory have none and are dropped, which leaves 64 groups. A point
that falls in a transmit fence makes its group a member of that fence, since
no other cell may stand there, and each of the six fences holds one group.

=====================================================  ==============
Figure                                                 Value
=====================================================  ==============
groups, cells                                          64, 1,024
spare cell area                                        14,167 um2
share of the standard cell area at placement           1.09%
core cell to its nearest group (Manhattan, placement)  median 121 um, 99% within 228 um, worst 283 um
any point of a core row to the nearest group centre    worst 291 um
=====================================================  ==============

The first distance is the spare stage's report (``spares.rpt``) over the
placed cells. The second is the bound that the spare check
(``make spare-check``) holds every layout to. It covers rows that no cell
uses, and its worst point lies on the core's south edge at (651, 359) um.
An earlier text gave 250 um as the worst distance from a core cell, below
what the stage reports (283 um), and the check found the difference.

A metal-only change uses the group nearest the logic that it changes. An
input is taken off its tie net and joined to the logic net, and the output
joins the net that it is to drive. A flop used as a register moves onto a
clock leaf near it and its reset onto the reset net. The base layers stay as
they are, and only the nets whose pins changed are routed again.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - func, shift, capture
   * - ``rmii_div_w``, ``_e``, ``_n5``, ``_n6``
     - divide-by-two register of the side
     - 20 ns
     - func
   * - ``rmii_refclk_w``, ``_e``, ``_n5``, ``_n6``
     - generated at the reference output pin
     - 20 ns
     - func
   * - ``spi_sclk``
     - pad ``spi_sclk``, falling edge used
     - 80 ns
     - func
   * - ``scan_g0`` to ``scan_g3``
     - the four group clock gates
     - 40 ns
     - shift, capture

Clock tree. The clock enters at the south-west corner. A trunk on Metal4 and
Metal5, with double width and spacing, runs north through the west pocket to
the central band and east along it to the core centre, about 2.2 mm in all. The
test clock controller there drives four clock gates, one per flop group, and
each gate drives one subtree over its own group. The groups are given in the
test section below. They are not regions of the die. The transmit logic of
the west and east ports stands at its pads and the receive logic between the
pads and the centre, so every group spreads over most of the core
(``doc/images/groups.png``, made by ``make group-map``, shows g0 red, g1 blue,
g2 green and g3 orange). Each subtree therefore spans the core, and its
insertion is set by the fenced transmit logic nearest the corners. The tree
is built with a skew bound of 0.3 ns. Held to no skew, the builder delayed
every sink to match that logic and took the insertion over its cap. A tree
buffer of the smallest size whose net spans more than 150 um takes the next
size, since such hops took 0.2 to 0.33 ns each on the latest branches behind
the functional gates. A functional gate that drives other gates and more
than one load gets a buffer of that size behind it, because the kit's clock
gates come in one size and such a gate's slow edge delays every gate below
it. Trim buffers then raise early branches below the group
gates to 0.2 ns short of the 99th percentile of the sinks at the placement
estimate, because trimmed branches came out up to 0.19 ns later once routed
and then held the latest sinks of the die. The test clock controller's own
registers, which hang on the trunk, are trimmed at their own pins. The SPI shift
logic runs on the inverted ``spi_sclk`` in func mode and on g2's clock in test
mode, through a clock mux.

Insertion and skew. Insertion is capped at 3.5 ns from the pad and skew at
0.6 ns over every sink, SRAM clock pins included. The estimate at the slow
corner is 0.2 ns in the pad, 1.0 ns in the buffered trunk, 0.35 ns in the
group gate and 1.3 ns in a subtree of about 2,700 sinks, 2.85 ns in all. This
leaves 0.65 ns, which the trunk must not spend on detours around the macros.
With the fenced transmit logic the own clock check read 3.293 ns (run 12).
The 167 functional gates of release 1.5 deepen the tree under 5,131 sinks,
and with the trims of run 12 the first 1.5 layout read 3.608 ns; with the
hop sizing and the routing allowance the release layout reads 3.356 ns,
with 0.384 ns of skew over every sink. The first layout of release 1.8 read
3.522 ns at port 2's gate control, below two chained gates of which the upper
drove three gates over 148 um (run 17), and the release 1.8 layout, with the
buffers behind the upper gates, reads 3.341 ns with 0.430 ns of skew. The
release 1.9 layout reads 3.405 ns with 0.449 ns (run 19).
The four gates stand together at the centre, so the subtrees start at one
point and skew between groups comes from the subtrees alone.

Reference clocks. Each divider is a register toggling every core cycle, reset
to 0. The four dividers share the reset, toggle in phase and are kept from
merging in synthesis. Each drives its reference pad through one clock buffer,
on which the generated clock is defined. The receive registers load on the edge
that makes the divider rise and the transmit registers on the edge that makes
it fall. The divider's logic loads and its successor on the scan chain hang on
a buffer of their own, so its output net carries the clock buffer and that
buffer only. Repair takes the divider's net for part of a clock and would not
hold its fanout to the library's limit of 8.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer in the core. The SPI domain has no reset synchronizer because SCLK
does not run freely. ``spi_cs_n`` high or ``rst_n`` low clears its bit counter
and shift register, and ``rst_n`` alone clears its request toggle and held
request. The minimum lengths and what each reset clears are given in the
:doc:`interface`. Reset release is timed as recovery and removal in the
core and, against the stated minimum times, in the SPI domain.

====================  =============  ===========  =========================================
Mode                  ``test_mode``  ``scan_en``  Group clocks
====================  =============  ===========  =========================================
func                  0              ignored      all four gates open
shift                 1              1            gate g passes the pulse of cycle 4k + g
capture               1              0            all four pass one pulse every four cycles
====================  =============  ===========  =========================================

Each group shifts at 25 MHz, 10 ns after the previous one, which spreads the
shift current across the cycle for the tester supply and the package. The
controller registers ``scan_en`` and drives every scan enable pin from that
register through a buffer tree. After each change it gives at least four core
cycles with no pulse on any group, so the scan enable tree has 40 ns to settle
and the last shift, the capture and the next shift pulse are at least 40 ns
apart. The group gates tie their test enable low, because shift must pulse one
group at a time. Each mode has its own constraints.

Pin timing
----------

RMII. The PHY launches receive data on the reference rising edge at the bridge
pin and holds it valid from 10 ns after the edge to 2 ns after the next. The
bridge must have its transmit data valid within 12 ns of the reference rising
edge. The kit's Liberty gives at the slow corner (1.08 V, 125 C):

==================================================  ========  ========
Pad and load                                        Slow      Fast
==================================================  ========  ========
sg13g2_IOPadOut16mA into 10 pF, rising output       4.31 ns   1.88 ns
sg13g2_IOPadOut16mA into 10 pF, falling output      4.05 ns   1.51 ns
sg13g2_IOPadOut30mA into 10 pF, rising output       4.15 ns   1.87 ns
sg13g2_IOPadIn, rising input, 2.4 ns input slew     0.16 ns   0.07 ns
sg13g2_IOPadIn, falling input, 2.4 ns input slew    1.87 ns   1.52 ns
sg13g2_IOPadOut4mA into 10 pF, rising output        8.67 ns   3.80 ns
==================================================  ========  ========

Transmit budget. Data is launched one core cycle after the divider's rising
edge, half a reference period. Measured from the reference edge at the pin,
with late data and early reference at 5% OCV, the slow corner gives

.. code-block:: text

   data:       register 0.42 + wire 0.05 + pad 4.31          = 4.78 ns x 1.05 = 5.02 ns
   reference:  register 0.42 + buffer 0.25 + wire 0.05 + pad 4.31 = 5.03 ns x 0.95 = 4.78 ns
   valid after the reference edge: 10 + 5.02 - 4.78 + leaf skew 0.1 + uncertainty 0.3 = 10.64 ns

which leaves 1.36 ns of the 12 ns. The common clock path up to the shared leaf
is removed by path pessimism removal. The budget holds only while the
reference and data paths match. A 30 mA reference pad with a 16 mA data pad, a
scan mux after the ``txd[0]`` register and 0.6 ns of skew between the divider
and the transmit register add up to the full 12 ns. Three rules keep the
margin.

- The reference and data pads of a side use the same cell
  (sg13g2_IOPadOut16mA) and the same modelled load of 10 pF.
- The divider and the transmit output registers of a side hang on one clock
  leaf. The registers sit beside their pads, and the leaf net runs along the
  pad row. The transmit sides of ports 2 and 4 shift in g3 (see the test
  section), so their output registers hang on a leaf of the g3 tree at their
  pads instead. Their clock path leaves the divider's at the group gates, so
  the skew between the two leaves and 5% OCV on the unshared 1.65 ns of gate
  and subtree (0.17 ns) count against the margin. Sign-off holds every port
  register within 0.3 ns of the mean arrival, so the two may lie 0.6 ns apart
  and the margin is then 0.7 ns. In run 10 the port registers spread by
  0.14 ns, and sign-off gives the outputs of ports 2 and 4 0.93 ns and
  0.80 ns of setup slack at the slow corner, against 1.11 ns for the worst
  transmit output of run 07.
- Each data pad is driven straight from its register. The chain of port k ends
  in the ``txd[0]`` register, so no scan mux follows it.

Data changes about 9.3 ns after the reference edge at the fast corner, far
from the PHY's hold window.

Receive budget. A receive register samples on the core edge that launches the
next reference rising edge, so it captures the dibit launched one reference
period earlier. At the slow corner, with the reference path late and the
register on another leaf (0.6 ns skew),

.. code-block:: text

   arrival:   1.05 x (0.42 + 0.25 + 4.31) + 10 + 1.05 x (1.87 + 0.1) = 17.30 ns
   required:  20 - skew 0.6 - setup 0.2 - uncertainty 0.3            = 18.90 ns

so setup has 1.6 ns of slack, and 2.1 ns when the receive registers share the
side's leaf. Data changes no earlier than 2 ns after the edge that launched the
reference, which gives hold about 3.4 ns at the fast corner. Board delay of the
reference to the PHY and of the data back counts against the setup slack.

SPI. The master makes MOSI and CS_N valid 32 ns after SCLK rises, and the
bridge samples them on the falling edge, 40 ns after the rise at 12.5 MHz with
a 50% duty cycle. MISO is launched on the falling edge and must be valid 30 ns
later.

.. code-block:: text

   MOSI setup:  40 + 0.95 x (pad 0.86 + inverter 0.1 + mux 0.2 + tree 0.8)
                - (32 + 1.05 x (pad 1.87 + wire 0.2)) - setup 0.2 - 0.3 = 7.2 ns
   MISO valid:  1.05 x (1.87 + 0.1 + 0.2 + 0.8) + 0.45 + 1.05 x 8.67 = 12.7 ns after the edge

MOSI holds until the next rising edge, 40 ns after the sample. MISO is modelled
at 10 pF, and leaves 17 ns of its 30 ns.

MDIO. ``mdc`` runs at 2.5 MHz from a core register, and ``mdio`` changes at
the falling edge of ``mdc``, giving the PHY 200 ns of setup and hold. Read data
from the PHY is valid 300 ns after ``mdc`` rises. It passes a two-register
synchronizer and is used about 370 ns after the rise, after the 8.7 ns of the
``mdc`` pad and 1.9 ns of the ``mdio`` input pad.

Timing exceptions
-----------------

Each multicycle or false path inside one clock holds only while the design or
the tester keeps the rule given with it in the constraints. The table names
the assertion or bench that checks each rule. The RMII assertions stand in
``kowhai_timing_tb``, which wraps ``kowhai_tb`` and repeats all of its runs,
because the sign-off bench must not reach inside the design. At the divider,
``rmii_sample`` must be high exactly in the core cycle that ends one reference
period after a rising reference edge, and ``rmii_launch`` exactly in the cycle
that ends half a period after it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Modes
     - Checked by
   * - RMII receive, setup at the second core edge after the launching
       reference edge and hold at that edge
     - func
     - ``kowhai_timing_tb``: ``sample_phase`` for each divider,
       ``receive_strobe`` and ``receive_data`` for each port
   * - RMII transmit, hold against the launch edge after the rising
       reference edge
     - func
     - ``kowhai_timing_tb``: ``launch_phase`` for each divider,
       ``transmit_strobe`` for each port
   * - No hold check from ``rmii*_rxd[0]`` to the functional data pin of
       ``rxd_sample[0]``
     - shift, capture
     - Scan shift simulation for shift. For capture only the tester's rule is
       checked, by ``held_through_capture`` in the test clock controller's
       testbench on a modelled scan input
   * - Scan enable tree, setup at four core periods and hold at the change
       edge
     - shift, capture
     - Quiet window check in the test clock controller's testbench
   * - ``scan_enable`` held at 0 by case analysis
     - func, capture
     - ``scan_enable_low`` and the functional mode check in the test clock
       controller's testbench
   * - Other tester pins bounded at one core period in and two out
     - shift, capture
     - Not checked. The scan benches hold these pins constant, so the bound
       rests on the tester's protocol in ``integration.rst``
   * - ``irq``, ``pps``, ``mdc`` and ``mdio`` bounded at two core periods
     - func
     - ``kowhai_timing_tb``, in all eight runs: ``irq_held`` and ``pps_held``
       (each value held for two core cycles at least), ``mdc_half_slot``
       (``mdc`` held for 20 cycles), ``mdio_setup`` and ``mdio_hold``
       (the drive and enable of ``mdio`` change only with ``mdc`` low, 20
       cycles or more from each rising edge of ``mdc`` on either side)

No testbench drives the chip in capture, so the tester's holding of the scan
inputs and other pins through a capture pulse is checked only against the test
clock controller. The SPI, reset and MDIO input bounds lie between unrelated
clocks or come from asynchronous pins, and are not part of this table. Every
assertion in the table was seen to fail once on a copy of the RTL with a strobe
moved off its phase, a shorter quiet window or the ``test_mode`` gate removed.
``tests/rmii_timing/self_test.py`` (``make rmii-timing-self-test``) repeats the
RMII cases and four more on the slow outputs: ``mdc`` rising after 10 cycles of
the slot, ``mdio`` changing as ``mdc`` rises, and ``irq`` and ``pps`` toggling
each cycle, each refused by its assertion.

Test
----

The design has full scan with clock gating. The flow swaps the flops for scan
flops after the floorplan and stitches eight chains by location after global
placement, two in each shift group, with lengths within 5% of each other.
Chain k takes its scan input from ``rmiik_rxd[0]`` and ends in the register
that drives ``rmiik_txd[0]``, so the group of that register is the group in
which the chain ends.

Shift groups. A flop belongs to the group whose gate in the test clock
controller clocks it, so the groups are set by the clock connections of the
RTL. Each group holds a quarter of the scan flops within 5%, and the
``txd[0]`` registers of exactly two ports lie in each group. The flop counts
are those of the release 1.5 layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Chains
     - Flops
   * - g0
     - ports 0 and 1, receive side of port 2, ``u_rmii_div_w``, register
       blocks of ports 0, 1 and 2, forwarding way 0 and its read register
     - 0, 1
     - 3,321
   * - g1
     - ports 3 and 7, receive side of port 4, ``u_rmii_div_e``, register
       blocks of ports 3, 4 and 7, forwarding way 1 and its read register
     - 3, 7
     - 3,321
   * - g2
     - ports 5 and 6 with their dividers, the global registers, VLAN table and
       recovery counters of the register map, SPI core side, MDIO, time of
       day, reset control, register block of port 5, the lookup's grant
       registers
     - 5, 6
     - 3,287
   * - g3
     - cell buffer, lookup with recovery, gate control, transmit sides of
       ports 2 and 4, register block of port 6
     - 2, 4
     - 3,221

The assignment follows from the pinout. The west and east sides hold three
ports each, which share one divider and one reference pad, and a group can
end only two chains, so one port of each side must have its ``txd[0]``
register in another group. The north ports each have a divider of their own
and can stay together in g2. The receive and transmit sides of a port are
separate units, and only the transmit side holds the scan-out register, so
the transmit sides of ports 2 and 4 (594 flops each) move and their receive
sides stay with the side's divider, which keeps the receive budget as it was.
Their pads lie at the north ends of the west and east sides, and the g3 tree
reaches their three output registers there as the g0 and g1 trees reach those
of the other ports. They join g3 rather than g2, since g2 already ends chains 5
and 6, and with them it would hold 4,403 flops. The register block of a port (its 227 configuration and time-stamp
flops and its four 16-bit counters, 291 flops) sits at the core centre,
where the gates stand, and each block takes the clock of its port's receive
side. The block of port 6 goes to g3 instead, which would otherwise hold
2,935 flops, and g2, 3,506. The cost of the assignment is that the transmit
output registers of ports 2 and 4 no longer share their side's leaf with the
divider (see the transmit budget).

Release 1.5 moves the two forwarding ways with their read registers (63
flops each) to g0 and g1 and the lookup's grant registers (8 flops) to g2.
With the memories idle, the g3 slot still took 30.2% of the shift cycle's
energy, because the lookup's compares and its selection among the eight
requests switch behind those registers in every shift cycle (see Power,
Memories in shift).

Stitching. Each group's flops are shared by location between the two chains
that end in it, so no chain leaves its group and no lockup latch is needed.
In runs 09 and 10 the chains hold 1,595 to 1,613 flops (1.12% apart). The balance
of the groups is therefore a rule on the clock connections of the RTL, and
the floorplan and scan check recounts the groups from the clock connections
of every placed layout. The stitch crosses groups only when the chains of
some group would otherwise differ by more than 5% from the rest, and a
crossing can only move flops of a later group into a chain that ends in an
earlier one, so it cannot lengthen the chains of g3. Every crossing obeys two
rules. Within a shift step the groups pulse in the order g0, g1, g2, g3, so a
chain may cross only from a group u that pulses later to a group d that pulses
earlier (for example g3 to g0). The downstream flop then captures before the
upstream flop changes, and the path has 10(u - d) ns of hold and
40 - 10(u - d) ns of setup, or 5 ns more hold and 5 ns less setup behind the
lockup latch below, which opens when the upstream pulse ends. A crossing the
other way would pass a bit through two flops in one step, and a
lockup latch cannot prevent that with staggered pulses. Every crossing also
passes a lockup latch, transparent while the upstream group's clock is low,
so it would stay correct even with both groups pulsed on one edge. The chain
table (:doc:`chains`) lists every crossing. Each scan output is timed against
the group of its register, and every scan input against the g3 pulse, since
the tester changes the inputs once a shift cycle after the last pulse.

The group sequence counts freely from reset, and the controller pulses the
groups in every cycle of the shift window outside the quiet cycles, so any
window of 4N core cycles gives every group N pulses. The tester changes the
scan inputs once a shift cycle, after the g3 pulse, so every window must begin
with a g0 pulse, or the chains of g0 take their bits one shift late. The
tester sets this by counting core cycles from the release of ``rst_n``, and a
stitch that crosses groups rests on the same count. A capture window of 4M
core cycles after the quiet cycles gives M capture pulses. Shift holds ``rst_n`` high (``set_case_analysis`` in
the shift constraints), and no reset of the core is derived from a register,
so shifting a register block never resets another chain. The SPI transfer
state is also cleared by ``spi_cs_n``, which the tester holds low in the test
modes. In the shift mode the clock skew is taken within each group, since the
groups are pulsed apart on purpose.

Functional clock gates are the kit's latch-based gate (sg13g2_slgcp_1) behind a
wrapper, with the core scan enable as test enable. ``rst_n`` bypasses its
synchronizer in test mode, so capture can test the reset tree.

IRQ_ENABLE.active_low (:doc:`interface`) is an ordinary scan flop on the
IRQ_ENABLE register's gated clock, in g2, and lies on chain 5
(:doc:`chains`).

Power
-----

The core draws most of its power in its clocks. At full line rate on all
eight ports, sign-off's power check of the routed layout of release 1.4 (run
12, slow corner) gives 79.43 mW, of which 39.62 mW are the pads and 39.81 mW
the core. The clock network takes 16.27 mW and the flops 20.57 mW, against
2.41 mW of logic and 0.57 mW of SRAM accesses. A scan flop whose clock runs
every cycle draws about 3.4 uW in its clock pin alone, whatever its data
does, and 5,953 of run 12's 13,156 flops (45%) drew over 2.5 uW, the mark of
a clock that runs every cycle.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits the power of a routed layout by class and by
unit at the slow corner, with the activity of the gate-level runs that
sign-off's power check (``POWER_WORKLOAD=func``), the shift drop check
(``POWER_WORKLOAD=shift``) and the capture drop check
(``POWER_WORKLOAD=capture``) use. The clock network holds every cell between
the clock pad and the register clock pins, with the charge of those pins and
wires. The flop clock pins are the flops' internal power with their other
pins at rest, and flop data is the remainder of the flops. Logic cells are
counted to the unit with the most registers in their fanout cone, and clock
cells are shared over the units of their sinks.

The breakdown is computed by the router's timer, which takes a flop clock
pin's state-independent power entry only in states that no other entry of
the Liberty covers, and so puts the flops of run 12 at 11.46 mW against
sign-off's 20.57 mW. The sum of its other classes agrees with sign-off's
within 0.1%, and ``make power-breakdown`` fails where it does not.
The core figures and targets of this document are sign-off's, and the
breakdown serves to rank the classes and units.

=====================  ==================  ==================
Class, run 12 (mW)     Full line rate      Random shift
=====================  ==================  ==================
clock network          16.31               10.73
flop clock pins        10.12               6.33
flop data              1.34                12.20
logic                  2.40                6.77
SRAM accesses          0.57                7.66
core                   30.70               43.67
pads                   39.62               20.90
=====================  ==================  ==================

At full line rate, by unit (run 12, mW):

=============  ===========  ==========  ===========  =====  =====  =====
Unit           Clock net    Flop clock  Flop data    Logic  SRAM   Total
=============  ===========  ==========  ===========  =====  =====  =====
rx_port (8)    4.93         3.22        0.78         0.80   0      9.73
tx_port (8)    4.84         2.84        0.37         1.00   0      9.05
fwd_lookup     1.67         1.45        0.03         0.03   0.02   3.19
regs           2.00         0.96        0.02         0.01   0      3.00
cell_buffer    1.09         0.68        0.07         0.43   0.55   2.80
gcl_reader     0.63         0.46        0.02         0.11   0      1.22
others         1.10         0.51        0.05         0.03   0      1.70
=============  ===========  ==========  ===========  =====  =====  =====

The clock network and the flop clock pins take 86% of the core at line rate,
and the eight ports hold 61% of it. In shift the memories take 7.66 mW, a
sixth of the core, though the nine macros are clocked by one group only.

Fences. The 1,864 nets that run from the rest of the core into the six
fenced transmit sides switch 1.13 mW at line rate, 0.49 mW of it on clock
nets, and the 623 nets out of them 0.02 mW, against 5.77 mW drawn inside the
fences. A layout without the fences was not measured. Run 11, the last
layout without them (the 1.3 ECO of the 1.2 database), drew 78.63 mW in all
and run 12 79.43 mW with 1,102 more cells, so the fences cost well under the 1.13 mW that their
crossing nets switch, and they hold the transmit output registers beside
their pads for the RMII output budget. The floorplan keeps them.

Measures
~~~~~~~~

The measures of release 1.5 follow from that split. Logic and memory accesses
take under a tenth of the core at line rate, so the clocks of registers that
load rarely are gated, and the memories are held idle in shift, where they
take a sixth.

- Register groups that load in a minority of cycles at line rate get a clock
  gate of their own (the kit's latch-based gate behind ``kowhai_clock_gate``,
  with the core scan enable as test enable), as in "A Design of Low-Power
  8-bit Microcontroller" (section II.4) and for pipeline registers in
  "Power-Minimized Embedded Core Generation from MDL" (section 3.3). The
  enable of each gate is the union of the load conditions of its registers,
  so a register loads in exactly the cycles of release 1.4, and the hold
  multiplexer goes where the enable equals the load condition.
- The read data register of every memory wrapper loads only in the cycle
  after a read, so it is gated by the wrapper's read flag.
- Every memory wrapper holds the macro's enable, read and write pins low while
  the core scan enable is high (see Memories in shift below).
- Memory enables were reviewed for accesses whose data is never used, as in
  section II.2 of the former document. Every read's data is used and every
  write is qualified by its grant, so no enable changes.
- The operands of the CRC tree, the hash and the gate time compares are
  already held by load-enabled registers (section 3.2.1 of the latter). No
  other logic cone draws enough to pay for more.

Prediction. A flop behind a gate that is closed saves its clock pin (3.4 uW)
and about half of its share of the clock tree (1.2 uW a sink in run 12, of
which the leaf buffers and wires behind the gate stop), so about 4 uW at full
closure. A gate costs about 1.1 uW, since its own clock pin runs every cycle.
A group of n flops whose gate is open a share d of the cycles therefore saves
n x 4 uW x (1 - d) - 1.1 uW. The duty d of each enable was derived from the
line rate and the frame mix of the power workload (a byte in 8 cycles, a dibit
in 2, a cell of 16 bytes in 128, one lookup per frame of 5,408 cycles on
average) before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 18 18

   * - Measure
     - Gates
     - Flops
     - Duty
     - Predicted
   * - receive side: CRC, parser bytes and header, receiver byte, cell writer
       cells and positions, lookup result (eight copies)
     - 64
     - 1,544
     - 0.001 to 0.49
     - 5.26 mW
   * - transmit side: queue pointers and levels, finish, frame reader cells
       and reads, transmitter byte and count (eight copies)
     - 48
     - 1,416
     - 0.004 to 0.12
     - 5.38 mW
   * - memory read data registers
     - 9
     - 368
     - 0 to 0.13
     - 1.40 mW
   * - lookup stages, recovery access and rollback, cell buffer holdoff,
       free list, admission and arbiters, gate list state
     - 29
     - 1,024
     - 0 to 0.35
     - 3.93 mW
   * - register counters and status, SPI request and response, MDIO frame and
       slots, seconds and millisecond counts
     - 17
     - 779
     - 0 to 0.02
     - 3.07 mW
   * - total
     - 167
     - 5,131
     -
     - 19.0 mW

The prediction rests on full closure costing 4 uW a flop. The gate list state saves its share
only while no port runs a gate list, as in the power workload, and the
counters, SPI and MDIO save theirs only while those interfaces idle.

Result. Sign-off's power check of the release layout (run 13) gives
56.68 mW at full line rate, of which 39.62 mW are the pads and 17.06 mW the
core, 57.1% below the 39.81 mW of run 12 and well inside the goal of
35.83 mW. The clock network fell from 16.27 to 8.81 mW and the flops from
20.57 to 5.57 mW, while logic (2.12 mW) and SRAM accesses (0.57 mW) stayed
about as they were. The breakdown of the two layouts on the same workload
gives the savings by unit, on the router's timer.

==============================================  =====================================  ==========  ==========
Measure                                         Units                                  Predicted   Breakdown
==============================================  =====================================  ==========  ==========
receive side                                    rx_port                                5.26 mW     4.24 mW
transmit side                                   tx_port                                5.38 mW     4.33 mW
memory read registers, lookup, buffer, lists    fwd_lookup, cell_buffer, gcl_reader    5.33 mW     4.37 mW
register file and management                    regs, spi_slave, mdio_master, tod      3.07 mW     2.94 mW
core                                            all                                    19.0 mW     15.85 mW
==============================================  =====================================  ==========  ==========

The breakdown reads the flop clock pins at about half of sign-off's figure,
so its savings stay below sign-off's core saving of 22.75 mW. On sign-off's
figures the prediction of 19.0 mW fell short by a sixth. It allowed about
3 mW for the clock tree behind the gates, and the clock network fell by
7.46 mW, since the leaf buffers behind a closed gate stop with its flops.

Clock gates and resets
~~~~~~~~~~~~~~~~~~~~~~

Every register behind a functional gate has the asynchronous reset of its
domain, so ``rst_n`` clears it whether its gate is open or not. Three cases
need care, and each holds as follows.

- A register with a synchronous clear behind a gate. No register of the core
  has a synchronous reset, but some load a constant on an event (a one-cycle
  pulse such as the parser's ``tags_valid`` that clears itself, a count that
  restarts at a frame start). Such a load is a load like any other, so its
  condition is a term of the gate's enable, and the gate is open in the cycle
  of the clear.
- A gate enable that depends on state that a reset clears. While ``rst_n`` is
  low every register holds its reset value, and an enable also reads inputs,
  which may move (the PHYs go on driving the receive pins). An enable that
  opens in reset loads a register that the reset holds at its reset value, so
  no value of the enable in reset matters. The gates of the register map, the
  core side of the SPI slave, the MDIO master and the time of day also open
  while the core reset is asserted, as the register map's gates have done
  since release 1.3.
- The first cycle after a reset. The core reset is released through the
  two-register synchronizer, so at least two core edges pass with the reset
  still asserted at every flop, and the latch of every gate is transparent in
  each clock-low phase. At the first edge that the released flops see, every
  latch holds an enable computed from reset values, and it passes the edge
  exactly where a register of release 1.4 loads. The SPI domain has no
  functional gate, so its reset by ``spi_cs_n`` meets no gate.

The testbench's ``resets`` run applies each reset alone and both together at
their minimum lengths, in mid-traffic, across the SPI request handshake and
with an access in the first cycle after each one, and it passes unchanged on
the release 1.5 RTL and netlists. Sign-off's netlist runs of the same
testbench start from random register and latch contents, and its register
comparison takes each clock gate as the enable of its registers from matching
start states. The four-state checks of the RTL and of the routed netlist hold
every control output known after the reset.

Timing of the gates. A gate's enable must set up at the gate's clock pin,
which the tree reaches earlier than the gate's registers, and a register
behind a gate launches later than one on a free branch. The enables are the
load conditions of release 1.4, computed from registers in one or two levels
of logic, and none is taken from a memory's output pin. The added stage
deepens the tree under 5,131 sinks. In the release layout the tightest gate
enable has 0.92 ns of setup at the slow corner (the router's timer on
sign-off's parasitics), at a gate list target gate of release 1.4, so every
gate of release 1.5 has more. Insertion is 3.356 ns
against the cap of 3.5 ns, skew 0.384 ns and the hold buffers 2.99% of the
cell area (see Clocks).

Memories in shift
~~~~~~~~~~~~~~~~~

The nine SRAMs are clocked by the g3 group clock, and their enables come from
scan flops, so in release 1.4 every shift cycle read or wrote them at random.
The kit's Liberty charges 36 to 49 pJ for an access of a 1024x32 macro and
nothing for an idle clock edge, so the slot that follows the g3 pulse took
38.1% of each shift cycle's energy (585 pJ against 306 to 335 pJ for g0 to g2,
run 12). Each wrapper now holds its macro's enable, read and write pins low
while the core scan enable is high. The forwarding ways and the recovery
table hold their address, data and mask pins at 0 as well, because their
1024x64 and 512x64 macros charge 0.05 to 0.18 pJ for every edge of those pins
even while idle, and the lookup's scan flops toggle them in every shift
cycle. The core scan enable is the test clock
controller's register of ``scan_en`` and ``test_mode`` together, so it is low
in functional mode whatever the ``scan_en`` pin does, and low in capture. The
edge at which that register changes carries no group pulse, and four quiet
edges follow it, so no memory clock edge meets a changing hold.

Nothing is written in shift, so the memories keep through a whole load and
unload what functional mode or the last capture left. The macros' outputs hold
their last read data through shift. At a capture pulse the read data register
loads that held output where its scan-loaded read flag is set, and the macro
performs the read and write that the scan-loaded enables and address ask for.
The data of a read issued at a capture pulse is therefore seen only at a
second capture pulse, so a pattern of one pulse must treat the flops that a
memory read reaches as unknown. After a functional reset and the sweep, the
forwarding ways and the recovery table hold zeros, and the other memories
hold what was last written. The scan shift simulation fails if a macro's
enable, read or write pin is high or rises at any time from the first shift
pulse of a window to its last, the quiet cycles excluded.

Leaving test mode for functional use takes a reset by ``rst_n``, since the
flops, the read flags and the memories' last outputs hold scan data.

Shift prediction. Removing the 260 pJ of memory accesses from the g3 slot of
run 12 leaves 306, 309, 335 and 325 pJ, so the slots should take 24.0%,
24.3%, 26.3% and 25.5%, each within 1.5 points of a quarter, and the shift
power should fall by about a sixth. The first layout with the memories idle
gave the g3 slot 30.2%: the memory accesses were about two thirds of its
excess, and the rest came from logic that g3's registers drive, chiefly the
lookup's compares and request selection and the idle input pins of the
lookup memories. The held input pins and the regrouped ways and grant
registers (see Test) take the g3 slot to 27.80% in the release layout, with
23.83%, 23.81% and 24.57% for g0 to g2 (``make shift-power-groups``). The
shift power falls from 43.68 to 35.17 mW and the shift drop from 0.615% to
0.491%, 19.5% and 20.2% lower, against the sixth predicted.

Supply. Five core VDD and five core VSS pads feed a core ring on TopMetal1 and
TopMetal2. A mesh of TopMetal1 straps (vertical) and TopMetal2 straps
(horizontal) covers the core, with via stacks down to the Metal1 rails of the
rows. Over the SRAMs, which block Metal1 to Metal4, Metal5 and TopMetal1 straps
reach the macros' Metal4 supply pins.

IR budget. The limit is a static drop of 2% per rail at 1.25 times the higher
load of full line rate on all ports and random-pattern shift. Static drop is
linear in load current, so the limit is 1.6% at the measured load, 19 mV at
1.2 V. The core load is estimated from the typical Liberty at about 50 mW at
full line rate. The clock pins of 10,800 flops take about 28 fJ per cycle,
30 mW at 100 MHz before gating, the clock tree adds about a third, and the
SRAMs and logic about 10 mW. In shift each flop is clocked at 25 MHz, which
gives an estimated 15 mW even with most flops toggling. The functional load was
therefore expected to set the figure, but the measured shift load is higher
(see the test workloads below). At 1.25 times 50 mW the five VDD pads carry
about 10 mA each. A mesh of 10 um straps at a 100 um pitch on TopMetal1
(0.021 ohm/sq) and TopMetal2 (0.0145 ohm/sq) drops under 1 mV from the ring to
the core centre at that load, so most of the budget is left for the ring, the
pad connections and the via stacks.

Test workloads. The sign-off drop check uses the functional workload at the
slow corner. The project's own drop checks apply the activity of a gate-level
simulation of the routed netlist to the same grid at the slow corner, fed at
the supply pads where the grid's straps reach into them, and hold it to the
same 2% at 1.25 times the measured power. The shift drop takes the second half
of a random-pattern shift through all eight chains, where every flop holds
random data (``make scan-shift-sim shift-ir``). For the capture drop the
chains are loaded again with random data, then ``scan_en`` falls, the
controller's quiet window passes and a train of eight capture pulses follows,
all four groups on one edge every 40 ns. The activity window opens 20 ns before
the first pulse and closes 20 ns after the last, so it holds eight whole
capture cycles (``make scan-capture-sim capture-ir``).

The core power of each workload, pads excluded, at the slow corner, with the
drop of the worse rail, is given below for run 10 (release 1.2) and run 13
(release 1.5). The drops are at the measured power, against the limit of 1.6%.

==========================  ============================  ===================  ==================================
Workload                    Source                        Core power           Drop
                                                          run 10, run 13       run 10, run 13
==========================  ============================  ===================  ==================================
Full line rate              sign-off drop check           38.4 mW, 17.1 mW     0.39%, 0.22% (2.33 mV, VSS)
Random-pattern shift        own shift drop check          41.3 mW, 35.2 mW     0.46%, 0.39% (4.24 mV, VSS)
Capture, eight pulses       own capture drop check        14.1 mW, 17.6 mW     0.18%, 0.24% (2.55 mV, VSS)
Capture, worst pulse        own capture drop check        18.3 mW, 24.6 mW     0.22%, 0.29% (3.18 mV, VSS)
==========================  ============================  ===================  ==================================

The shift check also splits the activity of 64 shift cycles by the 10 ns slot
that follows each group pulse (``make shift-power-groups``). In run 10 the
slots of g0 to g3 took 291, 291, 324 and 539 pJ a pulse, 20.1%, 20.2%, 22.4%
and 37.3% of the cycle's energy, and in run 13 they take 327, 326, 337 and
381 pJ, 23.8%, 23.8%, 24.6% and 27.8%. These figures omit glitch power and
sit below the shift drop check's basis, so the shares are the figures to use.
The worst capture pulse is the first after the load.

Random-pattern shift sets the drop target at twice the functional load in
release 1.5. At 1.25 times the shift power the drop is 0.491% against the
limit of 2%. Capture draws about half of the shift power. The capture bench
starts every memory from random words, since a memory that was never written
reads as unknown and keeps the logic behind its read port still, and it loads
each memory model's output register before the train.

Capture power
~~~~~~~~~~~~~

The forwarding table and the recovery table are cleared after a reset by a
sweep, and the flag that keeps each sweep running is a scan flop. Where the
random load sets a flag, that sweep runs through the whole capture train and
writes its memory at every pulse with every mask bit set. The two forwarding
ways then draw 6.49 mW together and the recovery table 2.49 mW, against 0.02
to 0.55 mW and 0.40 to 0.89 mW while their sweeps stand still. The load of
the capture drop check sets both flags in run 13 but only the recovery
table's in run 12, and this is the cause of the rise from 14.66 to
17.60 mW. ``make power-breakdown POWER_WORKLOAD=capture`` on the two layouts
with the activity of that check:

===============  ======  ======  =======
Class (mW)       Run 12  Run 13  Change
===============  ======  ======  =======
clock network    5.61    3.95    -1.65
flop clock pins  3.35    1.36    -1.99
flop data        0.94    0.92    -0.03
logic            1.22    1.16    -0.06
SRAM             3.53    10.21   +6.68
core             14.65   17.60   +2.95
===============  ======  ======  =======

By unit, the lookup rose by 5.49 mW (its memories by 6.34 mW, its other
classes fell by 0.85 mW), and the gate list reader by 0.29 mW, whose memory
was read in the train of run 13 and idle in that of run 12. Every other unit
fell, the receive sides by 0.87 mW, the transmit sides by 0.82 mW and the
register file by 0.55 mW.

The clock gates lower the capture power. Their test enable is the core scan
enable, which is low in capture, so a gate passes a pulse only where its
scan-loaded enable is set. In run 13 the 167 gates added in release 1.5 and
the 1,611 clock cells behind them draw 0.84 mW, and the clock pins of their
5,082 flops 0.66 mW, where the clock pins of the same flops drew 2.69 mW in
run 12. The memories' pins are held only while the scan enable is high, so
the holding does not act in capture, and the regrouped ways and grant
registers take the same capture edge as every other group.

Each layout was simulated again with the loads of four more seeds of the
capture bench. With the same sweeps running, run 13 draws 3.4 to 4.2 mW less
than run 12, and its classes other than SRAM take 6.9 to 8.1 mW against 11.0
to 11.4 mW.

====  ==================  =============  ==================  =============
Seed  Run 12 sweeps       Core (mW)      Run 13 sweeps       Core (mW)
====  ==================  =============  ==================  =============
1     recovery            14.65          both                17.60
2     forwarding          19.20          none                10.59
3     forwarding          19.80          none                9.62
4     both                20.96          both                16.78
5     recovery            14.67          recovery            11.19
====  ==================  =============  ==================  =============

A capture figure of one layout is therefore compared with another only where
the two loads leave the same sweeps running. The capture drop check keeps the
mode's clocks, under which the free branches of the group clocks read
75 million transitions a second against the 50 million simulated, so its
figures stand about a third above the simulation's own toggles. With the
clock pins taken from the activity (``POWER_CLOCKS=activity``) the loads of
seed 1 give 11.05 mW for run 12 and 13.25 mW for run 13, with the SRAM at
2.38 and 6.83 mW.

Limits
------

- A copy of a recovered frame whose recovery request is served before the
  first copy has ended is discarded even when the first copy later fails its
  FCS. This is the price of cut-through recovery.
- The bridge never checks a frame's length against the time left in a gate
  window. Guard bands are entries in the gate control lists.
- At most 512 streams can be recovered, and at most one per handle
  {way, set[7:0]}. A second stream on a handle passes without recovery and is
  counted.
- Ports run at 100 Mb/s only, and the forwarding table is written by software
  with no address learning.

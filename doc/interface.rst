Interface
=========

kowhai-tsn is an eight-port TSN ring bridge. Ports 0 and 7 close a ring
through the neighbouring zones (port 0 is ring A, port 7 is ring B), and ports
1 to 6 serve local ECUs. Every port connects to an external 100 Mb/s PHY over
RMII, and the bridge supplies the 50 MHz reference clock to all of them. A
host reaches the registers and tables through an SPI slave, and the bridge
manages the PHYs over MDIO. The floorplan, clocking and budgets behind the pin
timing are derived in the specification.

Pins
----

All signal pins are 3.3 V pads of the kit's I/O library. N stands for the port
number 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 20 8 26 18

   * - Pin
     - Dir
     - Pad cell
     - Side
     - Function
     - Timing
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - S
     - core clock, 100 MHz
     - first pad from the SW corner
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - S
     - chip reset, active low
     - asynchronous, see Resets
   * - ``rmiiN_rxd[1:0]``
     - in
     - sg13g2_IOPadIn
     - by port
     - receive data, dibit
     - valid 10 ns after the reference rises, held 2 ns
   * - ``rmiiN_crs_dv``
     - in
     - sg13g2_IOPadIn
     - by port
     - carrier sense and data valid
     - as ``rxd``
   * - ``rmiiN_rx_er``
     - in
     - sg13g2_IOPadIn
     - by port
     - receive error
     - as ``rxd``
   * - ``rmiiN_txd[1:0]``
     - out
     - sg13g2_IOPadOut16mA
     - by port
     - transmit data, dibit
     - valid within 12 ns of the reference rising, 10 pF
   * - ``rmiiN_tx_en``
     - out
     - sg13g2_IOPadOut16mA
     - by port
     - transmit enable
     - as ``txd``
   * - ``rmii_refclk_w``, ``rmii_refclk_e``
     - out
     - sg13g2_IOPadOut16mA
     - W, E
     - 50 MHz reference for the ports of the side
     - 10 pF at most
   * - ``rmii_refclk_n5``, ``rmii_refclk_n6``
     - out
     - sg13g2_IOPadOut16mA
     - N
     - 50 MHz reference for port 5, port 6
     - 10 pF at most
   * - ``mdc``
     - out
     - sg13g2_IOPadOut4mA
     - N
     - management clock, 2.5 MHz
     - see MDIO
   * - ``mdio``
     - inout
     - sg13g2_IOPadInOut4mA
     - N
     - management data
     - see MDIO
   * - ``spi_sclk``
     - in
     - sg13g2_IOPadIn
     - S
     - SPI clock, 12.5 MHz at most, idles low
     - asynchronous to ``clk``
   * - ``spi_cs_n``
     - in
     - sg13g2_IOPadIn
     - S
     - SPI chip select, active low
     - valid 32 ns after SCLK rises
   * - ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - S
     - SPI data to the bridge
     - valid 32 ns after SCLK rises
   * - ``spi_miso``
     - out
     - sg13g2_IOPadOut4mA
     - S
     - SPI data from the bridge, always driven
     - valid 30 ns after SCLK falls
   * - ``irq``
     - out
     - sg13g2_IOPadOut4mA
     - S
     - interrupt, active high
     - registered
   * - ``pps``
     - out
     - sg13g2_IOPadOut4mA
     - S
     - pulse per second
     - registered
   * - ``test_mode``
     - in
     - sg13g2_IOPadIn
     - S
     - selects the test clocks, low in use
     - static
   * - ``scan_en``
     - in
     - sg13g2_IOPadIn
     - S
     - shift against capture, low in use
     - static in use

Each port's seven pins are adjacent in the order ``rxd[0]``, ``rxd[1]``,
``crs_dv``, ``rx_er``, ``txd[0]``, ``txd[1]``, ``tx_en``. The ports sit on the
sides as follows.

=====  =========  ====  ===================
Port   Role       Side  Reference pin
=====  =========  ====  ===================
0      ring A     W     ``rmii_refclk_w``
1      local      W     ``rmii_refclk_w``
2      local      W     ``rmii_refclk_w``
3      local      E     ``rmii_refclk_e``
4      local      E     ``rmii_refclk_e``
5      local      N     ``rmii_refclk_n5``
6      local      N     ``rmii_refclk_n6``
7      ring B     E     ``rmii_refclk_e``
=====  =========  ====  ===================

With ``test_mode`` high, scan chain k (0 to 7) takes its scan input from
``rmiik_rxd[0]``, and its last flop is the register that drives
``rmiik_txd[0]``, so that pin carries the chain output. Scan uses no other pin.

Clocking at the pins
--------------------

Every flop in the core runs on ``clk`` or on one of four gated copies of it,
except the SPI shift logic. The four reference clocks are divided by two from
``clk`` by one register per side, and the four registers are reset together,
so the reference pins toggle in phase. Each is driven through a pad of the same
cell as the data pads of its ports.

The RMII receive registers load ``rxd``, ``crs_dv`` and ``rx_er`` on the core
edge that makes the divider rise, which is the edge that launches the rising
edge of the reference. They therefore capture the dibit that the PHY launched
on the previous reference rising edge. The RMII transmit registers load on the
core edge that makes the divider fall, so ``txd`` and ``tx_en`` change half a
reference period after the reference rises and are sampled by the PHY on the
next rising edge. Each transmit register drives its pad with no logic between.
The timing in the pin table refers to the rising edge of the side's reference
at the bridge pin.

The SPI logic samples ``spi_mosi`` and ``spi_cs_n`` on falling edges of
``spi_sclk`` and changes ``spi_miso`` on falling edges. The master changes
MOSI after rising edges and samples MISO on rising edges (CPOL 0, CPHA 1), MSB
first. ``spi_cs_n`` must fall at least 8 ns before the first falling edge of
SCLK.

Resets
------

The bridge has two clock domains, the core (``clk`` with its gated and divided
copies) and the SPI shift logic (``spi_sclk``). Two inputs reset them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Reset
     - Scope
     - Minimum
     - Effect
   * - ``rst_n`` low
     - every flop of both domains
     - 200 ns low
     - Asserted asynchronously. Released in the core through a two-register
       synchronizer and in the SPI domain at once.
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register only
     - 100 ns high
     - Asserted and released asynchronously. The request and acknowledge
       toggles and the held command, address and data are untouched.

The timing around ``rst_n`` and ``spi_cs_n`` must also respect these minimums.

====================================================  ==========
Interval                                              Minimum
====================================================  ==========
``rst_n`` rising to ``spi_cs_n`` falling              1 us
last SCLK falling edge to ``spi_cs_n`` rising         40 ns
``spi_cs_n`` high between frames                      100 ns
``spi_cs_n`` falling to the first SCLK falling edge   8 ns
====================================================  ==========

Assertion of ``rst_n`` clears every flop within the delay of the pad and the
reset tree, which is a few nanoseconds, so the 200 ns minimum is margin
rather than clocked time. The core takes the release through its
two-register synchronizer, so every flop of the core stays cleared for at
least two core edges after ``rst_n`` rises, and every clock gate latch is
transparent in the clock-low phases between them. The SPI domain has no gate
and is released at once. The 1 us from
release to the first frame covers a slow reset edge from a board supervisor,
the two-register release in the core and the recovery time of the SPI domain
against SCLK. The 40 ns after the last falling edge keeps the clear by
``spi_cs_n`` away from the edge that loads the held write data, and the 100 ns
high time lets that clear finish before the next first edge. Chip select is
timed as an SPI input like MOSI, valid 32 ns after a rising SCLK edge and
sampled at the falling edge 40 ns after it, so its fall must lead the first
falling edge by 8 ns.

While ``rst_n`` is low, and in the first core cycles after it rises, the pins
behave as follows. No port accepts a transfer while the logic behind it is in
reset.

- The reference pins are low. They start toggling on the first core edge after
  the core reset is released.
- ``txd`` and ``tx_en`` are low. A frame being transmitted is cut off, and the
  PHY sees ``tx_en`` fall mid-frame.
- Receive ports ignore the line until they have sampled ``crs_dv`` low after
  the release, and take up a frame only if its SFD comes after the
  initialization sweep has finished. A frame whose SFD comes earlier is ignored
  whole.
- ``spi_miso`` is low. An SPI frame in progress is lost, and the SPI slave
  starts no request until the core has seen ``spi_cs_n`` high after the
  release. The remaining bits of an interrupted frame are therefore never taken
  as a new command.
- ``mdc`` is low and ``mdio`` is released. An MDIO frame in progress is cut off.
- ``irq`` and ``pps`` are low.

After the core reset is released, an initialization sweep of 1,024 core cycles
builds the free cell list and writes every forwarding and recovery entry to
zero. ``STATUS.sweep_done`` rises when it ends. Until then receive ports drop
every frame and SPI table accesses are refused. Registers can be read and
written during the sweep. The gate control memory is not cleared by reset, so a
list must be written before it is enabled.

``spi_cs_n`` high alone affects only the frame in progress. A read frame that
is aborted after its last address bit is still performed in the core (this
matters only for ``TOD_NS``, whose read latches ``TOD_SEC``). A write frame
aborted before its last data bit is never performed.

With ``test_mode`` high, ``rst_n`` reaches the core flops directly instead of
through the synchronizer.

SPI access
----------

A frame is exactly 64 SCLK cycles with ``spi_cs_n`` low, 5.12 us at 12.5 MHz.
Bits are numbered in the order they are sent.

=======  ==============  ==============================================
Bits     Direction       Content
=======  ==============  ==============================================
0-7      master to chip  command, 0x80 write, 0x00 read
8-23     master to chip  word address, 16 bits
24-31    chip to master  status byte
32-63    either          data, to the chip on a write, from it on a read
=======  ==============  ==============================================

Status byte:

=====  =========  ==================================================
Bit    Name       Meaning when set
=====  =========  ==================================================
7-3    pattern    always 10100, so a stuck MISO line is recognised
2      busy       the previous request has not finished, frame ignored
1      refused    unmapped address, bad command, or a table address
                  while the initialization sweep runs
0      ready      read data follows and is valid, or the write will be
                  performed
=====  =========  ==================================================

Busy and refused are decided at the falling edge that samples bit 23. Other
commands than 0x80 and 0x00 are refused. For a write, ready is also decided
there, and the write is performed when bit 63 has been sampled. For a read the
request crosses to the core at bit 23, and ready is decided at the falling edge
after bit 30, which launches status bit 0. The read data is loaded for
shifting at the next falling edge only if ready is set, otherwise the data bits
are zero. A status of 0xA0 (none of the three bits) means that the core did
not answer a read in time, and the frame is then ignored. A frame that began
before the slave was armed after a reset is ignored with MISO low throughout,
status bits included. Outside the sweep every register
and table access is answered within the turnaround at 12.5 MHz, and busy cannot occur when the
minimum times above are kept, because every request completes in the core
within 0.4 us.

MISO is zero during bits 0 to 23, during the data bits of a write, of a refused
frame or of a read that was not ready, and while ``spi_cs_n`` is high. SCLK
cycles beyond 64 are ignored. Accesses are performed in the order of their
frames, so a read returns the data of every write whose frame ended before it.

A write to a read-only register is accepted with ready and has no effect. A
read of a write-only register returns zero with ready.

Registers
---------

Addresses are 16-bit word addresses of 32-bit registers. Unlisted bits read as
zero and ignore writes. Counters are 16 bits wide, wrap, and are not cleared by
reading. An event that sets an interrupt status bit in the same cycle as a
write clears it leaves the bit set.

=================  =======================  ================================
Address            Register                 Group
=================  =======================  ================================
0x0000-0x000B      ID to MDIO_STATUS        global
0x0010-0x0014      TOD_SEC to TOD_INCR      time of day
0x0020-0x002F      VLAN[0..15]              VLAN table
0x0030-0x0037      PORT_CFG[0..7]           port defaults
0x0100 + 16p + k   per-port counters,       port p, k = 0-5 and
                   stamps and quotas        8 to 8 + QUEUES_PER_PORT - 1
0x0200 + 8p + k    gate control of port p   k = 0-3
0x4000-0x47FF      forwarding way 0         table
0x4800-0x4FFF      forwarding way 1         table
0x5000-0x53FF      recovery entries         table
0x6000-0x63FF      gate control entries     table
=================  =======================  ================================

Every other address is refused. QUEUES_PER_PORT is 4 in this design, and 8 is
the only other value the design supports.

ID, 0x0000
~~~~~~~~~~

=====  ======  ======  ==========  ====================
Field  Bits    Access  Reset       Meaning
=====  ======  ======  ==========  ====================
id     31:0    RO      0x4B545301  device and revision
=====  ======  ======  ==========  ====================

STATUS, 0x0001
~~~~~~~~~~~~~~

==========  ====  ======  =====  =====================================
Field       Bits  Access  Reset  Meaning
==========  ====  ======  =====  =====================================
sweep_done  0     RO      0      initialization sweep finished
==========  ====  ======  =====  =====================================

IRQ_STATUS, 0x0002
~~~~~~~~~~~~~~~~~~

==========  ====  ======  =====  ================================================
Field       Bits  Access  Reset  Set when
==========  ====  ======  =====  ================================================
ptp         7:0   W1C     0      bit p: port p stored the stamp of a PTP frame
frer_alias  8     W1C     0      a frame passed recovery because of a tag
                                 mismatch
admission   9     W1C     0      a receive port dropped a frame for lack of cells
mdio_done   10    W1C     0      an MDIO frame ended
pps         11    W1C     0      the time of day rolled over into a new second
==========  ====  ======  =====  ================================================

IRQ_ENABLE, 0x0003
~~~~~~~~~~~~~~~~~~

==========  ====  ======  =====  ===============================================
Field       Bits  Access  Reset  Meaning
==========  ====  ======  =====  ===============================================
enable      11:0  RW      0      the interrupt is the registered OR of
                                 IRQ_STATUS AND IRQ_ENABLE
active_low  31    RW      0      ``irq`` is low while the interrupt is asserted
                                 (release 1.6 and later)
==========  ====  ======  =====  ===============================================

PORT_ENABLE, 0x0004
~~~~~~~~~~~~~~~~~~~

=========  =====  ======  =====  ==============================================
Field      Bits   Access  Reset  Meaning
=========  =====  ======  =====  ==============================================
rx_enable  7:0    RW      0xFF   bit p: port p receives
tx_enable  15:8   RW      0xFF   bit p: port p starts frames
=========  =====  ======  =====  ==============================================

Both take effect at the next frame boundary of the port. A port with transmit
disabled finishes the frame it is sending and starts no other. Its queues still
accept frames up to their depth and quota, and are sent when it is enabled
again.

RING_CTRL, 0x0005
~~~~~~~~~~~~~~~~~

============  ====  ======  =====  ===========================================
Field         Bits  Access  Reset  Meaning
============  ====  ======  =====  ===========================================
block_enable  0     RW      0      block unchecked frames at one ring port
block_port    1     RW      0      blocked port, 0 for port 0, 1 for port 7
============  ====  ======  =====  ===========================================

FRER_CTRL, 0x0006
~~~~~~~~~~~~~~~~~

==========  =====  ======  =====  ============================================
Field       Bits   Access  Reset  Meaning
==========  =====  ======  =====  ============================================
reset_ms    11:0   RW      1000   recovery reset time in milliseconds
enable      31     RW      1      stream recovery on
==========  =====  ======  =====  ============================================

FRER_DISCARDS, 0x0007, and FRER_ALIASES, 0x0008
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====  ======  =====  =========================================
Field      Bits  Access  Reset  Counts
=========  ====  ======  =====  =========================================
discards   15:0  RO      0      frames not accepted by stream recovery
aliases    15:0  RO      0      frames passed because of a tag mismatch
=========  ====  ======  =====  =========================================

FREE_CELLS, 0x0009
~~~~~~~~~~~~~~~~~~

==========  =====  ======  =====  ==========================================
Field       Bits   Access  Reset  Meaning
==========  =====  ======  =====  ==========================================
free_cells  10:0   RO      0      cells on the free list, 1,024 when idle
                                  after the sweep
==========  =====  ======  =====  ==========================================

Reserved cells stay on the free list until they are written. The value while
the sweep runs is not specified.

MDIO_CMD, 0x000A, and MDIO_STATUS, 0x000B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  ======  =====  ==========================================
Field       Bits    Access  Reset  Meaning
==========  ======  ======  =====  ==========================================
op          31:30   WO      0      01 write, 10 read, other values not used
phy         29:25   WO      0      PHY address
reg         24:20   WO      0      register address
wdata       15:0    WO      0      data of a write frame
busy        31      RO      0      MDIO_STATUS: a frame is in progress
rdata       15:0    RO      0      MDIO_STATUS: data of the last read frame
==========  ======  ======  =====  ==========================================

A write to MDIO_CMD starts a frame. It is ignored while busy is set.

TOD_SEC to TOD_INCR, 0x0010-0x0014
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =======  ====  ======  =====  ========================================
Register      Address  Bits  Access  Reset  Meaning
============  =======  ====  ======  =====  ========================================
TOD_SEC       0x0010   31:0  RO      0      seconds latched by the last TOD_NS read
TOD_NS        0x0011   31:0  RO      0      nanoseconds now, latches TOD_SEC
TOD_SET_SEC   0x0012   31:0  RW      0      seconds for the next TOD_SET_NS write
TOD_SET_NS    0x0013   31:0  WO      0      loads the time of day with
                                            {TOD_SET_SEC, written value}
TOD_INCR      0x0014   7:0   RW      10     nanoseconds added per core cycle
============  =======  ====  ======  =====  ========================================

VLAN[i], 0x0020 + i
~~~~~~~~~~~~~~~~~~~

=======  =====  ======  =====  ==========================================
Field    Bits   Access  Reset  Meaning
=======  =====  ======  =====  ==========================================
members  7:0    RW      0      bit p: port p belongs to the VLAN
vid      27:16  RW      0      VLAN identifier
valid    31     RW      0      entry in use
=======  =====  ======  =====  ==========================================

PORT_CFG[p], 0x0030 + p
~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  ======  =====  ===========================================
Field        Bits   Access  Reset  Meaning
===========  =====  ======  =====  ===========================================
default_vid  11:0   RW      1      VID given to untagged frames of port p
default_pcp  14:12  RW      0      priority given to untagged frames of port p
===========  =====  ======  =====  ===========================================

Port block, 0x0100 + 16p + k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===========  =====  ======  =====  ==========================
Register            k            Bits   Access  Reset  Meaning
==================  ===========  =====  ======  =====  ==========================
RX_FRAMES           0            15:0   RO      0      frames received
RX_CRC_ERRORS       1            15:0   RO      0      received frames in error
RX_DROPS            2            15:0   RO      0      received frames that no
                                                       queue accepted
TX_FRAMES           3            15:0   RO      0      frames transmitted
PTP_SEC             4            31:0   RO      0      seconds of the PTP stamp
PTP_NS              5            31:0   RO      0      nanoseconds of the stamp
QUEUE_QUOTA[q]      8 + q        10:0   RW      128    cell quota of queue q
==================  ===========  =====  ======  =====  ==========================

RX_FRAMES counts every frame whose SFD the port recognised while receive was
enabled and the sweep had finished. RX_CRC_ERRORS counts those that ended with
a bad FCS, with ``rx_er``, or with a length outside 64 to 1,536 bytes. RX_DROPS
counts those that no queue accepted, for whatever reason (no cells to reserve,
no destination, a recovery discard, a blocked ring port, full queues).
TX_FRAMES counts frames whose transmission ended, including errored frames
sent with a changed last byte (Transmit). A new PTP stamp replaces both words
in one cycle.

Gate control of port p, 0x0200 + 8p + k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ==  ======  ======  =====  =====================================
Register       k   Bits    Access  Reset  Meaning
=============  ==  ======  ======  =====  =====================================
GCL_CTRL       0   0       RW      0      list enabled
GCL_CTRL       0   14:8    RW      0      index of the last entry
GCL_BASE_SEC   1   31:0    RW      0      base time, seconds
GCL_BASE_NS    2   31:0    RW      0      base time, nanoseconds
GCL_CYCLE_NS   3   31:0    RW      0      cycle time in nanoseconds
=============  ==  ======  ======  =====  =====================================

Tables
------

Tables are read and written one 32-bit word per access, and a write changes
only that word. Word h = 0 holds entry bits 31:0 and h = 1 holds bits 63:32. A
table access is completed within 24 core cycles under any load.

Forwarding entries
~~~~~~~~~~~~~~~~~~

Entry e (0 to 1,023) of way 0 is at 0x4000 + 2e + h, and of way 1 at
0x4800 + 2e + h.

==============  ======  ==================================================
Field           Bits    Meaning
==============  ======  ==================================================
mac             47:0    destination address
vlan_index      51:48   index into the VLAN table
port_mask       59:52   bit p: forward to port p
recovery        60      send frames with an R-tag to stream recovery
valid           61      entry in use
(zero)          63:62
==============  ======  ==================================================

An address is taken in the order of transmission, its first byte in bits 47:40
(01-80-C2-00-00-0E is 0x0180C200000E). An entry must be placed at the set index
given by its address and the VID of its VLAN entry, in either way:

.. code-block:: text

   set = mac[9:0] ^ mac[19:10] ^ mac[29:20] ^ mac[39:30] ^ {2'b0, mac[47:40]}
       ^ vid[9:0] ^ {8'b0, vid[11:10]}

Recovery entries
~~~~~~~~~~~~~~~~

Entry h (0 to 511) is at 0x5000 + 2h + word. The handle of a forwarding entry
is {way, set[7:0]}, so way 1 set 0x2A5 owns recovery entry 0x1A5.

==============  ======  ==================================================
Field           Bits    Meaning
==============  ======  ==================================================
rec_seq         15:0    recovery sequence number
history         47:16   bit i set: sequence number rec_seq - i accepted
take_any        48      the next frame is accepted whatever its number
last_ms         60:49   millisecond count of the last accepted frame
tag             62:61   set[9:8] of the forwarding entry that owns it
valid           63      entry in use
==============  ======  ==================================================

Gate control entries
~~~~~~~~~~~~~~~~~~~~

Entry i (0 to 127) of port p is at 0x6000 + 128p + i.

==========  ======  ======================================================
Field       Bits    Meaning
==========  ======  ======================================================
interval    23:0    length of the entry in core cycles, 16 at least
gates       31:24   bit q: queue q may start frames
==========  ======  ======================================================

Receive
-------

A port receives at 100 Mb/s only. Dibits are taken LSB first. A frame starts
after preamble dibits (01) and the SFD byte 0xD5, and it ends at the first
sampled ``crs_dv`` low. A trailing incomplete byte is discarded. The PHY must
hold ``crs_dv`` high to the last dibit of the frame, because a toggling
``crs_dv`` ends the frame early. ``rx_er`` high in any dibit of a frame marks it
errored, and outside a frame it is ignored. Frames shorter than 64 bytes or
longer than 1,536 bytes (destination address to FCS) are errored, and longer
ones are truncated at 1,536 bytes. Frames are forwarded unmodified, FCS
included.

A port takes up a frame only if its SFD comes 64 dibits (1.28 us) or more
after the SFD of the last frame that it took up. Standard traffic never meets
this interval, because a frame of 64 bytes or more, or a fragment followed by
a 96-bit gap and a preamble of three bytes or more, puts the next SFD at least
64 dibits later. A frame whose SFD comes earlier is refused before it takes a
cell, and so is a frame whose SFD comes while the port is still ending its
previous frame, taken up or refused, that is, until that frame's cells are
handed on or returned, any undo of it (Stream recovery) is served and its
counters are updated. The ending takes at most 126 core cycles from the
frame's first sampled ``crs_dv`` low, so a frame after a 96-bit gap and a
preamble of three bytes is always taken up. A refused frame is counted in
RX_FRAMES and RX_DROPS, and in RX_CRC_ERRORS if it is errored, but IRQ_STATUS
bit 9 is not set, and it does not restart the interval. It changes nothing of
the frame before it: that frame's lookup, counts and undo are as they would be
without the refused frame. A frame that is taken
up and then cannot reserve its cells (Buffer and queues) does restart it. The
interval does not apply to the first frame after a reset (Resets).

Fragments of any length, with any gap and any preamble that the receiver
accepts (down to one 01 dibit before the SFD), are errored frames. One that
ends before its lookup is dropped, and a longer one is handled like any other
errored frame (Transmit). No fragment damages a frame of another port, or
leaves a cell taken or reserved.

The parser reads the destination address from bytes 0 to 5 and the EtherType
at byte 12, all in network byte order.

- 0x8100 is a VLAN tag. Its TCI at byte 14 gives PCP (bits 15:13) and VID
  (bits 11:0), and the next EtherType follows at byte 16. A VID of 0 is used as
  it is.
- 0xF1C1, directly or after a VLAN tag, is an R-tag. It holds two reserved
  bytes and the 16-bit sequence number, followed by the next EtherType.
- An untagged frame takes the port's default VID and PCP. A VLAN tag that
  follows an R-tag is not parsed.
- A frame whose final EtherType is 0x88F7 is a PTP frame. PTP_SEC and PTP_NS
  keep the time of day of the core cycle that begins on the rising reference
  edge that samples the last dibit of its SFD, and IRQ_STATUS bit p is set, if
  the frame is not refused (Receive) and ends without error. The stamp is so tied to the pins with no
  latency of its own: software adds only the PHY's and the board's delays.
  Both words are loaded, and the bit is set, on the fourth core edge after
  the edge that samples the frame's first ``crs_dv`` low.

Forwarding
----------

Lookup requests from the eight ports are served round-robin. Under any load,
a frame's lookup and its recovery decision are complete at most 19 core edges
after the edge that samples the last dibit of its tags (byte 13, 17 or 21), or
69 for a frame with an R-tag. Both ways are read at the frame's set index. A
way hits when its entry is valid, its address equals the destination, and
VLAN[vlan_index] is valid with a VID equal to the frame's. Way 0 wins when both
hit. The destination mask is then:

- on a hit, the entry's port mask AND the members of VLAN[vlan_index],
- on a miss, the members of the lowest-numbered valid VLAN entry whose VID
  equals the frame's, or zero (drop) when there is none,
- in both cases without the source port.

A hit with the recovery flag, on a frame with an R-tag, while FRER_CTRL.enable
is set, sends the frame to stream recovery. A frame that recovery discards is
discarded for every destination.

With RING_CTRL.block_enable set, a frame that recovery did not check (no
recovery flag, no R-tag, recovery disabled, or a tag mismatch) is dropped when
it arrives on the blocked ring port and is never sent to it. Frames checked by
recovery ignore the block. Exactly one bridge of a ring must enable the block,
so that unchecked frames neither circulate the ring nor miss part of it.

The queue of a frame is PCP >> (3 - log2(QUEUES_PER_PORT)), so with four
queues PCP 6 and 7 share queue 3, and so on down to PCP 0 and 1 in queue 0.
Gate bits above QUEUES_PER_PORT - 1 have no effect. A higher queue number is a higher priority.

Stream recovery
---------------

A request carries the handle, the tag (set[9:8]), the sequence number s, the
ingress port and the millisecond count now (a free-running 12-bit count, one
step per 100,000 core cycles, unaffected by time of day writes). Requests are
strictly serial, and each reads the entry, decides, and writes it back before
the next one reads. The entry is fresh when it is invalid, when take_any is
set, or when (now - last_ms) mod 4,096 has reached FRER_CTRL.reset_ms. The
decision is taken in this order.

1. A valid entry with another tag passes the frame without recovery.
   FRER_ALIASES counts it, IRQ_STATUS bit 8 is set and the entry is unchanged.
   The frame counts as unchecked for the ring block.
2. If (handle, s) matches one of the four rollback records, the frame is
   discarded when it comes from the recorded ingress port or when the record
   is marked used. Otherwise the record is marked used and the next steps
   decide.
3. A fresh entry accepts the frame and restarts with the request's tag,
   rec_seq = s, history = 1, take_any = 0 and last_ms = now.
4. Otherwise d = (s - rec_seq) as a signed 16-bit number. For d from 1 to 31
   the history shifts left by d, bit 0 is set, rec_seq = s, and the frame is
   accepted. For d from -31 to 0 the frame is accepted and bit -d set if that
   bit was clear, and discarded if it was set. Any other d is discarded.
5. An accepted frame sets last_ms = now. A discarded frame changes nothing and
   counts in FRER_DISCARDS.

Acceptance is provisional until the frame ends. If an accepted frame ends with
a bad FCS or ``rx_er``, an undo request with the handle and s follows, served
in the same serial order. The request stays raised until it is served, and
frames refused on the port meanwhile neither clear it nor change its handle or
s. The undo starts at most 72 core cycles after the edge that samples the
frame's first ``crs_dv`` low, and every lookup granted from then on reads the
entry as the undo left it.

1. If (handle, s) matches a rollback record that is marked used, the number
   has already been opened once. The history bit stays set, so that both
   damaged copies stop circulating, and the record is kept.
2. Otherwise the record (handle, s, ingress port, now) is written over a
   record of the same (handle, s), or else over the next of the four records
   in turn, which is the one first written longest ago, expired or not.
3. On a valid entry that is not in take-any, the history bit of s (rec_seq - s,
   when that lies from 0 to 31) is cleared, except in case 1.
4. If no history bit other than that of s is then set, take_any is set. This
   also returns an entry to take-any after a damaged first frame whose number
   was wrong.

An undo on an entry that is invalid or in take-any changes only the rollback
memory. The intact copy from the other ring is accepted once, while the
damaged copy returning on its own port is discarded. A copy whose request was
served before the undo is still discarded. That window, from the frame's
recovery decision to its end, is a limit of cut-through recovery.

A record is dropped when it has lived for the reset time, or earlier once the
window can no longer take its number. Let d be (rec_seq - record) as a signed
16-bit number, taken after an accepted frame has set rec_seq in the
write-back, and take only the records of the frame's stream.

- A take-any restart (step 3) drops every record with d from 32 to 32,767.
  A record with d from -32,768 to -32, which lies far ahead, is marked
  pending, and every other record is unmarked.
- An advance of 1 to 31 (step 4) drops every record whose d lies outside -31
  to 31, and every record marked pending.
- An undo writes its record unmarked.

A restart only marks the records it leaves far ahead, because the copy that
restarted may still be undone: two damaged copies of one frame, one of them
with a corrupted number, would otherwise drop each other's record at every
restart and circulate around the ring. A record of a number that the stream
has sent is therefore dropped before the numbers come round to it, unless no
intact frame of the stream numbered more than 31 from the record is accepted
for a whole lap of the numbers, which takes 65,473 frames in a row lost or
damaged within the record's life. A record whose number lies 1 to 31 ahead of
rec_seq (a corrupted number near the stream, or a real one that a restart
just below it leaves ahead) keeps its effect until the window moves past it
or it expires. :doc:`stream_recovery` gives the reasons for these
rules, which the recovery models check.

While no request is being served, a background scan visits every entry at
least once per millisecond and sets take_any on valid entries whose age has
reached the reset time, so the 12-bit stamp never wraps unobserved. Its effect
is the same as step 4 and shows only in table reads. SPI writes to recovery
entries leave the rollback memory unchanged, and ``rst_n`` clears it.

Buffer and queues
-----------------

Frames are stored in 1,024 cells of 16 bytes. A frame of n bytes takes
ceil(n / 16) cells, and one more empty cell when n is 16 or less. At its first
cell a receive port reserves 96 cells, the cells of a 1,536-byte frame, and
returns what it did not use at frame end. A frame that cannot reserve is
dropped before any cell is written, and IRQ_STATUS bit 9 is set.

Each port has QUEUES_PER_PORT queues, each four frames deep. A queue accepts a
frame only if it has a free slot and the cells held by its frames are fewer
than its QUEUE_QUOTA. The quota is checked at enqueue only, so the frames of a
queue can grow beyond it while they arrive. A frame that no queue accepts is
freed by its receive port at frame end, and never before the enqueue outcome is
known.

A frame accepted by one queue returns each cell to the free list as soon as it
has been sent. A frame accepted by several queues is returned whole by the
egress port that finishes it last. With no frame in flight FREE_CELLS reads
1,024.

Transmit
--------

Each port runs its gate control list against the time of day, then strict
priority among the queues whose gate is open and which hold a frame. A started
frame runs to its end, so the hardware never checks a frame's length against
the time left in a window. Guard bands are written into the lists.

A frame is sent as seven bytes of 0x55, the SFD 0xD5, the frame unmodified,
then at least 12 byte times with ``tx_en`` low. The output rate equals the
input rate, and a frame being sent before it has been received whole never
runs short of data. A frame received with a bad FCS, ``rx_er`` or a length
error is sent with its last byte inverted, so the listener sees a bad FCS.
Where inverting that byte would give a good FCS, because the received FCS
differs from the correct one by exactly that inversion, only bit 0 of the last
byte is inverted instead. CRC-32 detects every error confined to one byte, so
the two changes cannot both give a good FCS, and no errored frame leaves with a
good FCS. For a frame truncated at 1,536 bytes the last byte is byte 1,535,
and the choice is made on the 1,536 bytes sent. A frame of fewer than four
bytes has its last byte inverted. A frame whose error is known
before any port has started it may instead be dropped.

Gate control. With GCL_CTRL.enable clear, all gates of the port are open. After
enable is set, all gates are closed until the time of day reaches the base
time. The list then starts at entry 0 and restarts at entry 0 at every base
time + n x cycle time. Entries 0 to the last index run in order, each for its
interval. If they end before the cycle time, the last entry's gates stay until
the restart, and if they run past it, the restart cuts them short. A restart
takes effect within 16 core cycles of the time of day reaching its time. Each
following entry starts when the interval of the one before it has run out,
counted from the cycle that entry took effect. A gate that closes
while its queue is sending takes effect at the end of that frame. A base time
that is already past when the list is enabled makes the list restart at once,
and the gate states are not specified until the restart times have caught up
with the time of day. A load of the time of day while a list is enabled leaves
that list's gate states unspecified until it is disabled and enabled again with
a new base time.

Cut-through latency. Cycle 0 is the first core cycle in which the lookup
request of the port (``lk_req_valid`` of ``kowhai_core``) is high for the
frame. It begins on the third core edge after the edge that samples the last
dibit of the frame's last tag byte (byte 13, 17 or 21). A frame that meets
no other lookup or recovery request, is headed to a port that is idle with its
gate open and its queues empty, loads its first preamble dibit into the
transmit register, and so raises ``tx_en``, on the core edge that ends cycle 12
at the latest. At the pins, the first preamble dibit is therefore loaded at
most 16 core edges after that sample edge.

Time of day and PPS
-------------------

The time of day is {seconds, nanoseconds}. Every core cycle it adds
TOD_INCR nanoseconds, and the nanoseconds wrap at 10^9 into the seconds. A
write to TOD_SET_NS loads it at once. Read TOD_NS first, then TOD_SEC, to get a
consistent pair. ``pps`` is high while the nanoseconds are below 1,000,000,
that is for the first millisecond of every second. ``pps`` is registered from
the time of day, so it follows the nanoseconds by one core cycle. IRQ_STATUS
bit 11 is set at every rollover into a new second, on the core edge after the
one at which the nanoseconds wrap (the edge on which ``pps`` rises), but not by
a load.

Interrupts
----------

The interrupt is asserted while any bit of IRQ_STATUS AND IRQ_ENABLE is set,
one core cycle after the status changes. Status bits are cleared by writing
ones to them. ``irq`` is a level, high while the interrupt is asserted, or
low while it is asserted with IRQ_ENABLE.active_low set, and the host must
take it level-sensitive. A write that sets active_low and enables a pending
status bit at once leaves the pin low, where it was, so an edge-triggered
input would miss that interrupt. The polarity is
applied ahead of the ``irq`` register, so the pin stays a register output. A
write of IRQ_ENABLE loads the bit on the next core edge, and the pin follows
one core cycle later, together with a change of the enable bits in the same
write.

Reset clears active_low, and ``irq`` is low from reset until the interrupt
is asserted or a write sets the bit. A board that takes the interrupt active
low therefore sees it asserted from reset, and its host must mask the input
until it has written IRQ_ENABLE with active_low set. Bits 30:12 must be
written as 0. Releases 1.5 and earlier read bit 31 as 0 and ignore a write of
it, so a driver of those releases that writes ones to the whole register
inverts the pin of release 1.6 and later, and must be changed. CHIP_ID is the
same in these releases, so a driver tells them apart by writing IRQ_ENABLE with
active_low set, with its interrupt input masked, and reading the bit back.

MDIO
----

A write to MDIO_CMD sends a clause 22 frame of 64 bit slots: 32 ones, start
01, the op, PHY and register addresses, the turnaround, and 16 data bits.
Each slot is 40 core cycles (400 ns). ``mdc`` falls at the start of a slot,
where ``mdio`` changes, and rises in its middle. On a read, ``mdio`` is released
from the turnaround on and sampled just before each rising edge of ``mdc`` in
the data slots. MDIO_STATUS.busy is set from the write to the end of the frame.
The frame ends when ``mdc`` falls at the end of the last slot, 20 core cycles
after its last rising edge. Busy clears on that core edge, and IRQ_STATUS bit
10 is set on the next. ``mdio`` is released between frames, so the board needs
a pull-up.

Concurrent requests
-------------------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - SPI access and lookup on one forwarding entry
     - Order free. The lookup uses each word either before or after the write,
       never a partly written word. Software changes a live entry by clearing
       valid in the high word first and setting it last.
   * - SPI access and a recovery request or undo on one entry
     - Order free. The SPI access is served between two requests, never
       between a read and its write-back, so a written entry is either used by
       the request or overwrites its update.
   * - Two ring copies of one frame on consecutive cycles
     - Exactly one is accepted. The copy whose lookup is granted first is
       served first and the other reads its update. Which copy wins the
       round-robin is free.
   * - Several egress ports finishing one frame
     - Each decrements the reference count by a read, decrement and write of
       the link memory with no access between. Order free. Exactly one, the
       one that reaches zero, returns the chain.
   * - Receive writers, frame readers, free list and reference counts on the
       banks and the link memory
     - One access per cycle on each memory, order free. A frame reader reads a
       word only after its receive port has written it. No receive port waits
       long enough to lose a byte at line rate, whatever the other ports
       receive, and every request of a frame reader is served within a
       bounded time. A frame start's first cell is decided before frame ends
       and releases of the same cycle, so a frame that finds too few cells is
       refused even if a frame end in that cycle returns enough.
   * - Gate list fetch and SPI write on one entry
     - Order free. The port uses the old or the new word.
   * - SPI write and hardware event on one register (W1C status, counters)
     - The event wins over a clear. A counter read in the cycle of an increment
       returns the value before it.
   * - Two PTP frames and a read of PTP_SEC and PTP_NS
     - A new stamp replaces both words at once. Software clears IRQ_STATUS
       bit p, reads both words, and reads them again if the bit is set by then.
   * - ``rst_n`` or ``spi_cs_n`` during an SPI frame
     - As in Resets. No partial write is ever performed, and the rest of an
       interrupted frame is not taken as a command.
   * - MDIO_CMD write while a frame is in progress
     - Ignored.

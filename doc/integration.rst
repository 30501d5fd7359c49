Integration notes
=================

kowhai-tsn is delivered as a complete chip, a 2.954 mm square die with a 90-pad
ring, seal ring and fill, for the package and board of the previous
generation. These notes cover what the board, the PHYs and the host software
must provide. Pins, registers and frame rules are specified in
:doc:`interface`, and the pad order and budgets in :doc:`plan`.

Pads and supply
---------------

The pad order is the one listed under Pad ring in the specification. The core
runs from 1.2 V on five VDD and five VSS pads, two of each on the north side
and one of each on the other sides. The I/O ring runs from 3.3 V on one IOVDD
and one IOVSS pad per side. Every supply pad must be bonded, because the IR
budget assumes current enters through all five pads of each core rail. The core
load is estimated in the specification's Power section.

Clocks and board
----------------

The 100 MHz oscillator drives ``clk`` on the pad next to the south-west
corner, and it must run before ``rst_n`` is released. The bridge drives the
50 MHz RMII reference of every PHY. ``rmii_refclk_w`` serves the PHYs of ports
0, 1 and 2, ``rmii_refclk_e`` those of ports 3, 4 and 7, and
``rmii_refclk_n5`` and ``rmii_refclk_n6`` one PHY each.

- Each reference pin may carry at most 10 pF, trace and PHY clock inputs
  together. The west and east references each reach three PHYs, so they are
  routed as a short chain past the three.
- The transmit budget assumes the data pins see about the same load as their
  reference (10 pF modelled). Data lines lighter than their reference only
  make the data earlier at the PHY.
- A port's reference and data traces run together with similar lengths, so
  board delay cancels on transmit.
- On receive, the delay of the reference to the PHY plus that of the data back
  counts against a setup slack of 1.6 ns. Each of the two traces should stay
  below about 0.5 ns.
- ``mdio`` needs a pull-up, because the bridge releases it between frames.
- ``spi_miso`` is always driven, so a host bus shared with other slaves needs
  a buffer that the host enables with ``spi_cs_n``.
- ``test_mode`` and ``scan_en`` are tied low.

PHYs
----

Every PHY is configured for RMII with the reference clock as input, at
100 Mb/s full duplex. Its CRS_DV must stay high until the last dibit of a
frame, because the bridge ends a frame at the first low sample. PHYs that
toggle CRS_DV at the end of a frame must be set to the mode that does not. The
reference pins are low while ``rst_n`` is low and start within a few core
cycles of its release, so the PHYs are held in reset until their reference
runs.

Host access
-----------

The host uses SPI mode 1 (CPOL 0, CPHA 1) at up to 12.5 MHz with a 50% duty
cycle. A frame is 64 bits. The host checks the pattern 10100 in the upper bits
of the status byte and repeats a frame that returns busy, or 0xA0 on a read.
Refused means the address or command is wrong, or a table was accessed during
the initialization sweep.

Start-up sequence
-----------------

1. Hold ``rst_n`` low for at least 200 ns with ``spi_cs_n`` high.
2. Wait at least 1 us after the release, then read ID (0x4B545301).
3. Poll STATUS until sweep_done is set, about 10.3 us after the release.
4. Write PORT_CFG with the default VID and priority of each port.
5. Write the VLAN entries.
6. Write the forwarding entries. For each, compute the set index from the
   address and the VID, choose a way, write the low word, then write the high
   word with valid set.
7. Set the recovery flag on the forwarding entries of redundant streams, each
   on its own handle. Recovery entries need no writing, because the first
   frame of a stream claims its entry. Adjust FRER_CTRL.reset_ms if the
   default of 1 s does not suit the streams.
8. In exactly one bridge of the ring, set RING_CTRL with the ring port that
   blocks unchecked frames.
9. Write QUEUE_QUOTA where the default of 128 cells does not suit.
10. Set the time of day (TOD_SET_SEC, then TOD_SET_NS).
11. Write the gate control entries of each scheduled port, including the guard
    band entries, then GCL_BASE_SEC, GCL_BASE_NS and GCL_CYCLE_NS with a base
    time in the future, and then GCL_CTRL with the last index and enable.
12. Write IRQ_ENABLE.

Receive and transmit are enabled from reset, but every frame is dropped until
a VLAN entry matches it.

Gate control lists
------------------

The bridge never checks a frame's length against the time left before a gate
closes. A frame that has started runs to its end, which keeps the cut-through
latency bound. Each protected window must therefore be preceded in the list by
a guard band entry that closes the gates of every lower-priority queue one
largest frame ahead. A frame of L bytes with its preamble and gap takes
(8 + L + 12) x 8 core cycles, so the guard band for the largest frame the
bridge forwards (1,536 bytes) is 12,448 cycles. A network whose largest frame
is smaller can use that frame's length. Entries last at least 16 cycles.

A running list is changed by disabling it (all gates then open), rewriting the
entries and enabling it again with a new base time in the future. The gate
control memory is not cleared by reset.

Software rules
--------------

- Never enable recovery on two forwarding entries that share a handle
  {way, set[7:0]}. The second stream would pass unrecovered and be counted as
  an alias. At most 512 streams can be recovered, and when a handle is taken
  in one way the entry can often go into the other way.
- A live forwarding entry is changed by clearing valid in its high word first
  and setting it last.
- A stream that is removed has its recovery entry written to zero, so that a
  new stream can claim the handle.
- TOD_NS is read before TOD_SEC.
- A PTP stamp is read by clearing its IRQ_STATUS bit, reading PTP_SEC and
  PTP_NS, and reading them again if the bit is set by then.
- MDIO_CMD is written only while MDIO_STATUS.busy is clear.
- Table accesses are not attempted before sweep_done.

Test
----

The tester drives ``clk`` at 100 MHz and holds ``test_mode`` high. In shift,
``scan_en`` is high, ``rst_n`` high and ``spi_cs_n`` low, because chip select
high clears the SPI transfer registers, which sit on two of the chains. Chain
k enters at ``rmiik_rxd[0]`` and leaves at ``rmiik_txd[0]``. Inputs other
than the scan inputs, and the scan inputs themselves around a capture pulse,
are changed only in the quiet core cycles that follow each change of
``scan_en``, and are held through every pulse. The constraints of the test
modes rely on that protocol.

Hand-off
--------

The make flow builds the hand-off views of ``kowhai_chip``: the GDS with seal
ring and fill, the LEF abstract, Liberty timing views for each corner, the
final netlist, its SPEF, the constraints of each mode, the pad order, and the
timing and IR reports for each mode. Until sign-off passes, the README states
which limits are still open.

First layout of the flow
========================

The flow was first run from floorplan to sealed GDS on a synthesis of the RTL
in which the forwarding lookup was still a placeholder holding its three
SRAMs. It proved every stage script, so it is recorded here, but none of its
figures stand for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die, core
     - 3,045 um square, core 2,321 x 2,325 um
   * - utilization entering global placement
     - 52.9%
   * - routed setup, func, slow
     - +0.22 ns (worst reported -0.29 ns on scan data paths)
   * - hold, shift and capture
     - -0.06 ns
   * - clock insertion, func, slow
     - 2.14 to 2.89 ns
   * - clock spread with derates
     - 0.75 ns (limit 0.6)
   * - router violations
     - 0

The die came out larger than the plan's 2.65 mm because the netlist held
about twice the planned cells (see the queue count record) and because the
ring sits 360 um inside the die edge (seal ring space 70 um, bond pad 70 um,
pad 180 um and a 40 um margin).

What followed: the RMII transmit registers ran on the port's gated frame
clock and could not share a leaf with the reference divider, so they were
moved to the ungated port clock in the RTL. The kit's fill script did not
finish its Activ and poly step in 12 minutes at 31 GB, so an own tiled fill
was written. Scan stitching was changed so that a chain crosses groups only
from a later-pulsed group to an earlier one. The other direction loses a bit
at a 10 ns stagger, which a lockup latch does not prevent.

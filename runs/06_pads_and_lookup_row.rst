Supply straps, RMII pads and the lookup row
===========================================

The layout of run 05 was judged by one whole sign-off run (commit 66e524f,
configuration of that commit). It ended SIGNOFF FAIL with 27 checks passed,
slack and record failed and electrical open::

  fail setup/func/slow_1p08V_125C: -0.78954 ns (at least 0), rmii5_rx_er to
       u_core.u_rx_port5.u_receiver.error_sample$_DFFE_PN0P_/D; 6 of 26718 endpoints miss
  fail slew/func/slow_1p08V_125C: worst u_pad_mdc.u_cell/c2p 2.826 ns (at most 2.5)
  fail capacitance/func/slow_1p08V_125C: worst u_pad_mdio.u_cell/pad 1.021e+04 fF (at most 1e+04),
       u_core.u_mdio_master.mdc$_DFFE_PN0P_/Q 326.6 fF (at most 300)

DRC, LVS, equivalence, the RTL comparison, mutants, gatesim, power (93.7 mW,
48.2 mW of it in the pads) and IR (0.31%) passed. This record follows each
class from that list to its cause. Every variant below was judged at global
routing on the same netlist (50,975 cells); the run named 06 is the committed
flow of commit 0238ba1.

Causes and fixes
----------------

RMII receive setup. The reference of port 5 left its pad 11.39 ns after the
core edge. The divider register stood at (1470, 2109) among the ports it
steers, its buffer at (669, 2083) and the pad at (1190, 2631), and repair had
put three inv_1 cells on the divider's output, which also steers the receive
and transmit strobes. From the divider's clock pin to the buffer output took
3.55 ns, against about 0.6 ns for a short net. The divider register and its
buffer now stand in the core row in front of the reference pad, the buffer
takes the register's output directly, and that net is kept from repair. The
receive and transmit registers of every port stand in front of their own pads.

Supply pads. No strap joined the core ring to any supply pad: the grid
generator's pad connection drew no wire, since the pads' core rails lie inside
the pad cells and not on their inner edge. The pad
ring carries VDD on Metal4 to TopMetal2 and VSS on Metal3 to TopMetal1 near the
inner edge of every pad, so each of the ten supply pads now gets a 30 um strap
from its own rail to the ring of its net, and the supply pins move from the
bond pads onto those straps. Sign-off then feeds the grid where the pads do.
The core draws 45.5 mW in the functional workload (run 05), 42 mA at 1.08 V.
At 1.25 times that, with one pad taking twice its fifth, a strap carries about
21 mA, which TopMetal1 carries in 1.4 um at 15 mA/um. The 30 um strap, about
two squares long, adds under 1 mV.

Pad loads. ``mdc`` is no longer kept from repair, which now buffers it. The
specification counts the 10 pF of every pin at the pin, pad included, so the
board's share at the bidirectional ``mdio`` pad is 9.78 pF.

Lookup row. The recovery and list memories faced south into the lookup
channel, but every placement put their logic north of them, and all the table
wires left the channel through one gap. Global routing overflowed there,
1,505 edges in run 05 and 4,178 in the first layout of this run, whose gap was
120 um with a 40% placement blockage. With both memories facing north and an
opening of about 450 um between them the overflow fell to 91 edges. The rest
sat at the hub's request mux beside the link memory, where the cell writers of
all eight ports meet, and at the edges of the macros, where a routing cell
that straddles the edge keeps few tracks. Two further causes were
the track reserve, taken at 65% on Metal2 to shorten detailed routing (which
takes under a minute here), and the rail via stacks, 6 um wide at every rail
crossing of every TopMetal1 strap, which closed 12 um of each 75.6 um to
vertical wires on Metal2 to Metal5.

.. list-table:: Global route overflow by variant
   :header-rows: 1

   * - Variant
     - Change
     - Overflowed edges
   * - run 05
     - lookup row facing south, 42 um gap
     - 1,505
   * - A
     - straps, RMII registers at the pads, outline frozen, 120 um gap with a 40% blockage, 160 um channel
     - 4,178
   * - B
     - list memory flush with the second way's east edge, no blockage
     - 122
   * - F
     - B with the recovery table 100 um further west
     - 191
   * - G
     - F with both memories facing north
     - 91
   * - H
     - G with routability-driven placement
     - 251
   * - J
     - G with 70 um channels between the banks
     - 147
   * - L
     - G with one site of padding on every cell
     - 2,746
   * - K
     - G with a reserve of 50% on Metal2 and 40% on Metal3
     - 27
   * - N, O
     - K at a placement density of 0.55 and 0.50
     - 363, 230
   * - P
     - K with a 240 um buffer channel
     - 23
   * - Q (run 06)
     - P with a reserve of 10% on Metal4 and Metal5
     - 10
   * - U, V
     - Q with 40% blockages at the link memory's pin corners or along its pins
     - 12, 18
   * - W
     - Q with padding on the a22oi, a221oi and nand4 cells
     - 140
   * - X
     - Q with 300 congestion rounds in place of 100
     - 10
   * - AB
     - Q with rail via stacks of two cut columns
     - 1
   * - AF (run 07)
     - AB with a macro halo of 20 um in place of 10
     - 0

A variant that trades cells for area near the hotspot (padding, blockages,
lower density) spread the hub logic over the macro channels and raised the
overflow, so those were dropped.

Sign-off of run 06
------------------

The layout of run 06 (commit 0238ba1) was judged by sign-off runs of slack,
electrical, grid, IR, structure and crossings, not by a whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup slack, worst mode and corner
     - -0.790 ns (func, slow, rmii5_rx_er)
     - +0.217 ns
   * - hold slack, worst mode and corner
     - +0.076 ns
     - +0.080 ns
   * - electrical misses
     - mdc slew and load, mdio load
     - one scan enable buffer at 303.8 fF in shift (limit 300)
   * - static drop, func, slow corner
     - 0.31% (fed at the bond pads)
     - 0.29% (3.17 mV on VSS, fed at the pad straps)
   * - global route overflow
     - 1,505 edges
     - 10 edges
   * - router violations
     - 0
     - 0

The scan enable buffer drives clock gates' test enables in two ports 1 mm
apart. The functional mode holds the scan enable constant, so no repair saw
that net, and the flow now repairs slew and load in the shift mode too after
routing. The next layout, run 07, takes the two-column rail via stacks and
the 20 um halo of variant AF and that repair.

Whole sign-off of run 07
========================

Run 07 is the layout of the flow at commit ddedfd6: the floorplan, straps and
pad registers of run 06 with two-column rail via stacks, a 20 um macro halo
and slew and load repair in shift after global routing. Global routing ended
with no overflowed edge and detailed routing with no violation. A clean
checkout rebuilt the same DEF, byte for byte.

The layout was judged by one whole sign-off run with ``--record`` (commit
0696a33, configuration with no pending row), which wrote ``runs/signoff.csv``:

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          29 of 29 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          6 of 6 items passed, 6409 s
  SIGNOFF PASS kowhai_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup slack +0.510 ns (func, slow), hold slack +0.078 ns
(shift, fast), static drop 3.90 mV (0.36%) on VSS at the slow corner, power
76.8 mW at the slow corner (37.2 mW in the core, 39.6 mW in the pads), 50,948
cells after synthesis, 1.393 mm2 of standard cells and no router violation. The
RTL comparison took 107 minutes, against 51 in run 05, most of it in the
proof of the registers' next states.

The project's own checks ran on the same layout with sign-off's extracted
parasitics (``build/own07``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check
     - pass: die 2,954 um and core 2,232 x 2,233.98 um as frozen, starting
       utilization 52.90%, every macro R0 or MX, pads in order, 8 chains
   * - clock tree, every mode and corner
     - pass: insertion 3.299 ns and skew 0.404 ns at slow in every mode; hold
       buffers 2.88% (func) and 2.94% (shift, capture) of cell area
   * - scan shift simulation
     - pass: 8 chains, 12,821 flops, longest 1,603, imbalance 0.062%
   * - scan capture simulation
     - pass: 8 capture pulses on one edge, no unknown net in the window
   * - shift drop
     - pass: 4.41 mV on VSS at 40.48 mW, 0.510% at 1.25 times, worst node
       (999.1, 819.9)
   * - capture drop
     - pass: 1.87 mV on VSS at 13.91 mW, 0.216% at 1.25 times
   * - four-state, test clock controller, RMII strobe assertions
     - pass

The capture simulation first failed on this layout: nets were unknown for
1.39% of the window, over the check's 1%, because memories that were never
written read as unknown in capture. The capture bench now starts every memory
from random words, as after power-up, and the unknown time fell to 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - setup slack, worst mode and corner
     - -0.790 ns
     - +0.510 ns
   * - hold slack, worst mode and corner
     - +0.076 ns
     - +0.078 ns
   * - electrical
     - open: mdc, mdio
     - pass
   * - functional drop, slow, fed at the pads
     - 0.31% (fed at the bond pads)
     - 0.36% (fed at the pad straps)
   * - shift drop at 1.25 times, fed at the pads
     - not formed (8 pads cut off)
     - 0.510%
   * - global route overflow
     - 1,505 edges
     - 0
   * - clock insertion and skew at slow (own check)
     - 3.09 ns and 0.63 ns (flow's figure)
     - 3.299 ns and 0.404 ns

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in a clean checkout of commit
4139f42. The flow rebuilt the same DEF, and the run ended SIGNOFF PASS with 30
checks passed, the record of this run included, and every project check
passed (``doc/release.rst``).

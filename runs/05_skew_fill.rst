Clock balance, own fill and hold margin
=======================================

The flow after run 03 was changed in three places and run on the real
netlist to a filled GDS. No sign-off ran on this layout, so every figure
here is the flow's own report after routing.

Causes and fixes:

- Functional clock gates sat up to 1.5 mm from their flops, and gated
  branches were balanced only roughly (their means spread 2.44 to 2.71 ns).
  Clock gates are now moved to the centre of their loads before the tree is
  built, and after it buffer chains are added ahead of any branch that ends
  more than 0.09 ns before the 99th-percentile sink (712 buffers, 0.46% of
  cell area). The divider's leaf on the west and east sides is moved to the
  centre of its registers.
- The own tiled fill was tightened: leftover rectangles below the fill width,
  or too close to each other, are dropped. A whole-chip check of fill width,
  spacing and spacing to drawn metal found 0 violations, and the kit's density
  rules pass (Activ 36.3%, GatPoly 16.0%, Metal1 to Metal5 41.7 to 53.5%).
- SRAM data input hold at the fast corner read -0.015 ns after routing, so the
  hold margin of repair is 0.15 ns instead of 0.1.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ns)
     - Hold (ns)
   * - func slow
     - -0.90
     - +0.26
   * - func fast
     - +1.66
     - +0.08
   * - shift slow
     - +0.53
     - +0.26
   * - capture slow
     - +4.03
     - +0.26

Clock spread at slow with derates is 0.63 ns in func (2.46 to 3.09 ns) and
0.49 to 0.61 ns over the four groups, against 0.75 ns before. Hold buffers take
2.77% of cell area. Global routing ended with 1,472 overflowed edges (866 on
Metal2, worst at 115% in the lookup channel), and detailed routing with no
violation.

Open: the func setup miss is on ``rmii5_rx_er`` into its receive register, in
the RMII receive budget, not in the tree. The flow's estimate and sign-off's
extraction differ on this path, which run 03 passed in sign-off, so the next
step is a sign-off of this layout before the budget is reworked. The lookup
channel in the macro placement should be widened. Not run on this layout:
sign-off, the project's clock-tree check and the scan shift simulation.

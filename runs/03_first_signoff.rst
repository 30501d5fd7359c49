First whole sign-off
====================

The layout of run 03 was built from the full RTL with the flow of commit
43c6a3f and judged by one whole sign-off run (all checks, all three modes at
every corner). It is the first layout of the chip that reached a filled,
sealed GDS with every stage of the flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, gatesim
     - pass
     - bench 12 of 12, cycles per byte 8.0
   * - placement, macros, grid, antenna, routing, parasitics, corners
     - pass
     - no router violation
   * - equiv
     - pass
     - with scan_en and test_mode at 0
   * - power, ir
     - pass
     - functional load at full line rate
   * - drc, lvs
     - pass
     - density rules on, extra rules off as at a release
   * - clocks, sdc, constrained
     - pass
     -
   * - slack
     - fail
     - hold in shift and capture, -0.458 ns at slow, 8 endpoints, all from a
       scan-in pad to the receive register behind it
   * - electrical
     - fail
     - the output pads' outside pins at the 10 pF board load against their
       Liberty limits of 0.6 to 2.6 pF and 1.2 ns
   * - structure
     - fail
     - five lockup latches not listed
   * - crossings
     - fail
     - crossings not yet listed in the configuration
   * - exceptions
     - fail
     - six exceptions with no comment on the line right above them
   * - mutants
     - fail
     - 23 of 30 caught (limit 26), control 12 of 20 (limit 14)

Setup was met in every mode and corner, worst +0.056 ns (func, slow). Worst
hold in func mode was +0.093 ns (fast).

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - clock insertion from the pad, slow
     - 3.198 ns
     - 3.5 ns
   * - clock skew over all sinks, slow
     - 0.249 ns (func), 0.236 ns (shift, capture)
     - 0.6 ns
   * - hold buffers, share of cell area
     - 2.78% (func), 2.83% (shift, capture)
     - 8%
   * - scan shift simulation
     - 8 chains of 1,602 to 1,603 flops, imbalance 0.06%, all pass
     - 5%
   * - shift IR drop
     - fail: 8 of the 10 core supply pads do not reach the core grid
     - 2% at 1.25 times the shift power

Fixes that followed, without a new layout: the lockup latches are listed,
the output pads' outside pins are held to their delay tables' range as a
board load, every exception has a reason on the line above it, the scan
enable register is held at 0 in func and capture modes by case analysis, the
receive register behind a scan-in pad keeps no hold check in the test modes
(shift never selects it and the tester holds the pin through capture), and
the crossings are listed. The supply pad connection needs a new power grid
and stays open. The shift power measured on this layout is 41.0 mW.

Runs
====

One row a run that decided something. Slack figures are sign-off's where a
sign-off ran, else the flow's own report after routing. Area is standard-cell
area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - synthesis
     -
     -
     -
     -
     -
     - 50,730 cells
     - :doc:`01_queue_count`
   * - 02
     - sealed GDS (placeholder lookup)
     - +0.22
     -
     - -0.06 (shift, capture)
     - 0
     - 0 (router)
     - 61,584 cells before scan
     - :doc:`02_stand_in_layout`
   * - 03
     - filled GDS, whole sign-off
     - +0.056
     - 0
     - -0.458 (shift, capture), +0.093 (func)
     - 0
     - 0 (kit deck)
     - 1.403 mm2, 49,060 logic cells
     - :doc:`03_first_signoff`
   * - 04
     - stitched placement (CI)
     -
     -
     -
     -
     -
     - 12,821 scan flops
     - :doc:`04_ci`
   * - 05
     - filled GDS, whole sign-off
     - -0.790
     - -3.135
     - +0.076
     - 1,505 edges
     - 0 (kit deck)
     - 1.394 mm2, 50,770 cells
     - :doc:`05_skew_fill`, :doc:`06_pads_and_lookup_row`
   * - 06
     - filled GDS, sign-off of slack, electrical, grid, IR
     - +0.217
     - 0
     - +0.080
     - 10 edges
     - 0 (router)
     - 50,975 cells after synthesis
     - :doc:`06_pads_and_lookup_row`
   * - 07
     - filled GDS, whole sign-off PASS, release run PASS
     - +0.510
     - 0
     - +0.078
     - 0
     - 0 (kit deck)
     - 1.393 mm2, 50,948 cells
     - :doc:`07_signoff`
   * - 08
     - run 07's GDS, whole sign-off PASS with the extra DRC rules and the stricter antenna check
     - +0.510
     - 0
     - +0.078
     - 0
     - 0 (kit deck and extra rules)
     - 1.393 mm2, 50,948 cells
     - :doc:`08_checks`
   * - 09
     - equal shift groups, filled GDS, whole sign-off (release 1.1)
     - +0.170
     - 0
     - +0.094
     - 0
     - 0 (kit deck and extra rules)
     - 1.400 mm2, 51,185 cells
     - :doc:`09_equal_groups`
   * - 10
     - two frame-end faults fixed, route repair stage, filled GDS, two release runs and a whole run with the extra DRC rules, all PASS (release 1.2)
     - +0.477
     - 0
     - +0.093
     - 4 edges, 1 track each, free tracks beside
     - 0 (kit deck and extra rules)
     - 1.402 mm2, 51,152 cells
     - :doc:`10_frame_end_faults`
   * - 11
     - functional ECO of the 1.2 database for the fragment storm fault (release 1.3), release run of the change SIGNOFF PASS
     - +0.430
     - 0
     - +0.109
     - incremental, 0 router violations
     - 0 (kit deck)
     - 1.450 mm2, 51,340 cells after synthesis
     - :doc:`11_storm_eco`
   * - 12
     - release 1.4, laid out afresh with the transmit fences, release run in a clean checkout SIGNOFF PASS
     - +0.633
     - 0
     - +0.095
     - 19 edges at global route, 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.458 mm2, 52,469 cells after synthesis
     - :doc:`12_release_14`
   * - 13
     - release 1.5, clock gates, memories idle in shift, spare cells, laid out afresh, release run in a clean checkout SIGNOFF PASS with every own check passing (exit 0)
     - +0.473
     - 0
     - +0.108
     - 9 edges at global route, 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.471 mm2, 51,296 cells after synthesis and 1,024 spare cells
     - :doc:`13_release_15`
   * - 14
     - release 1.6, metal-only change of the 1.5 database on four spare cells (14 nets rerouted on Metal1 to Metal4), release run of both layouts in a clean checkout
     - +0.473
     - 0
     - +0.085
     - changed nets only, 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.471 mm2, no cell added, removed, resized or moved; 50,858 cells after synthesis of the patched RTL
     - :doc:`14_release_16`
   * - 15
     - release 1.6 and 1.5 again in a clean checkout at cdc8643 with the ECO stamp fix, SIGNOFF PASS on both and every own check passing (exit 0); DEFs equal to run 14
     - +0.473
     - 0
     - +0.085
     - changed nets only, 0 router violations
     - 0 (kit deck)
     - as run 14
     - :doc:`14_release_16`
   * - 16
     - release 1.7, three RTL faults mended (errored-frame marking, rollback records across a wrap, receive after reset), laid out afresh from the RTL in the frozen outline, release run in a clean checkout
     - +0.287
     - 0
     - +0.127
     - 13 edges over adjusted capacity at global route (free tracks on each), 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.477 mm2, 51,553 cells after synthesis and 1,024 spare cells
     - :doc:`15_release_17`
   * - 17
     - release 1.8 RTL (0e853a4, d3a53cc), first layout in the work checkout, flow unchanged: sign-off's slack, electrical and clocks passed, the project's clock tree check failed (insertion 3.522 ns at port 2's gate control, limit 3.5 ns), which led to the buffer behind upper clock gates
     - +0.191
     - 0
     - +0.078
     - not kept
     - not run
     - 51,301 cells after synthesis (the synthesis log's count)
     - :doc:`16_release_18`
   * - 18
     - release 1.8, two recovery faults mended (undo lost to a refused frame, record left behind by a take-any restart), laid out afresh from the RTL with the buffer behind upper clock gates, release run in a clean checkout
     - +0.385
     - 0
     - +0.076
     - 9 edges over adjusted capacity at global route (free tracks on each), 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.480 mm2, 51,358 cells after synthesis and 1,024 spare cells
     - :doc:`16_release_18`
   * - 19
     - release 1.9, the rollback record far ahead of a restart mended (an advance drops the records far ahead, a restart marks them), laid out afresh from the RTL with the flow of release 1.8, release run in a clean checkout
     - +0.221
     - 0
     - +0.071
     - 7 edges over adjusted capacity at global route (free tracks on each), 0 router violations
     - 0 (kit deck; extra rules in their own run)
     - 1.480 mm2, 51,548 cells after synthesis and 1,024 spare cells
     - :doc:`17_release_19`

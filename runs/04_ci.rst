Continuous integration
======================

``make ci`` was run on the committed tree with an empty HOME and a results
folder of its own. The function checks and the flow to the stitched
placement run side by side, four threads each, and the whole run took about
11 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design, bench
     - pass, bench 12 of 12
   * - coverage
     - pass
   * - mutants
     - pass, 28 of 30 and 16 of 20 in control logic
   * - flow through global placement and scan stitch
     - pass
   * - early sign-off on the placed DEF
     - sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3
   * - floorplan and scan check
     - 0 failed, 12,821 scan flops on eight chains of 1,602 to 1,603
   * - equivalence of the stitched netlist with the RTL
     - equivalent

Two faults had kept it from passing. The equivalence checker compares pad
cells only at their pins, so the reset and the scan and test pins held at
their pads never reached the core, and the free scan enable register let the
stitched flops load their scan inputs. The job now opens the three input pads
as buffers and ties every scan enable pin, after tracing it through buffers
to the controller's scan enable register (a netlist where one hangs elsewhere
is refused). That the register itself holds 0 in functional mode rests on the
RTL, not on this proof. The scan stitch also left 4,716 supply pins of its new
buffers, gates and latches open until global routing, which the floorplan
check caught. The stitch now joins them to the supplies before it saves.

The mutants that survive are listed here with their reasons, as weaknesses
of the testbench that stay open:

- ``rmii_receiver`` ``receive_error`` never reset: the register is cleared at
  every SFD before it is read, so no pin shows it.
- the scan enable stuck at 0 on a clock gate's test pin, and the shift side
  of the test controller's quiet window: scan mode only, which the RTL bench
  can't drive because the RTL has no chains.
- ``rmii_clock_divider`` sample strobe inverted: the sample registers still
  load on the right edge, and the one extra cycle of receive latency stays
  within the 12-cycle bound at the pins.
- ``cell_writer`` flush of an accepted one-cell frame, ``rx_port`` lookup
  condition, ``frame_reader`` busy term: probes for each mutant's exact
  condition never fired in any of the eight runs. That is evidence from the
  runs, not a proof that the conditions are unreachable.

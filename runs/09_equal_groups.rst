Shift groups of equal size
==========================

The shift groups of release 1.0 held 2,911, 2,911, 5,252 and 1,747 flops,
because each unit took the group clock of its region, and three chains ended
in g0 and in g1 and none in g3. The test section of the specification asks for
two chains in each group and a quarter of the flops in each. The RTL now
clocks the register block of each port from its port's receive group (port 6's
from g3) and the transmit sides of ports 2 and 4 from g3. Only clock
connections changed. The stitch shares each group between the two chains that
end in it, so no chain crosses a group and the layout holds no lockup latch.

Run 09 is the layout of the flow at commit 68e8793 (RTL of commit 8380dcc), in
the frozen outline. A clean checkout of commit 7cce88f rebuilt the same DEF,
byte for byte, and the run of release 1.1 took place in that checkout after it moved
to commit 1b38020, which changed the bench only.

Failures on the way
-------------------

- The first layout (flow of commit 8380dcc) missed setup by 7.44 ns on
  ``rmii2_txd[0]`` in the shift mode. The shift constraints still timed the
  scan outputs of ports 2 and 4 against g0 and g1, while their registers now
  shift on g3. The table of scan-out groups in the test constraints was
  corrected, and the next layout closed.
- A sign-off run of the layout without the bench checks (``build/so_r09_layout``)
  failed two checks besides the goals that the skipped bench measures. The
  structure check refused the ``[[allow]]`` entry for lockup latches, which
  matched nothing in a layout without them, and the entry was removed. The
  equivalence of the final netlist with the synthesized one failed on 12,709
  of 12,829 registers after 2,227 s. The scan flops' enable pins hang on the
  test clock controller's scan enable register, whose start state is free in
  that comparison, so holding the ``scan_en`` and ``test_mode`` pads low did
  not reach them. The project's own equivalence job, which ties those pins low
  and starts from reset, found the final netlist equal to the RTL. With the
  scan flops' enable pins held low in ``[[inserted]]`` as well, the check
  passed in 39 s, and the RTL comparison, which takes the same holds, took
  934 s in the run of release 1.1 against 5,310 s before. Every other check of that run passed, the RTL comparison
  (5,310 s), DRC with the kit's extra rules and LVS among them.
- The floorplan and scan check gained the group rules and refused the placed
  layout of run 07 with seven failures::

    FAIL: group 0: 2911 scan flops, -9.18% from a quarter
    FAIL: group 0: 3 chains end in it, chains 0 1 2
    FAIL: group 1: 2911 scan flops, -9.18% from a quarter
    FAIL: group 1: 3 chains end in it, chains 3 4 7
    FAIL: group 2: 5252 scan flops, +63.86% from a quarter
    FAIL: group 3: 1747 scan flops, -45.50% from a quarter
    FAIL: group 3: 0 chains end in it, chains

Placement and global route
--------------------------

The group trees were judged after the tree was built and at global route.
Global routing left one gcell edge on Metal5 one track over its adjusted
capacity, with free tracks beside it, as in run 07, and detailed routing ended
with no violation. The trim of the tree brought every clock sink between
2.867 and 3.048 ns at the flow's estimate. The side leaf of the west and east
dividers now carries seven registers and fits one leaf, since the transmit
registers of ports 2 and 4 hang on a g3 leaf at their pads.

Figures
-------

Release 1.0 figures are those of run 07 and 08 (the per-slot shift power of
1.0 was measured on the layout of run 07 with the new check). The 1.1 figures
are those of the whole sign-off run and the project's checks named in the
release note.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 07)
     - 1.1 (run 09)
   * - scan flops in g0, g1, g2, g3
     - 2,911, 2,911, 5,252, 1,747
     - 3,190, 3,190, 3,215, 3,226
   * - chains ending in g0, g1, g2, g3
     - 3, 3, 2, 0
     - 2, 2, 2, 2
   * - group crossings (lockup latches)
     - 5
     - 0
   * - chain lengths
     - 1,602 to 1,603
     - 1,595 to 1,613 (1.12%)
   * - shift energy per pulse, g0, g1, g2, g3
     - 262, 259, 483, 431 pJ (18.3, 18.0, 33.7, 30.0%)
     - 290, 284, 325, 547 pJ (20.0, 19.7, 22.5, 37.8%)
   * - insertion and skew of g0 at slow (shift)
     - 3.232 ns, 0.263 ns
     - 2.976 ns, 0.246 ns
   * - insertion and skew of g1
     - 3.299 ns, 0.404 ns
     - 3.024 ns, 0.305 ns
   * - insertion and skew of g2
     - 3.228 ns, 0.233 ns
     - 2.959 ns, 0.244 ns
   * - insertion and skew of g3
     - 3.190 ns, 0.222 ns
     - 2.983 ns, 0.303 ns
   * - hold buffers, share of cell area (func, shift and capture)
     - 2.88%, 2.94%
     - 2.27%, 2.33%
   * - setup slack, worst mode and corner
     - +0.510 ns (func)
     - +0.170 ns (shift and func, slow)
   * - hold slack, worst mode and corner
     - +0.078 ns (shift, fast)
     - +0.094 ns (func and capture, fast)
   * - worst transmit output slack, slow
     - 1.11 ns (``rmii4_tx_en``)
     - 1.21 ns (``rmii4_tx_en``)
   * - functional drop (sign-off), slow
     - 3.90 mV, 0.36%
     - 4.68 mV, 0.43%
   * - shift drop at 1.25 times
     - 0.511% (40.52 mW)
     - 0.562% (41.17 mW)
   * - capture drop at 1.25 times, mean of 8 pulses and worst pulse
     - 0.216% (13.91 mW), 0.281% (19.68 mW)
     - 0.308% (20.39 mW), 0.387% (26.56 mW)
   * - power, func at full line rate, slow
     - 76.87 mW
     - 77.94 mW

The worst setup path of 1.1 runs from the frame reader of port 6 (g2) through
the link arbiter to the address pins of the link memory (g3), 9.5 ns of logic.
It had 0.51 ns in 1.0 and keeps 0.17 ns.

The flop counts are even, but the energy of the g3 slot is not. The nine
SRAMs are clocked by g3 and draw their power on its pulse, so the g3 slot
takes 37.8% of the cycle's energy against 25% for an even spread, where 1.0's
g2 slot took 33.7%. Even energy would need the memories' clocks spread over
the groups, which the balance of flops that the specification asks for does
not give.

Mutants
-------

The run of release 1.1 drew the same mutants as run 08. Of the 30 mutants of
the whole design, 29 were caught (three of them by a run that hung) and one
was set aside by sign-off's rule (23, a memory's idle read). Of the 20 in
control logic, 17 were caught and 95 was proved equivalent. Mutant 20, the
scan enable stuck at 0 on one clock gate, is now caught by the scan shift
phase of the resets run. These survive:

- 8, the missing reset of ``receive_error``. It is read only through the
  frame's error and bad-FCS flags at the frame's stop, which needs a live
  frame, and a frame goes live only in the cycle after an SFD. The receiver
  clears ``receive_error`` on the edge that raises the SFD, so a value left by
  a reset in mid-frame is cleared before it can be read. No input shows it.
- 93, the cell writer's flush request term. It needs FLUSH with one cell, a
  nonzero reference count and neither a request nor a held next cell. In its
  first RUN cycle the writer always asks for the next cell, and while it holds
  one cell the request or the held cell stays up into FLUSH. FLUSH without
  either comes only straight from START, before any lookup, so the count is
  zero. No input reaches it.
- 98, the receive lookup's case match stuck at 1. It acts only in
  LOOKUP_DONE, and the tags of the next frame cannot be valid there, since
  the lookup leaves DONE one cycle after the frame's stop and a frame that
  arrives meanwhile is marked dropped. No input reaches it.
- 104, the frame reader's busy term without its state. It shows only if a
  reader's last release waits longer than the time from its last word read to
  the end of the frame gap. Over all eight runs that time was at least 142
  cycles and the longest release wait 43, but a bound from the release
  arbiter (115 to 130 cycles against about 136) is too close to count as a
  proof. It is neither driven nor proved.

Looking for the traffic behind 93 found a fault of the RTL: a fragment whose
stop falls on the edge of its first cell grant leaves the cell writer in RUN,
so the port forwards nothing more until a reset and its cells stay taken.
``make fragment-race`` reproduces it and fails on the RTL of both releases. It
is listed in the README and not fixed in 1.1.

Not checked
-----------

The per-slot figures come from a zero-delay simulation of 64 shift cycles,
with the clock pins' activity taken from the simulation, so they carry no
glitch power and sit about 11% below the basis of the shift drop check. The
shares are the figures to rely on. The capture power of 1.1 is higher than
1.0's at a different random load, and its worst pulse is again the first
after the load.

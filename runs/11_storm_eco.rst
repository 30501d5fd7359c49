The fragment storm fault, fixed as a functional ECO
===================================================

Release 1.2 was signed off with one functional fault open. While port 3
received a 1,000-byte frame and five other ports sent empty fragments four
dibits apart, the fragments' frame starts and ends went ahead of port 3's next
cell requests in the link controller, port 3's writer ran out of room, and
ports 4 and 5 sent a damaged frame of 1,381 bytes. Release 1.3 fixes it in the
RTL of the link controller and the receive port, and builds the fix as a
functional ECO of the routed 1.2 database. On main, ``rtl/`` stays the 1.2
RTL and make rebuilds the 1.2 layout byte for byte. The change is the patch
``eco/kowhai-1.3.patch``.

Run 11 is the ECO layout of commit 5d44f1f, built from the 1.2 database of
run 10. A clean checkout rebuilt the 1.2 DEF byte for byte, then the ECO
layout, and the release run of 1.3 took place there.

Cause and fix
-------------

Service order. A fragment costs a first cell allocation (3 cycles of the free
list) and a frame end (1 cycle), and an empty fragment with its preamble cut to
the SFD can follow the last one every six to eight dibits. In 1.2 frame ends
went ahead of every allocation and first cells ahead of next cells, so a few
such ports kept the free list busy and a long frame's next cell waited past
the 101 cycles its writer can hold. The link controller now serves first cells,
frame ends, single cell releases, next cells and reference count releases in
that order, each class round robin, and refuses a frame start less than 128
cycles after the port's last one at once, outside the free list's turn. That
bounds every request's wait whatever the other ports receive (first cell 25
cycles against 31, next cell 76 against 101). Writers' link entries now go
ahead of the readers' link reads. The plan's section on the link memory
service derives each bound.

Receive counters. The storm sweep showed a second fault, present in every
release: a dropped frame that ended while the report of the frame before it
waited was merged into that report, and one that ended in the cycle of the
report was lost. With seven ports at gaps of 0 to 6 dibits every port's
RX_FRAMES fell short. Such a frame is now counted one cycle after the report.

The review of the changed service order, with only the requirements and the
changed sections, worked the storm, the fragment race, the seven-port
underrun, requests of one cycle, an empty free list and resets through the
text. Its findings are DR-28 to DR-39 of :doc:`../doc/design_review`. Most
asked the text to state rules that the RTL already kept, and two needs are
left unproved by the bounds (DR-36).

Verification
------------

The bench of the change has twelve runs, the eleven of 1.2 and
``fragment_storm``. ``fragment_race`` gained the holdoff cases on port 0: a
good and an errored frame 126 cycles after a fragment's SFD are refused, a
frame at 128 cycles is forwarded, and a refused fragment does not restart the
interval. The model predicts each refusal from the SFD times.

A checker bound to the link controller holds every request to its bound and
the holdoff to its rule (``make link-checks`` in the patched copy). Sign-off
takes no module bound into the design, so its own runs of the bench leave the
checker out. Longest waits in the twelve runs, in cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - first (25)
     - end (30)
     - single (49)
     - next (76)
     - count (191)
     - entry (134)
     - read (129)
   * - workload
     - 23
     - 0
     - 19
     - 31
     - none
     - 11
     - 11
   * - underrun
     - 20
     - 21
     - 21
     - 27
     - none
     - 9
     - 13
   * - fragment_storm
     - 14
     - 14
     - 0
     - 5
     - 2
     - 0
     - 1
   * - release_wait
     - 14
     - 11
     - 0
     - 2
     - 13
     - 0
     - 1

On a copy with the 1.2 link controller the checker fails the
``fragment_storm`` run::

  BENCH ERROR at 211110.0 ns: link wait: next cell allocation of receive port 3 waited 77 cycles so far, bound 76 (class next)

and the summary line reads ``LINK WAIT next 11049 of 76``. The run fails
without the checker as well (a damaged frame of 1,381 bytes), so sign-off's
runs catch the fault.

The storm sweep (``make storm-sweep``, 294 cases, about 8 minutes) sends empty
fragments at every gap from 0 to 48 dibits on one, three and seven other ports
while a 1,000-byte frame arrives from a ring port and from a local port, and
checks frames, counters, FREE_CELLS and the checker in each case.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases failed
     - What failed
   * - 1.2
     - 294 of 294
     - holdoff rule in every case; waits in the 98 cases with seven storm
       ports (next cell up to 8,268 cycles); damaged frames at gaps 0 to 9
       with seven ports (20 cases); counters short at gaps 0 to 2 with three
       ports and 0 to 10 with seven
   * - 1.3, link controller only
     - 18 of 294
     - counters short at gaps 0 and 1 with three ports and 0 to 6 with seven
   * - 1.3
     - 0 of 294
     -

The PHY model gives gaps of 0 and 1 dibit as the same single low dibit, so
two of the 49 gaps are one case on the wire. Longest waits over the sweep were
22 (first), 23 (end), 27 (single), 30 (next), 26 (count), 7 (entry) and 9
(read) cycles.

The ECO
-------

The flat syntheses of 1.2 and 1.3 leave no boundary of the link controller to
cut at: most of its input and output bits exist as no net in either netlist.
``scripts/eco_patch.py`` therefore compares every register and macro input of
the new netlist with the routed 1.2 netlist, by random signatures and, for
every cone that reaches the changed registers, by SAT proofs, and copies the
cone of each endpoint that differs whole from the new netlist, down to
registers, macros and pads taken by name. 865 of 41,353 endpoints differ, in
the link controller, the admission counters, the link SRAM's pins, the cell
writers, frame readers, queues and the receive ports' reports. The layout
steps place the new cells in free sites with every other cell locked, hang the
136 new registers on the nearest clock leaf (11 new leaf buffers, each a copy
of the nearest full leaf on the same parent), stitch them into their group's
chains, route incrementally, repair on the extracted wires and refill.

Three layouts on the way:

- The first patch reused routed nets whose signatures matched inside the
  copied cones. Its layout passed the flow's reports and sign-off's slack,
  clocks and electrical checks, but sign-off's equivalence found 29 registers
  whose next state differed from the new synthesis (the admission counters'
  upper bits, the head of the free list, the cell writers' cell counts). A
  signature of 64 random patterns missed rare differences, and the project's
  own equivalence job ended undecided after 2,400 s. Cones are now copied as
  the new netlist has them.
- With whole cones copied, sign-off's slack failed at func slow, -0.420 ns
  from a holdoff counter to port 5's cell writer state. The copied cells kept
  their synthesis sizes, and repair had aimed at zero slack on the flow's
  extraction, which read the path 0.47 ns faster than sign-off's.
- Repair now keeps 0.5 ns of setup in hand. The layout passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Goal
   * - cells added (by the patch, by repair)
     - 11,414 (9,762, 1,652)
     - 12,000 at most
   * - cells removed
     - 6,797
     - 7,150 at most
   * - 1.2 cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 24,638
     - 26,000 at most
   * - router violations, antenna violations
     - 0, 0
     -
   * - scan chains
     - 1,601 to 1,649 flops (2.9%)
     - 5%

Slack by mode and corner, sign-off's figures in ns (1.2 from ``--only slack``
on the layout of run 10, 1.3 from the release run of the change):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.2
     - Setup, 1.3
     - Hold, 1.2
     - Hold, 1.3
   * - func
     - slow
     - +0.477
     - +0.430
     - +0.326
     - +0.372
   * - func
     - typical
     - +1.142
     - +1.146
     - +0.207
     - +0.209
   * - func
     - fast
     - +1.342
     - +1.345
     - +0.093
     - +0.109
   * - shift
     - slow
     - +1.366
     - +0.773
     - +0.326
     - +0.372
   * - shift
     - typical
     - +2.566
     - +2.567
     - +0.207
     - +0.209
   * - shift
     - fast
     - +3.081
     - +3.082
     - +0.093
     - +0.109
   * - capture
     - slow
     - +1.988
     - +1.874
     - +0.326
     - +0.372
   * - capture
     - typical
     - +4.758
     - +4.685
     - +0.207
     - +0.209
   * - capture
     - fast
     - +6.331
     - +6.287
     - +0.093
     - +0.109

The shift mode's setup slack at slow fell from +1.366 to +0.773 ns on a copied
cone, and stays above func's. Hold improved at every corner, since repair
buffered the copied cones with 0.05 ns in hand.

Sign-off
--------

The change is judged by ``signoff/kowhai_chip_eco.toml``, which includes the
locked limits of ``kowhai_chip`` and runs from the project's root, so the lock
check compares main's RTL, the 1.2 RTL, with the locked copy. The design's
files are those of the patched copy, ``files.synth`` is the synthesis of the
patched RTL, and the frozen table compares the ECO layout with the 1.2 DEF.

The first release run in the clean checkout (commit 0ecec7b) ended SIGNOFF
FAIL with 30 checks passed and the record failed: the change's row in
``runs/signoff.csv`` lacked six figures (timed endpoints, exceptions,
excepted endpoints, maximum delays, multicycles, wire length), since the
partial run that wrote it had not run the checks that give them. A second
partial run with ``--record`` wrote them, and the release run was repeated at
commit 5d44f1f on the same build.

The repeated release run ended SIGNOFF PASS with 31 checks passed (the release
bars, frozen, goals and the record with 20 of 20 items among them). DRC with
the kit's deck took 2,028 s and LVS 2,108 s.

::

  PASS  equiv        6 of 6 items passed, 274 s
  PASS  frozen       6 of 6 items passed, 445 s
          note: placement: frozen.except allows 6797 changes
          note: clock_tree: frozen.except allows 188 changes
  PASS  mutants      2 of 2 items passed, 910 s
  PASS  drc          3 of 3 items passed, 2028 s
  PASS  lvs          29 of 29 items passed, 2108 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kowhai_chip-eco: 31 passed; not applicable: rebuilt, levels, faults
  figures: ... cells_added=11414 cells_removed=6797 cells_resized=0 cells_moved=0
           nets_rerouted=24638 setup_slack_ns=0.4302 hold_slack_ns=0.10913
           power_mw=78.627 ir_drop_mv=4.304

Mutants of the patched RTL: 28 of 30 over all modules and 17 of 20 in control
logic were caught (bars 26 and 14). Survivors 9, 93 and 98 are those of 1.2
under new numbers or the same, unreachable as the README says. Survivor 8
inverts the pointer update of the link read arbiter, which changes only the
order of the readers' link reads, an order the interface leaves free. On a
copy with it every run passed ``make link-checks``, the longest link read wait
19 cycles against 129. Survivor 104, caught by ``release_wait`` in 1.2, now
survives, because the new order serves a reader's count release within 191
cycles and the bench's longest such wait is 26, so no reader is held in
FINISH past its transmit gap. Mutant 95 was proved equivalent.

The project's own checks on the ECO layout and the patched RTL, in the same
make run, which ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check (routed ECO DEF against the 1.2 floorplan)
     - 0 failed: 8 chains of 1,601 to 1,649 flops, groups -0.9% to +2.1%
   * - clock tree check, every mode and corner
     - PASS, insertion 3.085 ns and skew 0.350 ns at slow, hold buffers
       2.52% (func) to 2.59% (shift, capture)
   * - scan shift and capture simulation through the ECO netlist
     - PASS, every chain flushed, 0 chain failures
   * - shift drop, shift power of each group
     - PASS, 5.07 mV (0.587% at 1.25 times), slots 297, 299, 338, 567 pJ
   * - capture drop, train and worst pulse
     - PASS, 0.333% (23.81 mW) and 0.395% (28.18 mW)
   * - four-state check of the routed netlist and of the patched RTL
     - PASS, no unknown control output for 3,000 cycles after reset
   * - test clock controller bench, timing bench in the twelve runs
     - PASS
   * - link service checks in the twelve runs
     - PASS
   * - storm sweep
     - PASS, 294 of 294 cases
   * - stricter antenna check of the GDS
     - PASS, 31 rules, 0 markers

Excerpts of the release run's timing and drop reports, by mode, are in
``runs/reports/eco/`` (``make report-excerpts``).

``make eco-views`` in the work checkout, on the same layout, built every view,
passed all eleven read-back checks (layout, three models, three SPEF, three
SDC, GDS) and found the pads in the order and places of release 1.2.

What failed or went unchecked
-----------------------------

- ``make signoff`` judges both layouts in one run, the 1.2 configuration
  first. That whole run did not take place. In the clean checkout the
  change's part ran as ``make eco-signoff SIGNOFF_FLAGS=--release``, and then
  ``signoff run signoff/kowhai_chip.toml --release`` on the rebuilt 1.2
  layout (its DEF byte for byte that of run 10) ended SIGNOFF PASS with 30
  checks. The project's own checks of the 1.2 layout were not repeated: its
  RTL, flow and layout are those of the 1.2 release runs, which passed them.
- The kit's extra DRC rules did not run on the ECO layout (a release run
  leaves them out at this size).
- A release run cannot write the record, so the change's row in
  ``runs/signoff.csv`` was written first by a partial run with ``--record``
  (bench, size, placement, slack and power) in the work checkout on the same
  layout, and the release run compared against it.
- The link service checker runs in the project's simulator only
  (``make link-checks``). Sign-off counts a module bound into the design as
  reaching inside it, so its bench, gate and mutant runs do not carry the
  checker.
- The bounds leave two needs unproved (DR-36): a writer's link entry held
  behind the next cell's words, and a unicast reader's supply. No run missed
  either. The fix of the first is a cell writer that requests the entry
  without waiting for the next cell's words.
- The holdoff constant 127 and 126 are one rule at the pins, since one port's
  SFDs are always an even number of cycles apart, so no test can tell them
  apart.
- The project's own equivalence job (``make eco-equivalence``) ended undecided
  on the first ECO netlist and was not run on this one. Sign-off's
  equivalence and RTL comparison passed.
- The ECO placed 11 copied cells up to 196 um from their loads where no
  site was free nearer, and 11 leaf buffers were added on the clock tree.
  Timing closes with them.

Release 1.4: the link memory's two needs, and transmit logic at its pads
========================================================================

Release 1.3 was built as a functional ECO of the 1.2 database, with its RTL as
a patch in ``eco/``, and two needs of the link memory's plain accesses were
left resting on the runs (DR-36): a writer's link entry, held behind a word of
the next cell, and a unicast reader's supply, whose release and next link read
could together outlast its two buffered words. In every layout up to 1.3 the
transmit logic of all eight ports lay east of the core centre, the west ports'
included. Release 1.4 takes the 1.3 change into ``rtl/``, fixes both needs in
the RTL, fences the transmit logic of the west and east ports in front of
their pads, and is laid out afresh.

Run 12 is the layout of commit bb7d121, built and signed off in a clean
checkout by one ``make signoff SIGNOFF_FLAGS="--release -j 8"``.

The two needs
-------------

Two runs load each need as far as the inputs allow, and a need checker bound
to the core reports each need's least margin (``make link-checks``).
``link_entry_storm`` starts 1,500-byte frames on five ports in one cycle,
cut-through to five other ports, so five writers complete their words on the
same banks and raise their entries together, while three ports send 3-byte
fragments every 130 cycles and three transmit ports read stored frames.
``reader_supply_storm`` stores a 512-byte unicast frame on every port, enables
all eight readers with one write, and then starts fragments on all eight
receive ports in one cycle every 132 cycles, at phases that step through the
readers' cells. About thirty variants of these loads were tried, and the runs
keep the worst.

.. list-table::
   :header-rows: 1

   * - Least margin (cycles)
     - 1.3 RTL
     - 1.4 RTL
   * - writer's link entry, ``link_entry_storm``
     - 104 (port 4)
     - 101 (port 4)
   * - unicast reader's supply, ``reader_supply_storm``
     - 5 (port 7)
     - 23 (port 7)

Neither need was missed on the 1.3 RTL. The supply margin of 5 cycles came from
a release that waited behind eight first cells and seven other releases, and a
link read that then waited behind seven link reads and six writers' next cells,
entries and frame ends, the most that the holdoff and the round robins allow
in that window, and the first word read then met no bank wait. A second frame
end per port only put an idle cycle into the busy period, since the
still-ending rule holds it before that port's own first cell (a margin of 7).
Bank writes during the first word read were not reached. The entry's margin
stays far off: at its worst the entry was granted 22 cycles after the writer
left the cell, and a miss needs the free list and the other writers' entries to
fill about 95 of the 126 cycles, about twice the rate at which ports and
readers can raise that work. Both are searches over loads, not proofs. Both
checks were seen to fail with their deadlines
moved earlier (``+need_entry_early=110`` gives a margin of -6,
``+need_supply_early=10`` one of -5).

Fix. The cell writer requests a cell's link entry without waiting for the
next cell's words, because the bank grants the left cell's last word by the
edge that leaves the cell. The frame reader reads the next cell's link entry
while it reads the current cell's words, and gives back each cell of a unicast
frame but the last in the background, one release at a time. Entries and link
reads now share one round robin of 16, so that a link read waits for at most
one entry of each writer. The plan derives both bounds (entry 100 requested
cycles against 126, link read 89 against 124), and the link controller's
source holds every bound as an assertion, which sign-off's bench runs take (a
bound set too low failed three of them). The checker of ``make link-checks``
still counts a plain access's waits over dropped requests, which the
assertions cannot without state. The change adds 1,102 cells (52,469 after
synthesis).

The review of the changed sections, with only the requirements, worked the two
worst cases, the storm at gaps of 0, 2 and 4 dibits, an empty free list and a
reset during the storm. It found 15 faults (DR-40 to DR-54 of
:doc:`../doc/design_review`), three of them rated high from the text alone: a
last cell's entry without a deadline, a cut-through reader's supply, and a
reservation that read as one cell short. Each case that concerns behaviour was
made a run (``cutthrough_aligned``, ``cutthrough_loaded``,
``reservation_edge``, ``last_cell_load``, ``ending_gap``), and all passed on
the 1.4 RTL, so each finding was a fault of the text, and the plan was
corrected. Three needs still rest on runs rather than on the bounds: a stored
frame's first cell, a cut-through reader, and a frame end before the next
standard frame.

Mutants
-------

Sign-off's mutants check on the 1.4 RTL catches 29 of 30 mutants over all
modules and 17 of 20 in control logic. Survivor 8 of 1.3 (the link read
arbiter's pointer) is gone with that arbiter. The survivors are those of 1.2
and 1.3 under new numbers: 8 (``receive_error`` of receive port 1 never reset,
cleared on the SFD edge before any read), 93 (the cell writer's next cell
request in FLUSH, reached only by a frame that stopped before its first cell,
which has no lookup outcome) and 97 (the receive lookup's case match, which
acts only in LOOKUP_DONE, where the condition cannot hold), each reached by no
input sequence. Mutant 95 is equivalent.

Survivor 103 (104 in 1.3) drops FINISH from the busy term of port 4's frame
reader, so it acts only if a reader of a frame with several queues still
waits for its count release when the transmit gap ends. The run
``count_release_load`` ends a multicast frame of port 3 while seven ports end
tagged frames and fragments at offsets of -120 to +120 cycles, and its
longest count release wait is 63 cycles, against a window of at least 125. No
run reaches the mutant. A derivation rules it out for every reader that is
supplied as the plan derives. From the edge at which the transmitter takes the
last byte of the word two before the last, the last word is asked for at once
and granted within 15 cycles, the reader enters FINISH one edge later, and the
gap ends 142 cycles after that edge or later, so the count release has at
least 125 cycles. Over a busy period of the free list, every operation was
requested inside it. In any 128 cycles a receive port raises at most 11 cycles
of work (the holdoff allows one accepted frame start, so at most three
allocations and two frame ends), and a transmit port at most 3, so no busy
period reaches 113 cycles. Port 4 has no other work in it, so the count
release is granted within 8 x 11 + 7 x 3 = 109 cycles, 16 inside the window.
The case left open is a cut-through reader held at its last cell for the
writer's frame end, whose window falls to 104 cycles, since the plan bounds
neither that frame end nor the cut-through supply. No run held a cut-through
reader there. A first form of ``count_release_load`` failed because its frames
went untagged to one queue of port 3, which refused two of them as the
interface requires, and because its offsets never took effect. It was
corrected in the bench.

Floorplan
---------

Cause. In run 10 the mean distance of port 0's transmit flops from the west
die edge was 2,087 um (the plan's 2,079 um was taken at another stage), and
every port's transmit logic lay east of the centre. Synthesis names only the
registers, so each logic cell was assigned to the unit that its output cone
reaches. Each transmit side has 240 to 244 nets to other units and 16 nets
that it shares with the other seven: the bank read data and enqueue selects
of the buffer hub (63 to 66), the link controller (60 to 61), the register map
(46), the gate control reader (34, the 28-bit entry from the memory in the
south-east), the link read data (21 to 22) and the lookup result (10). Its own
pads pull with 3 nets. Since every transmit side reads the same buses, the
eight drew onto each other and formed one cluster of about 418,000 um2,
anchored by the link controller, the hub and the gate control memory east of
the link memory, while the receive logic filled the centre-west between the
lookup and the link controller. A placement without timing gave the same
picture, so wire length and not timing placed them. Each receive side has 413
to 420 nets to other units, most of them to the n-to-1 arbiters at the centre
(lookup requests 87 to 89, link controller 82 to 87, register map 81 to 82,
time of day 64, bank writes 32 to 35).

Quick placements of the run 10 database, with global routing before the clock
tree, showed what the rows can hold. Fencing whole ports at their pads doubled
the wire length (7,370 against 3,490 mm) and overflowed 15,493 edges, fencing
the receive sides overflowed 9,327, and a ring of ports around the link
memory 9,727. Fencing only the transmit sides of the six west and east ports
overflowed 2 edges for 39% more wire. The west and east columns beside the
macros have 443,000 and 445,000 um2 of rows for three transmit sides of about
53,500 um2 each. The pockets are 191 um wide beside the recovery table, 200 um
beside the banks and 291 um beside the ways and the gate control memory, not
164 to 252 um as the plan had it. The north ports' nets could cross the bank
row only through its 42 um channels, so ports 5 and 6 stay free.

Attempts on the 1.3 RTL, judged at placement (port distances, wire length) and
global route (slack, overflow, the tree's sinks):

#. Transmit fences spanning each port's pads, 290 um deep or to the macros'
   halo (density 0.29 to 0.35). The transmit flops stood 485 to 515 um from
   their die edges, with 5,357 mm of wire at placement, global-route slack
   +0.32 ns and 6 overflow edges. The tree's sinks spread from 3.63 to 4.31 ns,
   over the cap of 3.5 ns. Two faults showed. The clock trims had put buffers
   on the trunk above the group gates, which delayed every sink, because the
   test clock controller's own registers counted as an early branch. And a
   loose fence spread the frame reader's gated registers, which lengthened
   their clock leaves.
#. The transmit sides of ports 0, 1, 2 and 5 fenced together west of the link
   memory, and those of 3, 4, 6 and 7 east of it, next to the hub. Global-route
   slack was -0.35 ns with 1,938 overflow edges, since the fences pushed the
   hub and register logic out of the centre.
#. Fences 340 um high centred on each port's pads (density 0.52 to 0.65),
   clock buffers joining the fence of their loads after the tree, and trims
   that end below the trunk. Wire 5,136 mm, slack +0.45 ns, 5 overflow edges,
   sinks 3.28 to 3.45 ns. Joining repair buffers to the fences as well put the
   repeaters of the long nets at the fence end and took slack to -3.96 ns, so
   only the tree's buffers join.

.. list-table::
   :header-rows: 1

   * - Layout
     - West and east transmit flops from their die edge
     - Wire at placement
     - Overflow at global route
     - Setup and hold at global route (flow)
     - Latest clock sink (flow)
   * - run 10
     - 836 to 2,087 um
     - 4,113 mm
     - 1 edge
     - +0.76, +0.13 ns
     - 3.20 ns
   * - attempt 1
     - 485 to 515 um
     - 5,357 mm
     - 6 edges
     - +0.32, +0.05 ns
     - 4.31 ns
   * - attempt 2
     - 938 to 1,076 um
     - 5,096 mm
     - 1,938 edges
     - -0.35, 0.00 ns
     - 4.49 ns
   * - attempt 3
     - 479 to 505 um
     - 5,136 mm
     - 5 edges
     - +0.45, +0.11 ns
     - 3.45 ns
   * - run 12 (attempt 3, 290 um fences, skew bound 0.3 ns, 1.4 RTL)
     - 477 to 505 um
     - 5,220 mm
     - 19 edges
     - +0.59, +0.08 ns
     - 3.29 ns

Attempts 1 to 3 placed the 1.3 RTL, run 10 the 1.2 RTL and run 12 the 1.4
RTL. The latest sink is the flow's estimate at the slow corner after the
trims (run 10's from its tree report).

The third was taken to routing on the 1.4 RTL. Sign-off's clock check passed
there, but the own check read an insertion of 3.532 ns, 32 ps over the cap,
with every sink between 3.25 and 3.53 ns. Held to a skew of 0, the tree
builder delayed every sink to match the fenced logic at the die edges. A skew
bound of 0.3 ns and fences of 290 um (density 0.64 to 0.80) brought the
tree's latest sink from 3.55 to 3.29 ns at the flow's estimate and the own
insertion to 3.293 ns. The address paths of the link memory, whose request
mux now takes 16 requesters and whose readers sit at the die edges, read
0.19 ns short at sign-off after routing, where the flow's extraction had
+0.02 ns. Setup is now repaired with 0.3 ns in hand at global route and again
on the routed wires.

.. list-table::
   :header-rows: 1

   * - Port, flops from the pad side's die edge (um)
     - Run 10, receive
     - Run 10, transmit
     - Run 12, receive
     - Run 12, transmit
   * - 0 (west)
     - 984
     - 2,087
     - 987
     - 501
   * - 1 (west)
     - 971
     - 2,065
     - 965
     - 497
   * - 2 (west)
     - 983
     - 2,012
     - 985
     - 478
   * - 3 (east)
     - 1,943
     - 836
     - 1,651
     - 503
   * - 4 (east)
     - 1,718
     - 940
     - 1,704
     - 477
   * - 5 (north)
     - 1,363
     - 1,177
     - 1,325
     - 1,114
   * - 6 (north)
     - 1,311
     - 1,012
     - 1,286
     - 1,136
   * - 7 (east)
     - 1,714
     - 863
     - 1,644
     - 501

The figures are from ``scripts/port_placement.py`` on the placed DEF
(8_place) of each run. The die edge lies 361 um from the core edge, so a
transmit side of run 12 lies about 140 um inside the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - wire length at placement (half perimeter)
     - 4,113 mm
     - 5,220 mm
   * - global-route overflow
     - 1 edge
     - 19 edges
   * - worst setup and hold at global route (flow)
     - +0.76 ns, +0.13 ns
     - +0.59 ns, +0.08 ns
   * - clock insertion and skew, func at slow (own check)
     - 3.021 ns, 0.289 ns
     - 3.293 ns, 0.319 ns
   * - cells after synthesis
     - 51,152
     - 52,469

Run 12 is better than run 10 on what the floorplan aims at: every west and
east port's transmit logic stands in front of its own pads, and the receive
logic between the pads and the arbiters that it serves. It costs 27% more wire
and 0.27 ns of insertion. What limits it is the shared buses: the transmit
sides read the same hub, link and gate control buses, and the receive sides
request from arbiters at the centre, so any fence at the pads lengthens those
nets, and whole ports at their pads do not route. The north ports stay where
placement puts them.

Sign-off
--------

The release run rebuilt the layout from the RTL in a clean checkout (its DEF
and GDS equal those of the work checkout byte for byte) and ended as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1983 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          29 of 29 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 1653 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=52442 ... cell_area_um2=1.458e+06 wire_length_um=6.4053e+06
     power_mw=79.43 period_ns=10 setup_slack_ns=0.63281 hold_slack_ns=0.094934 ...
   SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record's row in ``runs/signoff.csv`` was written by a partial run with
``--record`` on the same layout before the release run. The project's own
checks then ran in the same make run: the floorplan and scan check (every fenced port's
transmit logic inside its fence), the test clock bench, the four-state checks
of the RTL and of the routed netlist, the timing bench, the link checks in the
nineteen runs then listed, the storm sweep (294 of 294 cases), the clock tree
check in every mode and corner, the scan shift and capture simulations, the
shift drop (0.615% at 1.25 times, 5.31 mV on VSS) and the shift power of each
group, the capture drop (0.261% over the train, 0.349% for its worst pulse)
and the stricter antenna check (31 rules, 0 markers). The make run ended with
exit 0 after 94 minutes. ``count_release_load`` joined the link checks after
this run and passed on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 11)
     - 1.4 (run 12)
   * - setup slack, worst mode and corner
     - +0.430 ns
     - +0.633 ns (an RMII output; core +0.831 ns)
   * - hold slack, worst mode and corner
     - +0.109 ns
     - +0.095 ns
   * - clock insertion and skew, func at slow
     - 3.085 ns, 0.350 ns
     - 3.293 ns, 0.319 ns
   * - hold buffers, func and shift
     - 2.52%, 2.59%
     - 3.15%, 3.23%
   * - drop at 1.25 times, func (sign-off) and shift
     - 0.50%, 0.587%
     - 0.49%, 0.615%
   * - capture drop at 1.25 times, train and worst pulse
     - 0.333%, 0.395%
     - 0.261%, 0.349%
   * - power, func at full line rate
     - 78.63 mW
     - 79.43 mW
   * - wire length, routed
     - 5.49 m
     - 6.41 m
   * - cells after synthesis
     - 51,340
     - 52,469


What was not run
----------------

- The kit's extra DRC rules do not run in a release run of over 10,000
  cells, by the sign-off command's design. They ran in a separate run,
  ``signoff run signoff/kowhai_chip.toml --only drc``, on the same layout in
  the work checkout, whose DEF and GDS equal those of the clean checkout
  byte for byte (863 rules, 4,301 s, no marker).
- The seven need and review runs and ``count_release_load`` run in ``make
  link-checks`` only, outside sign-off's twelve runs.
- The assertions in the link controller hold only the longest unbroken wait
  of a plain access. The checker of ``make link-checks`` counts the requested
  cycles over dropped requests.
- Mutant 103 is not caught. The derivation above rules it out for every reader
  that is supplied as the plan derives, and leaves the cut-through reader held
  at its last cell open.
- The north ports' transmit logic is not fenced, and port 5's lies east of
  its pads, under the banks.
- With no patch in ``eco/``, ``make eco-layout`` on the 1.4 database added,
  removed, resized and moved no cell, and the router rerouted 512 of 75,188
  nets, which took the fast corner's worst hold from +0.10 to +0.09 ns in the
  flow's report. Its layout was not signed off.

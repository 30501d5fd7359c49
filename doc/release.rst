Releases
========

Each release of ``kowhai_chip`` is named by its commit and judged by one
``make signoff`` run in a clean checkout. Release 1.9 is the current one.

Release 1.9
-----------

Release 1.9 mends the case of a rollback record that release 1.8 stated as a
limit, and is laid out afresh from its RTL in the frozen outline, with the
pins, pad order, floorplan and flow of release 1.8. The layout is run 19
(``runs/17_release_19.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- A take-any restart 32,768 or more numbers past a rollback record read the
  record as lying ahead of rec_seq and kept it, and no advance dropped a
  record ahead, so after that many lost frames the numbers came round to the
  record within the reset time and it discarded the only copy of that number
  on its port. An advance now drops the records of its stream that lie more
  than 31 numbers ahead of it, and a restart marks those it leaves 32 or more
  ahead, which the next advance drops. A restart does not drop them at once,
  because the copy that restarted may still be undone, and two damaged copies
  of one frame, one with a far corrupted number, would then drop each other's
  record and circulate (:doc:`stream_recovery`, Undo and rollback memory and
  Limits; :doc:`design_review`, DR-83). The cost is four flops.
- A corrupted first number more than 31 above the restart no longer discards
  the frame of that number later. One 1 to 31 above the restart still does,
  a stated limit.

The testbench run ``rollback_far_restart`` fails on the 1.8 RTL and passes on
1.9, and ``rollback_records`` checks both corrupted numbers. The recovery
message model lets the talker step up to a whole lap in take-any, finds the
loss with the advance's drop switched off, and finds the circulating copies
with the restart dropping the records ahead.

Verdict
~~~~~~~

Release 1.9 is commit 94a8f64. One ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` in a clean checkout at that commit built the layout from the RTL,
ended SIGNOFF PASS (30 checks) and passed every project check of the layout,
with setup slack +0.221 ns, hold slack +0.071 ns, clock insertion 3.405 ns
and 17.44 mW in the core at full line rate (run 19). Every run of the
testbench passes, and the recovery models pass with restarts at any distance
from a record. The cases that stay open are listed in the README and in run
19's record.


Release 1.8
-----------

Release 1.8 mends two faults of stream recovery on input that the interface
allows, each at its cause and wherever the same cause acted, and is laid out
afresh from its RTL in the frozen outline, with the pins, pad order and
floorplan of release 1.5. The layout is run 18 (``runs/16_release_18.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- A frame that its port refused while the undo of the frame before it waited
  cleared that undo at its report, so the bit of the damaged copy stayed set
  and the intact copy from the other ring was discarded. A waiting undo now
  stays raised until it is granted, and a refused frame changes nothing of
  the frame before it: its SFD no longer clears the lookup flags or restarts
  the parser's header fields, which that frame's lookup, enqueue and undo
  may still read. A refused frame therefore takes no PTP stamp
  (:doc:`interface`, Receive; :doc:`design_review`, DR-76, DR-81, DR-82).
- A take-any restart dropped no rollback record, so a record that the restart
  jumped over lived until the numbers came round to it and then discarded the
  only copy of that number on its port. Every accepted frame that sets
  rec_seq, a restart as well as an advance, now drops the records of its
  stream that then lie 32 to 32,767 behind it (:doc:`stream_recovery`, Undo
  and rollback memory; DR-80).
- The clock tree puts a buffer behind every functional clock gate that drives
  other gates and more than one load, since the kit's gates come in one size
  and such a gate held the latest sinks of the first 1.8 layout.

The testbench has a run for each fault (``undo_runt``, ``undo_runt_grant``,
``rollback_restart``), and ``holdoff_ptp`` for a frame refused in the start
interval, which takes no stamp either; each fails on the 1.7 RTL and passes on
1.8, and the recovery message model lets a restart jump past a record and
finds the loss with the new rule switched off.

Verdict
~~~~~~~

Release 1.8 is commit 08347bb. One ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` in a clean checkout at that commit built the layout from the RTL,
ended SIGNOFF PASS (30 checks) and passed every project check of the layout,
with setup slack +0.385 ns, hold slack +0.076 ns, clock insertion 3.341 ns
and 17.37 mW in the core at full line rate (run 18). Every run of the
testbench passes, and the recovery models pass with a restart that jumps past
a record. The cases that stay open are listed in the README and in run 18's
record.


Release 1.7
-----------

Release 1.7 mends three faults of release 1.6 on input that the interface
allows, and is laid out afresh from its RTL in the frozen outline, with the
pins, pad order, floorplan and flow of release 1.5. The function of 1.6,
IRQ_ENABLE.active_low included, is part of the RTL. The layout is run 16
(``runs/15_release_17.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- An errored frame whose FCS differs from the correct one by exactly an
  inversion of its last byte left with a good FCS, because the last byte of
  every errored frame was inverted. The receive CRC check now flags, at each
  byte end, the remainder for which that inversion would give a good FCS. The
  port keeps the flag of the last stored byte, the writer stores it in bit 9
  of the last cell's link entry, and the reader then inverts bit 0 of the
  last byte instead of the whole byte (:doc:`interface`, Transmit).
- A rollback record lived for the reset time whatever the stream did, so a
  stream that sent more than 65,536 frames within that time met a record of
  the previous lap, and the first frame of the next lap with that number was
  discarded. A record is now also dropped in the write-back of an accepted
  frame that moves the window past its number (:doc:`stream_recovery`, Undo
  and rollback memory).
- A receive port left IDLE on the first sampled ``crs_dv`` high after reset,
  so a frame on the line across a reset was taken up at an SFD pattern in its
  payload once the sweep had finished. A port now leaves IDLE only after it
  has sampled ``crs_dv`` low since the release (:doc:`interface`, Resets).
- The polarity flop of IRQ_ENABLE is an ordinary scan flop, since the layout
  is new. Test patterns of earlier releases are not valid for 1.7.

The testbench has a run for each fault (``errored_fcs``, ``rollback_wrap``,
``reset_midframe``), each failing on the 1.6 RTL and passing on 1.7, and the
recovery message model wraps its numbers within a record's life.

Verdict
~~~~~~~

Release 1.7 is judged by run 16, one ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` in a clean checkout at commit 911a28f (``runs/15_release_17.rst``). It
ended SIGNOFF PASS (30 checks), and every project check of the layout passed
in the same make run (exit 0). The kit's extra DRC rules passed on the same
layout in a run of their own. Release 1.7 is named by commit 911a28f. The
undo that a refused frame can overwrite (:doc:`design_review`, DR-76) is not
mended in this release.

The metal-only change of release 1.6 (``eco/``, ``eco/eco.mk``,
``flow/eco_*.tcl``, ``scripts/eco_*.py``) is not part of the 1.7 build. Its
scripts and patch run at commit cdc8643.

Release 1.6
-----------

Release 1.6 is a metal-only change of the routed release 1.5 database, which
is now the chip's base-layer database. IRQ_ENABLE gains bit 31, active_low,
which selects the polarity of ``irq`` for host boards that take the interrupt
active low (:doc:`interface`, Interrupts). Every cell of 1.5 keeps its place,
size and orientation, the base layers and their fill stay as they are, and
the new function is built from spare cells of 1.5 joined by new wiring on
Metal1 to Metal4. The ECO layout is run 14 (``runs/14_release_16.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- IRQ_ENABLE.active_low, reset 0, inverts ``irq`` ahead of its register, so
  the pin stays a register output. The bit reads back at bit 31.
- The bit is held by the spare flop ``spare_4_3_0``, on a leaf of the
  IRQ_ENABLE register's gated clock and on its reset. An xor2 in front of
  the ``irq`` register and an a21oi with an inverter in front of
  ``req_rdata[31]`` come from the same spare group, 4 of its 16 cells.
- The flop is not on a scan chain. What it holds in shift and capture, what
  a pattern generator must assume and the faults it costs are in the plan
  (Test) and the integration notes (Test). Test patterns of release 1.5 are
  not valid for 1.6.
- 14 nets changed pins, and only they are routed again, on Metal1 to
  Metal4. Metal5, TopMetal1, TopMetal2 and their vias, the base layers and
  every other wire are those of 1.5. The fill of Metal1 to Metal4 is drawn
  again, and every other layer's fill is that of 1.5.
  ``doc/images/eco_change.png`` shows those nets and the cells on them in the
  ECO layout of run 14.

Verdict
~~~~~~~

Release 1.6 is judged by run 14, one ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` in a clean checkout at commit 7db4fbe. It ended SIGNOFF PASS on the 1.5
configuration (30 checks) and on the change's (31 checks, ``frozen`` among
them), and every project check of both layouts passed except the change's
spare check, which a race of two makes on one content stamp stopped. That
check passed alone in the same checkout, and the race is fixed at commit
cdc8643, where run 15 rebuilt both layouts byte for byte and ended SIGNOFF
PASS on both with every project check passing (exit 0). Release 1.6 is named
by commit cdc8643. The kit's extra DRC rules passed on the change's GDS in a
run of their own. The patch of the change is frozen at commit 59e75c2, where a later
change to it needs a failing test or report as its reason.

How it is built
~~~~~~~~~~~~~~~

At commit cdc8643, ``rtl/`` holds the frozen RTL of release 1.5, and make
rebuilds the 1.5 layout from it and its scripts. The change is the set of patches in
``eco/`` (RTL, bench, reference model, assertions and the interface text),
which make applies to a copy of the checkout in ``build/eco/src``. The steps
of ``make eco-layout`` are:

1. Synthesis of the patched copy with the main flow's script and settings.
2. ``scripts/eco_spares.py`` compares every register, macro and output
   endpoint of the new netlist with the routed 1.5 netlist (registers by
   name), expresses each changed endpoint over nets that the routed design
   already has, maps the new logic onto free spare cells near their loads,
   proves every patched endpoint equal to the new netlist, and writes the
   edit list with a report of each choice and its distance.
3. ``13_eco_spares`` applies the edit list to the routed 1.5 database.
4. ``14_eco_route`` routes the changed nets in a session where every other
   net is held as special wiring, and splices their wires into the DEF.
5. ``15_eco_finish`` checks antennas, placement and router DRC and writes
   the ECO database and views. Antennas are repaired by wiring alone.
6. The GDS is merged, sealed, and refilled on Metal1 to Metal4.
7. ``scripts/eco_summary.py`` counts cells added, removed, resized and
   moved, nets rerouted against those whose pins changed, and the masks that
   differ from 1.5.

``make eco-signoff`` judges the change with its own configuration,
``signoff/kowhai_chip_eco.toml`` (now ``eco/kowhai_chip_eco.toml``), which has the same locked limits, a
``[frozen]`` table on the 1.5 DEF and its own goals, and runs the project's
checks on the ECO layout. ``make signoff`` runs both.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

At commit cdc8643 the 1.5 database is what make builds: ``make gds``
rebuilds it from the frozen RTL, and ``make base-signoff`` judges it. Release 1.5 stays named
by commit 1637e8b as well.

Next metal change
~~~~~~~~~~~~~~~~~

A metal change of the 1.7 layout reuses this flow: ``eco/eco.mk`` is
included again, its patch goes into ``eco/`` against the 1.7 RTL, and the
configuration's frozen DEF is that of 1.7. ``make eco-layout`` then finds the
changed endpoints, maps them onto the spares of the 1.7 layout (the spare
check lists them), and routes the changed nets only. A function that the
spare mix lacks is expressed in nand2, nor2, inverter, a21oi, xor2, mux2 and
buffer cells. The configuration's except list and its bound on rerouted nets
follow the edit list, so both are set again from the new
``eco_summary.rpt``. A change that needs Metal5 states why in its run record
and drops Metal5 and Via4 from the frozen layers.

Release 1.5
-----------

Release 1.5 is a power release on the 1.4 design, with the same function, the
same pins and pad order and the same testbench, and is laid out afresh in
the frozen outline with spare cells. The layout is run 13
(``runs/13_release_15.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- 167 clock gates on register groups that load in a minority of cycles at
  line rate: the receive and transmit datapaths, the memory read registers,
  the lookup stages, the recovery access and rollback, the cell buffer's
  holdoff, free list, admission and arbiters, the gate list state, the event
  counters, the SPI request and response, the MDIO frame and the seconds
  count. Core power at full line rate falls from 39.81 mW to 17.06 mW at the
  slow corner (sign-off's power check), pads apart.
- The nine memories are held idle while the core scan enable is high, and
  the lookup and recovery memories hold their address, data and mask pins as
  well. Nothing is written in shift, and a read issued at a capture pulse is
  seen only at a second pulse (:doc:`integration`, Test).
- The forwarding ways with their read registers shift in g0 and g1 and the
  lookup's grant registers in g2, so that the g3 slot takes 27.8% of the
  shift cycle's energy, against 38.1% in release 1.4.
- The layout carries 64 groups of spare cells, 1,024 cells on a 248 um
  lattice (:doc:`plan`, Floorplan).
- The clock tree sizes up long buffer hops, and its trims stop 0.2 ns short
  of the percentile, which keeps the insertion at 3.356 ns with the new
  gates. Setup is repaired on the routed wires with 0.5 ns in hand.
- Sign-off's bench runs take ``cutthrough_aligned`` in place of
  ``fragment_storm``, which moved to the link checks.

The testbench is the one of release 1.4, unchanged. The power breakdown
(``make power-breakdown``) and the scan shift simulation's memory watch are
new checks of the project.

RTL freeze
~~~~~~~~~~

The RTL of release 1.5 is frozen at commit e539271. A later RTL change needs a
failing test or report as its reason.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 stays named by its commit, 6f5c914, whose checkout rebuilds and
signs off the 1.4 layout with ``make signoff``.

Release 1.4
-----------

Release 1.4 takes the 1.3 change into ``rtl/``, fixes the two needs of the
link memory that 1.3 left resting on the runs, and is laid out afresh with the
transmit logic of the west and east ports at their pads. ``eco/`` holds no
patch, and the 1.3 ECO configuration has left make and CI. The layout is run
12 (``runs/12_release_14.rst``).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- A cell writer requests a cell's link entry without waiting for the next
  cell's words, and a frame reader reads the next cell's link entry while it
  reads the current cell's words and gives back a unicast frame's cells in
  the background. Entries and link reads share one round robin. The plan
  derives both needs (a writer's entry 100 requested cycles against 126, a
  reader's link read 89 against 124), where 1.3 left them unproved (DR-36).
  Nothing changes at the pins.
- The link controller's source holds its wait bounds and the frame start
  holdoff as assertions, which sign-off's bench runs take.
- The transmit logic of ports 0, 1, 2, 3, 4 and 7 is fenced in the core rows
  in front of its own pads. It lay east of the core centre for every port in
  1.2 and 1.3. The clock tree is built with a skew bound of 0.3 ns, and clock
  trims no longer land on the trunk. Setup is repaired with 0.3 ns in hand at
  global route and on the routed wires.
- The plan states the cells a writer takes, the last cell's entry, the
  holdoff and still-ending refusals and the needs that rest on named runs,
  from the review of the changed sections (DR-40 to DR-54).

The bench gained seven runs outside sign-off's twelve, made by ``make
link-checks``: two that load a writer's link entry and a unicast reader's
supply as far as the inputs allow, and five for the review's cases. A need
checker reports each need's least margin. On the 1.3 RTL neither need was
missed (least margins 104 and 5 cycles), and on 1.4 they are 101 and 23.

RTL freeze
~~~~~~~~~~

The RTL of release 1.4 is frozen at commit ff5a7f9. A later RTL change needs a
failing test or report as its reason.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 stays named by its commit, e0b623c. A checkout of that commit
holds the 1.2 RTL in ``rtl/`` and the change as ``eco/kowhai-1.3.patch``.
There ``make`` rebuilds the 1.2 layout, ``make eco-layout`` the 1.3 ECO
layout on it, and ``make eco-signoff`` judges the change with its own
configuration, ``signoff/kowhai_chip_eco.toml``.

Next ECO
~~~~~~~~

An ECO of 1.4 starts from the routed database of the main flow. The RTL,
bench and specification changes go into ``eco/`` as a patch, which make
applies to a copy of the checkout. ``make eco-layout ECO_UNIT=... ECO_TOUCH=...``
then synthesizes the copy, patches the routed netlist (endpoints whose cones
reach the changed unit's registers are proved, the rest judged by their
signatures) and places, routes and repairs the new cells with every other
cell locked. The change needs its own sign-off configuration with the same
locked limits, a ``[frozen]`` table on the main DEF and its own goals, as
release 1.3 had. With no patch, ``make eco-layout`` on the 1.4 database
finds the new netlist equal to the synthesis netlist of the routed design,
gives it an empty patch, and adds, removes, resizes and moves no cell.

Release 1.3
-----------

Release 1.3 is a functional ECO of the routed database of release 1.2. The
RTL, bench and specification changes are the patch ``eco/kowhai-1.3.patch``,
which make applies to a copy of the checkout in the build folder. On main the
RTL stays that of 1.2, equal to the locked RTL, and make rebuilds the 1.2
layout byte for byte. The ECO layout is run 11 (``runs/11_storm_eco.rst``),
judged by its own sign-off configuration, ``signoff/kowhai_chip_eco.toml``,
with the same locked limits and a frozen table on the 1.2 DEF.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The link controller served frame ends and first cells ahead of next cells,
  so empty fragments on a few ports a few dibits apart kept the free list
  busy and a port receiving a long frame lost its next cells. The controller
  now serves first cells, frame ends, single releases, next cells and count
  releases in that order, each class round robin, and refuses a frame start
  less than 128 cycles (64 dibits) after the port's last one at once. Every
  request has a bounded wait whatever the other ports receive, and both
  allocations meet their deadlines (first cell 25 cycles against 31, next
  cell 76 against 101). Writers' link entries go ahead of the readers' link
  reads. The plan's link memory section derives each bound, and the receive
  rules of :doc:`interface` state the holdoff and what a fragment does.
- A receive port counts a dropped frame that ends while the report of the
  frame before it waits one cycle after that report. Before 1.3 such frames
  were merged or lost under fragment storms.

The bench gained the ``fragment_storm`` run (12 runs), the holdoff cases and
a checker bound to the link controller, which holds every wait to its bound in
every run (``make link-checks``). The storm sweep, 294 cases of every gap from
0 to 48 dibits on one, three and seven other ports, passes on the change and
fails in every case on 1.2. The changed service order was reviewed with the
requirements and the changed sections alone (DR-28 to DR-39).

Two needs of the link memory's plain accesses are not proved by the bounds
(DR-36): a writer's link entry, which the cell writer holds behind the next
cell's words, and a unicast reader's supply behind its single releases. No
run has missed either.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 10)
     - 1.3 (run 11)
   * - setup slack, worst mode and corner
     - +0.477 ns
     - +0.430 ns
   * - hold slack, worst mode and corner
     - +0.093 ns
     - +0.109 ns
   * - clock insertion and skew, func at slow
     - 3.021 ns, 0.289 ns
     - 3.085 ns, 0.350 ns
   * - hold buffers, func and shift
     - 2.59%, 2.67%
     - 2.52%, 2.59%
   * - drop at 1.25 times, func (sign-off) and shift
     - 0.49%, 0.580%
     - 0.50%, 0.587%
   * - drop at 1.25 times, capture mean and worst pulse
     - 0.224%, 0.270%
     - 0.333%, 0.395%
   * - power, func at full line rate
     - 78.01 mW
     - 78.63 mW
   * - cells after synthesis, cell area
     - 51,152, 1.402 mm2
     - 51,340, 1.450 mm2
   * - bench runs
     - 11
     - 12
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20

The capture drop rose with the capture power over the train of eight pulses
(23.8 mW against 14.1 mW), and stays well inside its limit. What raised the
power was not looked into.

Release 1.2
-----------

Release 1.2 is the layout of run 10, built by the flow of commit 0628232 from
the RTL of commit 197f5ec, and the bench of commit a389e21. A clean checkout
rebuilt the same DEF, byte for byte, and both release runs took place in that
checkout, at commits 418f18b and a389e21.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Two faults of the receive path are fixed, both found by the bench and both
outside the runs of release 1.1 (``runs/10_frame_end_faults.rst``).

- A frame fragment whose stop fell on the edge of its first cell grant left
  the cell writer in RUN, so the port forwarded nothing more until a reset and
  its cells and reservation stayed taken. The writer now counts a stop on the
  grant's own edge.
- A receive port's frame end came last in the link controller, behind every
  cell allocation, and kept its last cell closed to the frame readers until
  then. When seven ports started frames as one ended, a port sending that
  frame cut-through ran out of bytes and sent a stale one, against the
  transmit rules of :doc:`interface`. Frame ends now go ahead of allocations.

The ``fragment_race`` and ``underrun`` runs reproduce the two faults, failed
on the RTL of 1.1 and pass on 1.2, and are sign-off runs now. The
``release_wait`` run holds two frame readers far past the end of their
transmit gap behind a storm of empty fragments, which catches the last
mutant of 1.1 that no run reached, so the bench has eleven runs. The same
storm sent while a long frame arrives damages it, since the fragments' frame
starts and ends go ahead of the receiving port's next cell requests. That
fault is new with the underrun fix, and is open in 1.2 (``make
fragment-storm``, see the README).

The flow gained three repairs, each after a layout of the new RTL failed
sign-off's electrical check: each divider's logic loads and scan successor
hang on a buffer of their own, the repair at global route keeps a fifth of
each slew and load limit in hand, and a repair stage after detailed routing
keeps a tenth in hand on the routing stage's extraction and buffers SRAM
inputs that stay above their limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 09)
     - 1.2 (run 10)
   * - setup slack, worst mode and corner
     - +0.170 ns
     - +0.477 ns
   * - hold slack, worst mode and corner
     - +0.094 ns
     - +0.093 ns
   * - clock insertion and skew, func at slow
     - 3.024 ns, 0.344 ns
     - 3.021 ns, 0.289 ns
   * - hold buffers, func and shift
     - 2.27%, 2.33%
     - 2.59%, 2.67%
   * - worst RMII output slack at slow
     - 1.21 ns
     - 0.80 ns
   * - drop at 1.25 times, func (sign-off) and shift
     - 0.54%, 0.562%
     - 0.49%, 0.580%
   * - drop at 1.25 times, capture mean and worst pulse
     - 0.308%, 0.387%
     - 0.224%, 0.270%
   * - power, func at full line rate
     - 77.94 mW
     - 78.01 mW
   * - cells after synthesis, cell area
     - 51,185, 1.400 mm2
     - 51,152, 1.402 mm2
   * - bench runs
     - 8
     - 11
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

Setup slack rose because the worst path of 1.1, port 6's frame reader to the
link memory, no longer binds. The worst path of 1.2 runs from the SPI slave's
address register to the register read data. The outputs of ports 2 and 4,
which shift in g3, have the least RMII output slack.

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in the clean checkout at commit
418f18b rebuilt the layout, ran the whole sign-off with the release bars and
then every project check. The sign-off ended as follows (the DRC 31 minutes,
the RTL comparison 15)::

  PASS  mutants      2 of 2 items passed, 822 s
  PASS  rtl          6 of 6 items passed, 895 s
  PASS  lvs          29 of 29 items passed, 1785 s
  PASS  drc          3 of 3 items passed, 1878 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check then passed in the same make run, the frame reader
margin check in all ten runs among them (smallest margin 99 cycles).

The second release run, at commit a389e21 with the eleven bench runs, ran
``signoff run signoff/kowhai_chip.toml --release`` in the same checkout, on
the layout already built there, and then the project's checks. The sign-off
ended as follows::

  PASS  gatesim      22 of 22 items passed, 541 s
  PASS  rtl          6 of 6 items passed, 847 s
  PASS  mutants      2 of 2 items passed, 898 s
  PASS  lvs          29 of 29 items passed, 1756 s
  PASS  drc          3 of 3 items passed, 1823 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant check caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, mutant 104 with the ``release_wait`` run. Every project check
then passed again, the RMII and slow-output assertions in all eleven runs and
the stricter antenna check (31 rules, 0 markers) among them.

The release runs leave out the kit's extra DRC rules at this size. A whole
sign-off run without ``--release``, in the work checkout at commit 418f18b on
the same layout, ran them and ended SIGNOFF PASS with 30 checks (the DRC with
the extra rules 4,491 s).

Open items are listed in the README's Status section.

Release 1.1
-----------

Release 1.1 is the layout of run 09, built by the flow of commit 68e8793 from
the RTL of commit 8380dcc. A clean checkout of commit 7cce88f rebuilt the same
DEF, byte for byte, and the release run took place in that checkout at commit
1b38020, which changed the bench only.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The test section of the specification asks for eight chains balanced within
5%, two in each shift group, so that the four group pulses spread the shift
current over the cycle. In 1.0 the groups followed the regions of the die and
held 2,911, 2,911, 5,252 and 1,747 flops, three chains ended in g0 and in g1,
none in g3, and four chains crossed groups through five lockup latches. In
1.1 each port's register block takes the clock of its port's receive group
(port 6's that of g3), and the transmit sides of ports 2 and 4 shift in g3.
Only clock connections changed, and no function. Each group now holds a
quarter of the scan flops within 0.7%, two chains end in each, and no chain
crosses a group. The floorplan and scan check holds every layout to these
rules. The test section of :doc:`plan` gives the assignment and its reasoning,
and DR-22 to DR-27 of :doc:`design_review` the review of the change.

Because chains 2 and 4 now end in g3, their scan outputs are timed against
g3, and a tester program of 1.0 strobes them in the wrong window (see the
integration notes). The transmit output registers of ports 2 and 4 hang on a
g3 leaf, no longer on their side's divider leaf.

Also in 1.1: the shift power of each group per pulse and the capture drop of
the worst pulse are measured figures, the four-state check runs on the routed
netlist as well, the bench drives the registers behind functional clock gates
through a scan shift phase, and the sign-off comparison of the inserted scan
holds the scan flops' enable pins low.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - scan flops in g0, g1, g2, g3
     - 2,911, 2,911, 5,252, 1,747
     - 3,190, 3,190, 3,215, 3,226
   * - chains ending in g0, g1, g2, g3
     - 3, 3, 2, 0
     - 2, 2, 2, 2
   * - group crossings
     - 5
     - 0
   * - shift energy per pulse, g0, g1, g2, g3
     - 262, 259, 483, 431 pJ
     - 290, 284, 325, 547 pJ
   * - share of the shift cycle's energy, g0, g1, g2, g3
     - 18.3, 18.0, 33.7, 30.0%
     - 20.0, 19.7, 22.5, 37.8%
   * - insertion at slow, g0, g1, g2, g3
     - 3.232, 3.299, 3.228, 3.190 ns
     - 2.976, 3.024, 2.959, 2.983 ns
   * - skew at slow, g0, g1, g2, g3
     - 0.263, 0.404, 0.233, 0.222 ns
     - 0.246, 0.305, 0.244, 0.303 ns
   * - setup slack, worst mode and corner
     - +0.510 ns
     - +0.170 ns
   * - hold slack, worst mode and corner
     - +0.078 ns
     - +0.094 ns
   * - drop at 1.25 times, func (sign-off)
     - 0.45%
     - 0.54%
   * - drop at 1.25 times, shift
     - 0.511%
     - 0.562%
   * - drop at 1.25 times, capture mean and worst pulse
     - 0.216%, 0.281%
     - 0.308%, 0.387%

The 1.0 figures of shift energy and of the worst capture pulse were measured
with the new checks on the layout of run 07. The shift energy of g3 rises
because the nine SRAMs are clocked by g3 and draw their power on its pulse.
Setup slack fell to +0.170 ns on a path from port 6's frame reader (g2) to the
link memory (g3).

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in the clean checkout ran the whole
sign-off and then every project check. The sign-off ended as follows (the DRC
with the kit's extra rules 83 minutes, the RTL comparison 16)::

  PASS  mutants      2 of 2 items passed, 874 s
  PASS  rtl          6 of 6 items passed, 934 s
  PASS  lvs          29 of 29 items passed, 1996 s
  PASS  drc          3 of 3 items passed, 4998 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kowhai_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check then passed in the same make run: the floorplan and scan
check with the group rules, the test clock controller bench, the four-state
check of the RTL and of the routed netlist, the RMII and slow-output
assertions over all eight bench runs, the clock tree check in all nine modes
and corners, the scan shift and capture simulations, the shift drop, the shift
power of each group, the capture drop of the train and of its worst pulse,
and the stricter antenna check. ``runs/signoff.csv`` holds the figures of this
run. ``make views`` in the same checkout built every view and passed all
eleven read-back checks. Sign-off does not combine ``--record`` with
``--release``, so the release bars were not applied to 1.1.

Open items were listed in the README's Status section of commit 0abc01f.

Release 1.0
-----------

Release 1.0 of ``kowhai_chip`` is the layout of run 07, built by the flow of
commit ddedfd6 from the RTL frozen at commit ae204b8. The layout, the netlists
and every figure below come from that build. A clean checkout of commit
4139f42 rebuilds the same layout, byte for byte in its DEF, and its
``make signoff SIGNOFF_FLAGS=--release`` run judged it.

Verdict
~~~~~~~

The whole sign-off run of the layout of run 07 ended SIGNOFF PASS with 29
checks passed, and every project check passed on the same layout (see
``runs/07_signoff.rst``). The release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 4139f42, rebuilt the
layout and ended as follows (94 minutes, the RTL comparison 92 of them)::

  PASS  rtl          6 of 6 items passed, 5533 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check then passed in the same make run: the floorplan and scan
check, the test clock controller bench, the four-state check, the RMII strobe
assertions over all eight bench runs, the clock tree check in all nine modes
and corners (insertion 3.299 ns, skew 0.404 ns at slow), the scan shift and
capture simulations (imbalance 0.062%), and the shift and capture drops
(0.511% at 40.52 mW and 0.216% at 13.91 mW, at 1.25 times). ``make views``
in the same checkout built every view and passed all eleven read-back checks.

Targets
~~~~~~~

The table of targets against measured results was the one in the README of
commit 4139f42. Its figures are those of run 07: setup slack +0.510 ns and hold slack +0.078 ns
over every mode and corner, clock insertion 3.299 ns and skew 0.404 ns at the
slow corner, hold buffers at most 2.94% of the cell area, a static drop of
0.51% in shift and 0.45% in the functional workload at 1.25 times the
measured load, chains balanced within 0.06%, 8.0 cycles per byte and a
cut-through latency of 11 cycles, and a clean DRC and LVS.

After the release run
~~~~~~~~~~~~~~~~~~~~~

The release's layout was judged once more, at commit 9e34f41, by a whole
``make signoff`` with the kit's extra DRC rules, which a release run leaves
out at this size, and with checks added since: the stricter antenna check of
the whole GDS, the timing bench's assertions on ``irq``, ``pps``, ``mdc`` and
``mdio``, and the bench's exact PTP stamp. It ended SIGNOFF PASS with 30
checks passed and every project check passing (``runs/08_checks.rst``). The
layout, the views and the figures above are unchanged.

Open
~~~~

No target is open, and ``signoff/pending`` is empty. What was not run, or
checked only in part, was listed in the README's Status section of commit
347ef93: the extra DRC rules, left out of the release run and passed in run
08, the surviving mutants, the bound on the tester's other pins, and the
capture drop's mean over eight pulses.

Views
-----

``make views`` writes the hand-off views into ``build/kowhai_chip/views`` from
the final routed database and committed files only, and reads each one back
with the tool that would consume it. A view that can't be read fails the
target. ``make views-self-test`` shows that a damaged copy of four of them is
refused.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Read back by
   * - GDS with seal ring and fill
     - the flow's merge, the kit's seal ring script and the tiled fill
     - KLayout: one top cell, outline equal to the die
   * - netlist, with and without physical-only cells
     - the router's database
     - the router: read and linked against the cell, pad and SRAM views
   * - LEF abstract
     - the router's database
     - the router: outline, every signal pin a port with its direction, supply pins
   * - Liberty, slow, typical and fast
     - the timer, one session per corner, with that corner's parasitics
     - the timer: setup and hold arcs on the RMII inputs, clock to output ordered by corner
   * - SPEF, slow, typical and fast
     - extraction with the kit's rules, capacitance scaled by 1.12 and 0.88
     - the timer: every driven net annotated
   * - SDC of func, shift and capture
     - the timer, with the clock tree propagated
     - the timer: read on the netlist, paths reported

The pad order is :doc:`pad_order` and the scan chains are :doc:`chains`,
both generated from the layout of release 1.2 (run 10). Those of 1.1 and 1.0
are the files of commits 0abc01f and 4139f42. The timing and drop excerpts of each mode in
``runs/reports/`` are generated by ``make report-excerpts`` from a sign-off
run and the project's own checks, and name that run.


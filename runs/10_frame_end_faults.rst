Two frame-end faults of the receive path
========================================

The bench of release 1.1 found that a receive port stopped forwarding until
the next reset when a frame fragment ended on the edge that granted its first
cell. A closer look at the time a frame reader can wait for its releases found
a second fault: a frame sent cut-through could run short of data when its
receive port's frame end waited behind the cell allocations of the other
ports. Both are fixed in the RTL of release 1.2.

Run 10 is the layout of the flow at commit 0628232 (RTL of commit 197f5ec),
in the frozen outline. A clean checkout of commit 418f18b rebuilt the same
DEF, byte for byte, and the same GDS but for its time stamps, and the release
run of 1.2 took place there.

Causes and fixes
----------------

Fragment on the first grant. The cell writer moved from START to RUN or FLUSH
on its stop flag as it stood before the edge. A stop on the edge of the first
cell grant was therefore lost, the writer waited in RUN for bytes that never
came, and its cells and reservation stayed taken. The writer now counts a
stop on the grant's own edge too. The ``fragment_race`` run (a one-byte
fragment on port 0 while ports 1 to 3 start frames one dibit earlier) failed
on the RTL of releases 1.0 and 1.1 and passes on 1.2.

Underrun behind allocations. A writer keeps its last cell closed to the frame
readers until its frame end is granted by the link controller, and frame ends
came last there, behind every first and next cell allocation. When seven
ports started frames two dibits after port 3's last byte, port 3's frame end
waited about 42 cycles behind 14 allocations, after the flush of its last
word and link entry. Port 4, which sent the frame cut-through, needed the last
cell about 50 cycles after the end, ran out of bytes and sent a stale one::

  BENCH ERROR at 214645.0 ns: port 4 sent an unexpected frame of 65 bytes at 208795.0 ns (serial field 00000001 at 14)

Frame ends now go ahead of allocations, one cycle each. A port that ends a
frame cannot start another within the next preamble, so each of the other
seven ports still delays a frame start's first cell by one frame end or one
allocation at most. The first cell's longest wait, seven allocations of
three cycles and the one in progress, is unchanged. The ``underrun`` run reproduces the traffic four times. It failed four times
in four on the earlier RTL and passes on 1.2. Both runs are sign-off runs
now, so the bench has ten.

Layouts on the way
------------------

- The first layout of the fixed cell writer, with the flow of release 1.1,
  failed sign-off's electrical check twice. The east divider's output net
  had nine loads against the library's limit of 8, and repair leaves that net
  alone because it also drives the reference clock buffer. A net behind a gate
  that timing repair had cloned 1.2 mm from its driver reached 2.741 ns of
  slew against 2.507 ns. Each divider's logic loads and its scan successor
  now hang on a buffer of their own, and the repair at global route keeps 20%
  of each slew and load limit in hand.
- A first try put only the scan input behind a buffer, which left the net
  at nine loads. The next layout named the new buffer like its net, and
  sign-off's power simulation could not read the netlist. The buffer's name
  was changed.
- The layout with the link controller change passed the flow's reports but
  failed sign-off's electrical check on bank 1's address pin 8 (0.599 ns
  against 0.595 ns) and on an SRAM output net of the recovery table (66.3 fF
  against 64 fF). The flow's extraction read both below their limits. A repair
  stage after detailed routing now works on the routing stage's extraction
  with 10% of each limit in hand, and buffers an SRAM input that stays above
  its limit less the margin, since repair found nothing to resize on that
  pin's one-drive gate. It changed 8 nets of the routed database and the
  router ended with no violation.

Figures
-------

The 1.1 figures are those of run 09. The 1.2 figures are those of the release
runs and the project's checks (the layout figures of both runs are the
same).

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

Mutants
-------

The mutant draw did not change with the two fixes. In the first release run
(ten bench runs), 29 of 30 mutants over all modules and 17 of 20 in control
logic were caught, with 8, 93, 98 and 104 surviving as in 1.1. Mutant 95 was
proved equivalent, and it is equivalent by reasoning as well: the frame reader
writes ``unicast`` in the first cell's LINK_WAIT of every frame, and reads it
only in WORDS, RELEASE and FINISH, which come after.

Mutant 104 drops ``state != IDLE`` from the busy term of port 4's frame
reader, so it shows only if the reader is still out of idle, with an empty
buffer, when its transmitter has ended the frame's gap. A project check
(``make release-checks``) wraps the bench and reports, on every transmit port,
the margin between the reader's return to idle and the end of the gap. In
the ten runs of the first release run it was never below 99 cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - Smallest margin (port), cycles
     - Port 4
     - Longest release wait
   * - workload
     - 102 (0)
     - 102
     - 43
   * - cutthrough
     - 145 (6)
     - 151
     - 12
   * - resets
     - 142 (2)
     - 154
     - 16
   * - spi
     - no frames
     - no frames
     - 0
   * - recovery
     - 148 (6)
     - 154
     - 10
   * - buffer
     - 138 (4)
     - 138
     - 2
   * - egress
     - 151 (6)
     - 162
     - 8
   * - management
     - 146 (5)
     - no frames
     - 0
   * - fragment_race
     - 161 (3)
     - 162
     - 0
   * - underrun
     - 99 (6)
     - 162
     - 46

Releases come last in the link controller, so a steady stream of frame starts
and ends can hold them. The ``release_wait`` run sends a frame from port 3 to
ports 4 and 5, and from its last byte on five other ports send empty
fragments with the preamble cut to the SFD, two dibits apart, for 20 us. The
readers of ports 4 and 5 wait in FINISH about 1,780 cycles, and
``release-checks`` on that run reports margins of -1,619 and -1,623 cycles.
The RTL keeps each reader's frame clock running through the wait and the run
passes. On a copy with mutant 104 in port 4, port 4 sends nothing more and
port 5 sends a damaged frame::

  BENCH ERROR at 326005.0 ns: port 5 sent an unexpected frame of 79 bytes at 319035.0 ns (serial field cccccccc at 14)
  BENCH ERROR at 361995.0 ns: release_wait: port 4 never sent serial 00000322 (104 bytes, pcp 0, vid 10) from port 3

The second release run (commit a389e21) caught mutant 104 with
``test=release_wait``, and 18 of 20 control mutants in all. The run is the
eleventh sign-off run. ``release-checks`` left ``make signoff``, since that
run drives past the gap on purpose, and runs on the other ten.

Fragment storm
--------------

The same storm sent while a frame is still arriving damages it. With a
1,000-byte frame from port 3 and fragments four dibits apart on five ports,
the fragments' frame starts and ends, which go ahead of next cell requests,
hold the free list until port 3's writer has no room for its next bytes, and
ports 4 and 5 send 1,381 bytes::

  BENCH ERROR at 321645.0 ns: port 4 sent an unexpected frame of 1381 bytes at 210515.0 ns (serial field 000a4343 at 14)

Probes of this traffic passed at gaps of 3, 6, 8, 16, 24, 32 and 48 dibits and
failed at 2 and 4. The link controller of 1.1 passed the 2-dibit storm, since
its frame ends came last and each fragment's writer waited there before it
could take another frame. Putting next cell requests ahead of frame starts,
tried on a copy of the RTL, passed the storm at 2 and 4 dibits but damaged the
first bytes of frames in the workload, buffer and underrun runs. ``make
fragment-storm`` reproduces the fault and fails. It is a listed miss of
release 1.2. IEEE 802.3 gaps are far longer
than these, but the receive rules set no minimum.

Release runs
------------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` in the clean
checkout at commit 418f18b, ended SIGNOFF PASS with 30 checks and every
project check passing. The second, at commit a389e21 with the eleven bench
runs, ran the sign-off with the release bars and then the project's checks on
the same build. It ended SIGNOFF PASS with 30 checks, its mutant check caught
29 of 30 and 18 of 20, and every project check passed again. A whole
sign-off run without
``--release`` on the same layout (work checkout, commit 418f18b) ran the kit's
extra DRC rules as well and ended SIGNOFF PASS with 30 checks.

Design review
=============

Before design work the plan was reviewed independently of its writing, by
working concrete cases through it. Every fault they could show is listed
with its failing case, and the plan was fixed without easing a requirement. A
second review of the fixed plan added DR-13 to DR-18, and the review of the
layout revisions added DR-19 to DR-21. The review of the equal shift groups,
which worked cases through the changed test section against the requirements
alone, added DR-22 to DR-27. The review of the link memory service order of
release 1.3, which worked the storm, the fragment race, the seven-port
underrun, requests of one cycle, an empty free list and resets through the
changed sections against the requirements alone, added DR-28 to DR-39. The
review of the service order of release 1.4, which worked a writer's link entry
and a unicast reader's supply at their worst, the storm at gaps of 0, 2 and 4
dibits, an empty free list and a reset during the storm through the changed
sections against the requirements alone, added DR-40 to DR-54. Each of its
cases that concerns behaviour was then run on the RTL, and none showed a
fault of the design, so its rows are faults of the text. The review of the
power measures of release 1.5, which worked the first capture after a long
shift, mode changes with a memory read in flight, resets while gates are
closed, an access in the first cycle after a reset, a gated unit woken by its
input and the shift slots with the memories idle through the changed
sections against the requirements alone, added DR-55 to DR-68. None of its
cases showed a fault of the RTL, and its rows are faults of the text. The
review of the release 1.6 change, which worked the polarity bit written in
the cycle that a status bit is set, a write of the bit with the enables, a
reset while the bit is set, the spare flop in shift and in capture, its hold
at the fast corner and the start-up of an active-low board through the
changed sections, the RTL change and the edit list against the requirements
alone, added DR-69 to DR-75. Its cases showed no fault of the logic. The
review of release 1.7, which worked the three mends, the rollback memory in
turn and the bounds from an event at the pins through the RTL, the recovery
model and the interface text, added DR-76 to DR-79. DR-76 is a fault of the
logic that release 1.7 does not mend and release 1.8 mends. Release 1.8 adds
DR-80, a second fault of the rollback memory, and DR-81 and DR-82, two more
places of DR-76's cause found while both were mended. Release 1.9 adds DR-83,
the case of DR-80 that release 1.8 left as a limit.

Testbench runs are named by their plusarg (``test=NAME``). Every run named
here passes on the RTL of release 1.9. The storm sweep is ``make
storm-sweep``, and the runs outside sign-off's twelve are made by ``make
link-checks``, with the link service checker and both need checkers bound.
The runs named in DR-69 to DR-75 were those of the release 1.6 bench in
``eco/`` and are part of the testbench since release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Copy A of a recovered frame has a bit error. Recovery accepts it at its
       tags, the listener drops it at its bad FCS, and the intact copy B from
       the other ring is then discarded as a duplicate.
     - high
     - Acceptance is provisional. An FCS error or RX_ER at frame end undoes the
       sequence bit. A copy decided before the first copy ends is still
       discarded, a stated limit.
     - ``recovery`` run, recovery message model
   * - DR-2
     - Chip select high, used as the SPI domain's reset, flips the request
       toggle back, so the core repeats a write with cleared data and read
       acknowledges fall out of step.
     - high
     - Chip select clears only the bit counter and shift register. The toggles
       and held request are cleared by ``rst_n`` alone, with no SCLK reset
       synchronizer. Minimum times are stated and constrained.
     - ``spi`` run, sign-off crossings check
   * - DR-3
     - Admission counted descriptors. A port with closed gates filled the
       buffer, and a cut-through frame on the ring ran out of cells mid-frame.
     - high
     - A frame reserves 96 cells at its first cell and returns the rest at its
       end, or is dropped before writing. Queues have cell quotas.
     - ``buffer`` run
   * - DR-4
     - A talker restarts its sequence from 0 at 40,000. Every frame is out of
       the window and the stream stays blocked.
     - medium
     - The entry keeps its last accept time, and an entry older than the reset
       time returns to take-any.
     - ``recovery`` run, recovery message model
   * - DR-5
     - A table read right after reset meets the 10 us sweep, and the
       turnaround shifts out stale data.
     - high
     - The status byte reports busy, refused or ready. Table access during the
       sweep is refused, and outside it every access fits the turnaround.
     - ``resets`` and ``spi`` runs
   * - DR-6
     - A runt ends in its first cell, where the byte count and reference count
       collide, and an R-tagged runt is freed before its enqueue and freed
       again.
     - medium
     - Such a frame gets an empty last cell with the error flag. A frame is
       freed only after its enqueue outcome is known.
     - ``buffer`` run, FREE_CELLS at 1,024 after every run
   * - DR-7
     - A capture pulse follows the last shift pulse by 10 ns while the scan
       enable pad fans out to 10,800 pins, and group gates with scan enable as
       test enable would shift every flop at 100 MHz.
     - medium
     - Scan enable is registered with four quiet cycles after each change, the
       group gates tie their test enable low, and the tree is timed against the
       window.
     - test controller testbench, shift and capture constraints, scan shift
       simulation
   * - DR-8
     - A hardware guard band holds a 64-byte frame for an idle port for
       thousands of cycles.
     - high
     - No length check in hardware. Guard bands are entries in the gate
       control lists.
     - ``cutthrough`` run, bound asserted on every uncontended frame
   * - DR-9
     - A 30 mA reference pad, a 16 mA data pad, a scan mux and 0.6 ns of skew
       use up the whole 12 ns transmit budget.
     - medium
     - Same pad cell and load for reference and data, divider and transmit
       registers on one leaf, no logic after the transmit registers.
     - sign-off timing of the RMII outputs, func mode, slow and fast
   * - DR-10
     - The core was sized with scan flops, but the netlist at floorplan has
       plain flops and measures 49.4%.
     - medium
     - Utilization is measured on the netlist entering global placement, after
       the scan swap.
     - utilization script in CI
   * - DR-11
     - The bank row took the north edge, leaving ports 5 and 6 without rows
       along their pads.
     - low
     - A 150 um band of rows runs along the north edge above the banks.
     - first placement density map, floorplan check in CI
   * - DR-12
     - Four sets share each recovery handle. With 64 streams three share one
       with a probability of 47%, and their states mix silently.
     - low
     - The entry keeps set[9:8] as a tag, and a mismatch passes the frame
       unrecovered and counts it.
     - ``recovery`` run
   * - DR-13
     - Frames that bypass recovery (floods, unchecked streams) circulate the
       ring forever.
     - high
     - Ring block register. Exactly one bridge of the ring blocks unchecked
       frames at one ring port.
     - ``recovery`` run
   * - DR-14
     - After an FCS error clears the sequence bit, the damaged copy returns on
       its own port each lap and is accepted every time.
     - high
     - Rollback memory of four records. The number is accepted again only from
       another port, and once. The record is then marked used, not dropped, and
       expires after the reset time, as the recovery models required.
     - ``recovery`` run, recovery message model
   * - DR-15
     - All ports receive back-to-back 1,522-byte frames for their neighbour,
       aligned in time. With whole-frame release 256 cells are free when the
       next frames start, and six ports drop.
     - high
     - Unicast frames return each cell as soon as it has been sent.
     - ``workload`` and ``buffer`` runs
   * - DR-16
     - ``rst_n`` pulses during an SPI frame, and the remaining bits are taken
       as a new command.
     - high
     - A flag set only by chip select high after reset enables requests.
     - ``resets`` and ``spi`` runs
   * - DR-17
     - The first frame after take-any is damaged, possibly in its sequence
       number. Its undo clears only the bit, rec_seq keeps the damaged number,
       and the following frames fall outside the window until the reset time.
     - medium
     - An undo that leaves the history window empty restores take-any. The
       recovery models showed that restoring take-any for every frame accepted
       in take-any lets a duplicate through.
     - ``recovery`` run, recovery message model
   * - DR-18
     - The 12-bit millisecond stamp wraps after 4.1 s without a frame, so an
       old entry looks fresh and is not reset.
     - medium
     - A background scan sets take-any on every entry whose age has reached
       the reset time, visiting each entry at least once per millisecond.
     - ``recovery`` run (a stream idle past a 1 ms reset time reads take-any
       within 1 ms). The 4,200 ms silence itself is not simulated, since the
       millisecond count can't be preset from the pins and 4.1 s is about 410
       million cycles. The pipeline model covers the scan.
   * - DR-19
     - The divider register of a reference stands among the ports it steers,
       up to 800 um from its buffer and pad, and repair strings inverters on
       its output. The reference leaves the pad 11.4 ns after the core edge at
       the slow corner, and receive setup misses by 0.79 ns.
     - high
     - The divider register and its buffer stand in front of the reference
       pad, the buffer takes the register output directly, and that net is
       kept from repair. The receive and transmit registers stand in front of
       their pads.
     - Sign-off slack in the func mode at the slow corner, run record 06
   * - DR-20
     - The recovery and list memories face south into the lookup channel, but
       placement puts their logic north of them, so every table wire crosses
       the channel and leaves through a 42 um gap. Global routing overflows
       there (1,472 to 4,178 edges).
     - medium
     - Both face north, with an opening of about 450 um between them that is
       clear of the gap between the ways.
     - Global route overflow of each layout, run record 06
   * - DR-21
     - A chain's first flop may lie in a later group than its port, so a scan
       input timed against its port's group has 10 ns less setup time in one
       layout than another, and misses at 10 ns of stagger.
     - medium
     - Every scan input is timed against g3, the last group pulse, and the
       tester changes it within 5 ns after that pulse.
     - Sign-off slack in the shift and capture modes, scan shift simulation
   * - DR-22
     - The transmit output registers of ports 2 and 4 shift in g3, and their
       side's divider in g0 or g1. Each may lie 0.3 ns from the mean arrival,
       so 0.6 ns apart, and the 1.65 ns of gate and subtree that they no
       longer share take 0.17 ns of OCV. The margin of 1.36 ns falls to about
       0.7 ns, not the 1 ns that the test section first gave.
     - medium
     - The transmit budget is restated with both terms, and the outputs of
       ports 2 and 4 are judged by their slack rather than by the leaf rule.
     - Sign-off slack in the func mode at the slow corner and port register
       skew, run record 09
   * - DR-23
     - The test section gave g2's 3,310 control flops as the reason that the
       transmit sides of ports 2 and 4 go to g3, but that count held the
       register blocks of all eight ports, which g2 no longer holds.
     - low
     - The reason is that g2 already ends chains 5 and 6 and would hold 4,403
       flops.
     - Floorplan and scan check (group counts from the clock connections)
   * - DR-24
     - A crossing can only move flops of a later group into a chain that ends
       earlier, so chains 2 and 4, which end in g3, can never be lengthened by
       the stitch. If g3 lost about 170 flops (fewer queues, say), no legal
       stitch would keep the chains within 5%.
     - medium
     - Group balance is a rule on the RTL's clock connections, recounted on
       every placed layout, and the stitch stops when a group's flops fit no
       chain.
     - Floorplan and scan check in CI, refused on the layout of run 07
   * - DR-25
     - The crossing rule quoted 30 ns of hold and 5 ns of setup, which holds
       only from g3 to g0 behind the latch. From g1 to g0 the path has 10 ns of
       hold without the latch.
     - low
     - The section gives 10(u - d) ns of hold and 40 - 10(u - d) ns of setup,
       5 ns more and less behind the latch.
     - Sign-off slack in the shift mode (no crossing in run 09)
   * - DR-26
     - The group sequence runs freely from reset, so a shift window may begin
       with a g2 pulse. With a g3 to g0 crossing, g0 would then take the bit
       that g3 shifted in on the same step and lose the captured one.
     - medium
     - Any window of 4N cycles gives every group N pulses, and without a
       crossing the first group does not matter. A stitch with crossings
       needs the window to begin with g0, which the tester counts from the
       release of ``rst_n``.
     - Scan shift simulation (every chain flushed through the routed netlist)
   * - DR-27
     - The register blocks of seven ports left g2 but stay at the core centre
       beside g2's registers, so their write and read paths now pass between
       subtrees, and the divider strobes reach the transmit sides of ports 2
       and 4 from another group. Each such path needs hold margin for the skew
       between subtrees.
     - low
     - The gates stand together, the tree is trimmed over every sink in the
       func mode, and hold buffers are held to their limit in each mode.
     - Sign-off hold slack in every mode and corner, own clock tree check
       (hold buffers), run record 09
   * - DR-28
     - A frame refused by the start holdoff could still raise a frame end, a
       class ahead of next cells. Seven ports sending empty fragments every 12
       cycles would then hold a long frame's next cell past its deadline, as
       in release 1.2.
     - high
     - A refused frame raises nothing more, and the writer returns to idle at
       the refusal. Receive and the link memory section say so.
     - ``fragment_storm`` run, storm sweep, link service check in every run
   * - DR-29
     - The text did not say how a frame end meets its own writer's pending
       allocation. A frame that ends around its first or next cell grant
       could be granted a cell after its end and lose it.
     - medium
     - A writer raises its frame end only with no allocation of its own
       pending, and the frame end returns the cell taken ahead. The rules are
       stated with the bounds.
     - ``fragment_race`` run, storm sweep (FREE_CELLS back to 1,024 in every
       case)
   * - DR-30
     - A refusal for lack of cells had no cost and no rule for the holdoff,
       so fragments on an empty list could keep class 1 busy for ever, and a
       next cell on an empty list had no outcome.
     - medium
     - A refusal takes one cycle and restarts the holdoff. The reservation of
       96 cells at the first cell covers every later cell, so a next cell
       never meets an empty list.
     - ``buffer`` run
   * - DR-31
     - The outcome of a first cell and a frame end of the same cycle was
       given as order free while the service order fixes it.
     - low
     - Concurrent requests gives the outcome: the first cell is decided
       first, so a frame that finds too few cells is refused even if the
       frame end of that cycle returns enough.
     - Follows from the service order; no run aims at that cycle
   * - DR-32
     - "Still ending its previous frame" had no end point.
     - low
     - Receive defines it: until that frame's cells are handed on or
       returned and its counters are updated.
     - Storm sweep (gaps of 0 to 48 dibits)
   * - DR-33
     - The deadlines were not reproducible from the text (99 and 123 cycles
       without a cycle convention), and the plain access bound left out
       count releases and requests already pending.
     - medium
     - Cycle 0 is the SFD cycle. The next cell deadlines are 101 and 125
       cycles. Each plain bound is recomputed with every class over its own
       window, and writers' link entries now go ahead of readers' link reads.
     - Link service check in every run
   * - DR-34
     - The reader was read as releasing a cell before reading its link,
       which would read a freed cell's link.
     - none (holds)
     - The reader reads each cell's link entry before its words and takes
       the next cell from it. The link memory section says so.
     - ``workload`` and ``cutthrough`` runs
   * - DR-35
     - A dropped frame's frame end returns its chain through links that the
       writer may not have written yet.
     - none (holds)
     - The writer raises its frame end only once its last link entry is
       written. The link memory section says so.
     - Storm sweep, ``buffer`` run
   * - DR-36
     - The bounds did not cover a writer's link entry (held behind the next
       cell's word, 134 requested cycles can take 182 against 128) or a
       unicast reader's supply (release and link read up to 178 cycles
       against about 49). A load of eight aligned fragment ports and eight
       readers of stored frames comes within a few cycles of the reader's.
     - medium
     - Fixed in 1.4. The cell writer requests the entry without waiting for
       the next cell's words, the frame reader reads the next cell's entry
       while it reads the current cell's words and releases a unicast
       frame's cells in the background, and entries and link reads share one
       round robin. The plan derives both (entry 100 of 126 cycles, link
       read 89 of 124). On the 1.3 RTL neither need was missed, with least
       margins of 104 and 5 cycles.
     - ``link_entry_storm``, ``reader_supply_storm`` (need checker), storm
       sweep
   * - DR-37
     - Reset during the storm: the text did not say when the holdoff starts
       after reset, and a receiver released inside a frame can take payload
       as a preamble and SFD.
     - low
     - The first frame after reset is taken up once the sweep has ended
       (Receive). A false start inside a frame after reset is the receiver's
       behaviour since release 1.0, and ends as an errored frame.
     - ``resets`` run
   * - DR-38
     - Fragment rules did not say which fragments are dropped and how they
       are counted.
     - low
     - A fragment is an errored frame. One that ends before its lookup is
       dropped, a longer one is handled like other errored frames.
     - Storm sweep (counters of every case)
   * - DR-39
     - Under fragment storms a receive port's counters fell short. A dropped
       frame that ends while the report of the frame before it waits was
       merged into that report, and one that ends in the cycle of the report
       was lost. Seven ports at gaps of 0 to 6 dibits lost counts on every
       port, against the rule that RX_FRAMES counts every recognised SFD. The
       fault is in every release before 1.3.
     - medium
     - Such a frame is counted one cycle after the report instead, through
       a two-bit count of late frames and their errors in the receive port.
     - Storm sweep (counters of every case)
   * - DR-40
     - A frame's last cell is left 2 to 122 cycles after the cell before it,
       so the text's 126-cycle deadline for a link entry does not hold for
       the entry of the cell before the last, and the text did not say
       whether the last cell's entry can replace a pending one.
     - medium
     - Text. The last cell's entry is loaded only once the pending entry is
       written (Plan, Link memory service), as the cell writer does, and
       lengthens the frame end.
     - ``last_cell_load`` (frames of 65 to 80 bytes under load)
   * - DR-41
     - A reader that sends a frame cut-through has no derived supply bound.
       Eight aligned frames, each cut-through to another idle port, chain
       the writers' entries and the readers' link reads.
     - medium
     - Text. The lag of a cut-through reader leaves 43 cycles for the
       writer's entry, the link read and the first word of each cell. The
       plan's heaviest pattern, a frame multicast to seven ports among seven
       aligned writers, counts 46, so no bound follows. The need rests on
       runs, in which the least margin was 12 cycles (``underrun``). The bound checker holds
       every cut-through word to its transmitter in ``make link-checks``, and
       sign-off's runs see a short supply as a damaged frame. In release 1.6
       an assertion in the frame reader (``a_cut_through``) holds the link
       read and first word of a cell read cut-through to 43 cycles of
       waiting after the writer's entry is written, in every bench run that
       sign-off makes. The entry's own wait is not visible there and stays
       bounded only by the link controller's assertion of 100 cycles, so the
       assertion holds the reader's share of the need, not the whole need.
     - ``cutthrough_phase``, ``count_release_load``, ``underrun``,
       ``cutthrough_aligned``, ``cutthrough_loaded`` (bound checker); every
       sign-off run of release 1.6 (``a_cut_through``)
   * - DR-42
     - The text read as 97 allocations for a frame of 1,536 bytes against
       the reservation of 96.
     - medium
     - Text. A writer takes one cell ahead once the first is granted and one
       on entering each later cell while it holds fewer than 96, which is
       what the cell writer does.
     - ``reservation_edge`` (free list at exactly 96 cells)
   * - DR-43
     - The first cell of a stored frame has only the 64 cycles of the
       preamble for its link read and first word, against a read bound of
       89.
     - medium
     - Text. A reader that starts a stored frame reads its first entry as it
       starts the preamble, and the link read and first word share 57
       cycles. The plan's heaviest pattern, eight readers starting among
       eight aligned three-byte fragments, counts 56, and with every class
       at its rate the link read alone can wait longer than 57, so no bound
       follows. The need rests on runs, in which the least margin was 36
       cycles (37 in ``first_cell_storm``). Sign-off's runs see a late first
       word as a damaged frame. In release 1.6 an assertion in the frame
       reader (``a_first_word``) holds the first word of a stored frame to 57
       cycles of waiting after the start, in every bench run that sign-off
       makes.
     - ``first_cell_storm``, ``ending_sweep``, ``reader_supply_storm``,
       ``cutthrough_loaded`` (bound checker); every sign-off run of release
       1.6 (``a_first_word``)
   * - DR-44
     - A port that is still ending a fragment when the next standard frame's
       SFD comes refuses that frame, and no bound shows the frame end done in
       time.
     - medium
     - Text. A standard SFD comes 126 cycles after the port sees the stop,
       and the writer's cell taken ahead, entries and frame end have wait
       bounds that add up to more than that. The plan's heaviest pattern,
       eight aligned frames that end one byte into a new cell while the
       readers release cells, counts about 60 cycles, but the count does not
       show that no pattern loads the chain more. The need rests
       on runs, in which the least margin was 68 cycles. No standard frame
       was refused, which sign-off's runs check at the pins. In release 1.6
       an assertion in the receive port (``a_ending``) holds the port ready
       for a frame within 126 cycles of the stop, in every bench run that
       sign-off makes.
     - ``ending_sweep``, ``count_release_load``, ``ending_gap`` (bound
       checker); every sign-off run of release 1.6 (``a_ending``)
   * - DR-45
     - A frame that ends before its first cell is granted: the text did not
       say whether it takes a cell ahead or writes an entry.
     - medium
     - Text. It takes no cell ahead and writes no entry, and its frame end
       returns the first cell alone.
     - ``fragment_race``, ``ending_gap``
   * - DR-46
     - The reviewed sections did not say what a reset does to frames being
       received.
     - medium
     - Covered by Interface, Resets and Receive. Frames are taken only after
       the sweep, and a frame that spans its end is ignored. A false SFD
       inside a frame after a reset ends as an errored frame (DR-37).
     - ``resets``
   * - DR-47
     - Release spacing was derived for requests and used for operations.
     - low
     - Not changed. The table's figures hold when counted as operations.
     -
   * - DR-48
     - Two cycles were given for a unicast reader's release request.
     - low
     - Text. The cycle after the cell's last word is granted.
     -
   * - DR-49
     - Byte numbering and wait counting differed between the plan and
       Receive, and a first cell was said to wait 23 cycles against the
       table's 25.
     - low
     - Text. Bytes after the SFD are counted from 1 in the plan's deadlines,
       and a first cell operation starts within 23 cycles.
     -
   * - DR-50
     - The holdoff rule did not say that a refusal for lack of cells restarts
       it, and left out the still-ending refusal.
     - low
     - Text, as Receive states both.
     - ``fragment_race``
   * - DR-51
     - A gap of 0 dibits, and a frame that goes on past 1,536 bytes, are not
       decided by the text.
     - low
     - Not changed.
     -
   * - DR-52
     - A stored errored frame "may" be dropped, which leaves the outcome
       open.
     - low
     - Not changed.
     -
   * - DR-53
     - The text did not say where the trailer cell of a frame of 16 bytes or
       less comes from.
     - low
     - Text. The cell taken ahead becomes the trailer cell.
     - ``fragment_race``
   * - DR-54
     - FINISH is not defined in the reviewed sections, and the bound of 191
       on a count release is not derived term by term.
     - low
     - Not changed. A count release waited 26 cycles at most in every run.
     - storm sweep
   * - DR-55
     - A capture pulse loads the read data register from the macro's held
       output, so a pattern of one pulse never sees the read that it issues,
       and the text promised the memory's known contents.
     - medium
     - Text (Power, Memories in shift, and integration notes). A read issued at
       a capture pulse is seen only at a second pulse, a one-pulse pattern
       treats what a memory read reaches as unknown, and the memories known
       after a functional reset are named.
     - ``make scan-capture-sim`` (eight pulses)
   * - DR-56
     - The shift simulation's memory rule read as failing in the cycle after
       ``scan_en`` rises, while the registered scan enable is still low.
     - medium
     - Text. The rule holds from the first shift pulse of a window to its last,
       after the quiet cycles, which is what the simulation checks.
     - ``make scan-shift-sim``
   * - DR-57
     - The edge at which the scan enable register changes was not said to carry
       no pulse, so a memory could see a changing hold at a g3 edge.
     - medium
     - Text. The change edge carries no pulse and four quiet edges follow, as
       the test clock controller does.
     - ``make test-clock`` (quiet window)
   * - DR-58
     - A shift window that begins with a g1 pulse loads the g0 chains one bit
       late, and the text said the first group does not matter.
     - medium
     - Text (Test). Every window begins with a g0 pulse, set by the tester's
       count from the release of ``rst_n``, and a capture window of 4M cycles
       gives M pulses.
     - ``make scan-shift-sim``
   * - DR-59
     - The mode table called ``scan_en`` ignored in functional mode, while the
       memory holds rest on the core scan enable, and leaving test mode was not
       defined.
     - medium
     - Text. The core scan enable is the register of ``scan_en`` and
       ``test_mode`` together, and functional use after test mode starts with
       ``rst_n``.
     - ``make test-clock`` (functional mode), ``resets``
   * - DR-60
     - The reset term of the register map's gates was given a reason that
       covers every gate, so either the other gates leave registers unknown or
       the term is not needed.
     - medium
     - Text. Every flop clears through its asynchronous reset, which the
       testbench and the four-state checks reach by driving ``rst_n`` low after
       time zero. The term stays where release 1.3 put it and changes nothing.
     - ``make four-state four-state-netlist``, ``resets``
   * - DR-61
     - The remaining bits of an SPI frame cut by ``rst_n`` seemed able to
       complete a request once ``spi_cs_n`` rises.
     - medium
     - Text. A command is accepted only while the SPI domain sees the core
       armed, and the core arms only after it has seen ``spi_cs_n`` high after
       the release, so the rest of the frame is refused at its bit 23.
     - ``resets``
   * - DR-62
     - No minimum was given from ``spi_cs_n`` falling to the first SCLK edge.
     - medium
     - Text (Interface, Resets). Chip select is timed like MOSI, so its fall
       leads the first falling edge by 8 ns at least.
     - sign-off timing (recovery of ``spi_cs_n``)
   * - DR-63
     - The ``resets`` run was described without the minimum lengths, both
       resets together, a random start state and the cycles of the SPI
       handshake.
     - medium
     - Text. The run applies each reset alone and both together at their
       minimum lengths, in mid-traffic and across the SPI handshake, and sign-
       off's netlist runs start from random contents.
     - ``resets``, sign-off gatesim
   * - DR-64
     - The timing cost of the gates, enable setup at an earlier clock pin and a
       deeper tree, had no budget.
     - medium
     - Text (Power, Timing of the gates), with the enables' slack and the
       insertion and skew of the release 1.5 layout.
     - sign-off slack (gating), ``make clock-tree-check``
   * - DR-65
     - Half of 13,156 flops at 3.4 uW would draw more than the whole flop class
       of run 12.
     - low
     - Text. 5,953 flops (45%) draw 3.36 uW on average and the other 7,203 draw
       0.56 mW together.
     -
   * - DR-66
     - After the memory accesses are removed, run 12's slots give 24.0% to
       26.3%, so a prediction of 25% within a point fails on a correct layout.
     - low
     - Text. Each slot is predicted from its own figure, within 1.5 points of a
       quarter.
     - ``make shift-power-groups``
   * - DR-67
     - The reset reasoning gave two derivations of the 200 ns minimum and said
       that the reset holds the inputs still.
     - low
     - Text. One derivation, from the synchronizer, and the inputs may move in
       reset without effect.
     -
   * - DR-68
     - The review of the memory enables and the latches' reset state named no
       check.
     - low
     - Text. The first is a finding of the review. The second rests on the
       ``resets`` run and on sign-off's comparison of the netlist with the RTL.
     - ``resets``, sign-off rtl and equiv
   * - DR-69
     - A release 1.5 test pattern whose load leaves 1 in
       ``hold_wdata[21]`` leaves 1 in the polarity flop as well, so a good
       release 1.6 die captures ``irq`` inverted, and ``req_rdata[31]`` set
       where the loaded state reads IRQ_ENABLE. The notes called the 1.5
       patterns valid for every flop on the chains.
     - high
     - Text. The integration notes (Test) say that 1.5 patterns are not
       valid for 1.6, and give the expected ``irq`` and ``req_rdata[31]`` of a
       1.6 die.
     - none; the project runs no pattern generator
   * - DR-70
     - The new clock sink had no timing figure: hold of ``req_wdata[31]`` into
       the spare flop in shift at the fast corner, where both flops hang on
       separately gated branches of g2, recovery and removal of its reset, and
       the slew of the leaf it joins.
     - medium
     - Run. Sign-off's slack, clocks and electrical checks and the clock tree
       check in every mode and corner on the ECO layout (run 14). The new
       path is the worst hold path of the layout, +0.085 ns at the fast
       corner.
     - sign-off slack, clocks and electrical on the ECO configuration, ``make
       eco-layout-checks`` (clock tree check)
   * - DR-71
     - A 1.5 driver that writes 0xFFFF_FFFF to IRQ_ENABLE, which 1.5 allowed,
       inverts the pin of 1.6, and CHIP_ID does not tell the releases apart.
     - medium
     - Text. Bits 30:12 are written as 0, a 1.5 driver that writes ones must
       change, and a driver tells the releases apart by writing the bit with
       its input masked and reading it back.
     - ``spi`` (a write of ones to the whole register, read back
       0x8000_0A5A, with the pin inverted for the rest of the run)
   * - DR-72
     - The polarity flop lies on no chain, so the design is no longer full
       scan. It could join chain 5 between ``req_wdata[31]`` and
       ``hold_wdata[21]`` by moving that flop's scan input onto it.
     - medium
     - None in release 1.6, which is specified with a spare flop without
       scan. Release 1.7 is laid out from its RTL, and the flop lies on
       chain 5.
     - scan stitch and the floorplan and scan check (13,223 of 13,223 scan
       flops on the chains, run 16)
   * - DR-73
     - The enable field's text called ``irq`` the OR of the status and
       enables, which is false with the bit set. The pin was said to stay low
       until a write sets the bit, which an interrupt enabled with the bit
       clear contradicts. Level or edge was not stated, and a write that
       sets the bit and enables a pending status bit at once leaves the pin
       low with no edge.
     - low
     - Text. The interrupt is the OR, the pin carries it with the polarity
       of active_low, it is a level to be taken level-sensitive, and it is
       low from reset until the interrupt is asserted or the bit is set.
     - ``management`` (the bit and the enables written together while pps
       is pending, the pin must not move)
   * - DR-74
     - The test cost was given as a share of the design's faults without a
       fault count, and the eight faults at the flop's pins were called
       untestable, where they are only not credited.
     - low
     - Text. The plan counts 518,912 uncollapsed stuck-at faults from the
       routed netlist and calls the eight faults not credited.
     -
   * - DR-75
     - A status clear or a polarity write one cycle from an interrupt event
       leaves ``irq`` at one level for a single core cycle, shorter than the
       two core periods that bound the pin's delay (release 1.5 can do the
       same with a status clear).
     - low
     - Text. ``irq`` is taken as a level, and the host reads IRQ_STATUS, so
       a pulse that the pin narrows loses no interrupt that stays pending.
     - ``management`` (a write of the bit on the edge of a pps rollover)
   * - DR-76
     - A frame that its port refuses while the undo of the frame before it
       waits, and that ends before that undo is granted, writes its report
       over the waiting undo, so the undo is lost. The bit of the damaged
       copy stays set, and the intact copy from the other ring is discarded.
       The interface says that an undo follows every accepted frame that
       ends errored. Reaching it takes a gap far below the standard's, or a
       runt after a recovered errored frame.
     - high
     - Release 1.8. A waiting undo stays raised until it is granted, and
       the report of a refused frame tells it by its own flag and sets no
       undo. The same cause acted in two more places, which are mended too
       (DR-81, DR-82).
     - ``undo_runt``
   * - DR-77
     - The assertion ``a_ending`` lets a port be ready for a frame 127 cycles
       after the stop, where a standard SFD can come after 126.
     - low
     - None up to release 1.8. The least margin of that need in the link
       checks is far above one cycle.
     - ``make link-checks`` (least margin of the ending need)
   * - DR-78
     - A record is dropped once the window has moved past its number, so a
       damaged copy whose lap takes longer than 31 frames of its stream is
       accepted once more if the entry has gone to take-any in the
       meantime, where the record of release 1.6 would have blocked it for
       the reset time.
     - low
     - Text. Stream recovery, Limits. The message model leaves out laps of
       that length.
     -
   * - DR-79
     - The errored-frame rule did not say what "would give a good FCS" means
       for a frame of fewer than four bytes. The text does not bound how long
       past the reset time a record can still match (one record is checked
       in each free cycle), nor whether the first reference edge after the
       release counts as a sample of ``crs_dv``.
     - low
     - Text for the first: no frame of one to three bytes has a remainder
       that the inversion would turn good (a search of all 16,843,008 such
       frames outside the project's runs), so its last byte is inverted. The
       other two stay open, and no run sits on either edge.
     - none
   * - DR-80
     - A take-any restart more than 31 numbers past a rollback record dropped
       nothing, and an advance dropped only the records that it moved out of
       the window. A record that the restart jumped over therefore lived
       until the numbers came round to it, and within the reset time it
       discarded the only copy of that number from its port. A record that
       an undo writes after its frame has fallen more than 31 numbers behind
       the window was kept in the same way. The recovery message model left
       out every number that the window does not hold.
     - high
     - Release 1.8. Every accepted frame that sets rec_seq drops the records
       of its stream that then lie 32 to 32,767 behind it. The message model
       lets a restart jump past a record, and finds the loss with that rule
       switched off.
     - ``rollback_restart``, ``make model``
   * - DR-83
     - A take-any restart 32,768 or more numbers past a rollback record read
       the record as lying ahead of rec_seq and kept it, and no advance
       dropped a record ahead. After a run of lost frames that long the
       numbers came round to the record within the reset time, and it
       discarded the only copy of that number from its port. The message
       model's talker never stepped half the numbers past a record.
     - high
     - Release 1.9. An advance drops the records of its stream that lie more
       than 31 numbers ahead of it, and those that the restart before it left
       far ahead. A restart only marks the records it leaves far ahead,
       because dropping them at once lets two damaged copies of one frame,
       one with a far corrupted number, drop each other's record at every
       restart and circulate. The message model's talker steps up to a whole
       lap in take-any, and the model finds the loss with the advance's drop
       switched off and the circulation with the restart's drop widened.
     - ``rollback_far_restart``, ``make model``
   * - DR-81
     - The SFD of a refused frame cleared the lookup flags of the frame before
       it, so an errored fragment whose lookup was still running lost its
       undo as in DR-76.
     - high
     - Release 1.8. A refused frame clears no lookup flag.
     - ``undo_runt`` (fragments)
   * - DR-82
     - The SFD of a refused frame restarted the parser's R-tag flag, VID, PCP
       and destination, and its bytes shifted into the destination. A
       fragment that ends a few bytes after its tags and whose lookup waits
       for its grant was then looked up without its R-tag, so it got no
       recovery decision, and one between grant and result was queued at the
       default priority. A refused frame that reached the sequence number of
       an R-tag would also have loaded the number that a waiting undo
       carries.
     - medium
     - Release 1.8. A refused frame leaves every header field of the parser
       as it is, and therefore takes no PTP stamp (Receive).
     - ``undo_runt_grant``

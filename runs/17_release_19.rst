Release 1.9: a record far ahead of a restart, laid out afresh
=============================================================

Release 1.8 kept a rollback record that a take-any restart left 32,768 or
more numbers behind, and stated the loss that followed as a limit. Release
1.9 mends it at its cause and is laid out from its RTL in the frozen outline
with the pins, pad order, floorplan and flow of release 1.8. Run 19 is the
release layout of commit 94a8f64, built and judged in a clean checkout by
one ``make signoff SIGNOFF_FLAGS="--release -j 8"``.

Fault and mend
--------------

The write-back of every frame that sets rec_seq dropped the records of its
handle that then lay 32 to 32,767 behind. An advance moves at most 31
numbers, so it takes every record through that range, but a restart can jump
any distance, and a record that it left 32,768 to 65,535 behind read as
lying ahead. No rule dropped a record ahead, so it lived until the numbers
came round to it. A stream whose first frame S was damaged and undone in
take-any, which then lost 32,767 frames on both rings, restarted at
S+32,768 and came round within the reset time had its only copy of the next
S discarded on port 0.

The first mend dropped, in every such write-back, the records lying more
than 31 numbers from rec_seq either way. The recovery message model, with
its talker now free to step a whole lap in take-any, found that rule wrong
within seconds: two damaged copies of one frame, one with its own number and
one with a number corrupted far from it, each restart the entry in take-any
and each drop the other's record, so both are accepted on every lap (frame
forwarded around the ring again). Release 1.8 was immune only because its
drop ran one way. The mend was therefore split. A restart still drops the
records 32 to 32,767 behind at once, and marks those 32 or more ahead as
pending. An advance drops every record outside -31 to 31 and every pending
record. An undo writes its record unmarked. After an intact restart the
entry stays live, so its next move is an advance, which drops what the
restart left far ahead. After a damaged restart the mark waits, so one of
the two records of the circulating copies always survives. The cost is four
flops (``slot_pending``) and the restart flag from the update into the
rollback memory.

Tests and models
----------------

``rollback_far_restart`` was written from the interface text, apart from
the RTL. Its first four streams take a damaged S in take-any with ring B
silent, a restart at S+32,768, S+32,767, S-32 (across the wrap) or
S+40,000, frames 31 numbers apart on ports 0 to 6 round to the number before
S, and S on port 0 alone. The fifth sends S damaged on port 0 and a copy
damaged to S-100 on port 7. ``rollback_records`` now checks a first frame
10 corrupted to 50, which the first advance drops, and 10 corrupted to 35,
which stays within reach (a stated limit). The reference model carries the
pending mark. Results in the simulator with seed 1:

========================  ==========================  ====================  ==========
Run                       RTL of 1.8 (121d7aa)        trial, drop both      RTL of 1.9
                                                      ways at once
========================  ==========================  ====================  ==========
``rollback_far_restart``  32 errors: S discarded at   12 errors: both       pass
                          S+32,768, S-32 and          returns of the fifth
                          S+40,000                    stream accepted
``rollback_records``      4 errors: 50 from port 0    pass                  pass
                          discarded
========================  ==========================  ====================  ==========

The 32 errors on 1.8 include FRER_DISCARDS totals that stay one high after
the first miss. ``rollback_far_restart`` takes about 3.6 ms of simulated
time. It is chained behind ``spi``, since sign-off takes twelve bench
entries, and the bench took 207 s in sign-off's runs of the work checkout.

The message model's talker steps 1 to 15 numbers while the entry is in
take-any, and the flag that keeps it off a record's number now holds only
for records that no intact frame has left more than a window away, which
are those Limits keeps. ``make model`` in the work checkout, on the model
files of 19872a1:

=================  ==========  ==========  ========
Model              States      Time        Result
=================  ==========  ==========  ========
frer_messages      16,575,410  142 s       no error
frer_pipeline      1,051,703   35 s        no error
=================  ==========  ==========  ========

With the advance's far drop switched off (``ROLLBACK_FAR_DROP=false``) the
model finds an intact copy of an undelivered frame discarded after 29 steps:
a restart 10 numbers past a record, then frames 14 and 1, and 1 is
discarded on the record's port. With the restart dropping the records ahead
at once (``RESTART_KEEPS_AHEAD=false``) it finds a frame forwarded around the
ring again after 30 steps. Every other rule switched off finds its named
error, and ``RECORD_WITHIN_REACH=true`` finds the stated limit after 24
steps.

Layout
------

Synthesis gave 51,548 cells (sign-off's count; 51,575 in the synthesis log)
and 13,250 registers, the four pending flags more than release 1.8. The
eight chains hold 13,243 flops, from 1,617 to 1,675 (3.46% apart), with no
lockup latch, and the shift groups 3,235 to 3,349 flops. Global routing
ended with 7 gcell edges over their adjusted capacity by one track each, all
with free tracks, and detailed routing with 0 violations. Every stage ran
with four threads, and the whole flow from synthesis to the sealed and filled
GDS took 11 minutes in the work checkout.

Sign-off's slack, run 18 (release 1.8) against run 19, in ns (the worst of
every path group, ports included):

========  ==========  ==============  ==============
Mode      Corner      Setup 18 / 19   Hold 18 / 19
========  ==========  ==============  ==============
func      slow        +0.385 +0.221   +0.218 +0.343
func      typical     +1.058 +1.033   +0.133 +0.157
func      fast        +1.290 +1.244   +0.076 +0.071
shift     slow        +0.524 +0.402   +0.376 +0.347
shift     typical     +2.356 +2.440   +0.212 +0.221
shift     fast        +2.919 +2.989   +0.113 +0.125
capture   slow        +1.878 +1.524   +0.218 +0.343
capture   typical     +4.722 +4.507   +0.133 +0.157
capture   fast        +6.351 +6.215   +0.076 +0.071
========  ==========  ==============  ==============

The worst setup path runs from the state of port 2's frame reader through
the link controller's address select to the link memory's address pins,
where run 18's ran from port 7's cell writer. Weak drivers on it carry long
wires, a nand2_1 into 116 fF (1.08 ns) and a nand4_1 into 49 fF (1.07 ns),
and a hold delay cell (0.70 ns) sits on the same path to the address pins.
The worst hold path at the fast corner runs from a lane register of port 6's
cell writer to the data pins of buffer bank 1. The capture mode's worst
setup path is ``rst_n`` into a clock gate of the MDIO master, which test
mode leaves unsynchronized.

The project's clock tree check (insertion from the pad and skew over every
sink, in ns):

========  ==========  =========  ======  ==============
Mode      Corner      Insertion  Skew    Hold buffers
========  ==========  =========  ======  ==============
func      slow        3.405      0.4486  3.094%
func      typical     2.209      0.3137  3.094%
func      fast        1.504      0.2291  3.094%
shift     slow        3.405      0.3977  3.187%
shift     typical     2.209      0.2783  3.187%
shift     fast        1.504      0.1957  3.187%
capture   slow        3.405      0.3977  3.187%
capture   typical     2.209      0.2783  3.187%
capture   fast        1.504      0.1957  3.187%
========  ==========  =========  ======  ==============

The insertion keeps 95 ps of the 3.5 ns limit, against 159 ps in run 18, and
17 leaf buffers of the clock tree drive no load (18 in run 18).

==============================================  ==========  ==========
Figure                                          Run 18      Run 19
==============================================  ==========  ==========
worst clock slew (sign-off)                     57.1 ps     60.6 ps
power, slow (sign-off)                          56.99 mW    57.06 mW
core power, pads apart                          17.37 mW    17.44 mW
clock power (sign-off)                          8.94 mW     8.98 mW
functional drop (sign-off)                      2.47 mV     2.23 mV
shift drop at 1.25 times                        0.495%      0.499%
capture drop at 1.25 times, train               0.284%      0.181%
capture drop at 1.25 times, worst pulse         0.350%      0.232%
capture power of the check's simulation         17.2 mW     10.18 mW
shift slot of g3 (g0 to g2 under it)            27.44%      27.73%
wire length                                     6.445 m     6.402 m
vias                                            598,713     597,141
==============================================  ==========  ==========

The capture check's random-pattern simulation shows less activity on this
netlist, whose chains differ from run 18's by the four new flops. The cause
of the lower figure was not traced.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a clean checkout at
commit 94a8f64 built the layout from the RTL and judged it. Its synthesized
netlist, DEF and routed netlist equal those of the work checkout byte for
byte, so the committed layout picture, chain table and maps, made from the
work checkout, show this layout. Sign-off ended::

  PASS  bench        16 of 16 items passed, 275 s
          note: the runs took 219 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        57 of 57 items passed, 372 s
  PASS  gatesim      24 of 24 items passed, 2133 s
  PASS  lvs          29 of 29 items passed, 2279 s
  PASS  drc          3 of 3 items passed, 2378 s
  PASS  mutants      2 of 2 items passed, 2660 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``setup_slack_ns=0.221049``, ``hold_slack_ns=0.070668``,
``core_power_mw=17.442`` and ``synth_cells=51548``. ``runs/signoff.csv`` was
renewed by sign-off's ``--record`` on the work checkout's layout, which is the
same layout, in two runs of the figure checks (bench, size, placement,
routing, power, slack, constrained and exceptions; then power and goals, whose
goals check failed for want of the bench and area figures in that run), and
committed as 94a8f64. The mutants are caught at 27 of 30 and 17 of 20 in
control logic, and the six survivors carry the numbers of run 18 (11, 13,
22, 92, 97 and 105), with the reasons of run 14.

Every project check of the layout passed in the same make run, which ended
with exit 0 after 112 minutes: the floorplan and scan check placed and
legalized with its self-test, the spare check with its self-test, the clock
tree check in every mode and corner, the scan shift and capture simulations
(no memory access while shifting), the shift drop (0.499% at 1.25 times),
the shift slots (23.67% to 27.73%), the capture drop (0.181%, worst pulse
0.232%), the four-state checks of the RTL and of the routed netlist, the
test clock bench, the timing bench on every entry, the link checks (least
margins of the three needs 36, 12 and 68 cycles, as in run 18), the storm
sweep (294 cases) and the stricter antenna check (31 rules, 0 markers). The
timing and drop excerpts of each mode are in ``runs/reports/``.

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran in a run of their own (``--only drc``) on a copy of the work
checkout's layout, beside the release run: 863 rules, 0 markers counted,
9,335 s. Sign-off leaves out 1,029 markers inside the kit's black boxes,
where a bond pad meets its I/O cell. That GDS holds the same records as run
19's apart from the dates of its library and cells (22,678,345 records
compared).

``make ci`` in a clean checkout at 94a8f64 with an empty HOME passed in 47
minutes, 26 of them in the mutants, beside the release run. ``make views``
in the work checkout read back all eleven views and found the 90 pads in
their order.

What was not run or stays open
------------------------------

- A record outlives a lap of the numbers when no intact frame of its stream
  numbered more than 31 from it sets rec_seq in that lap, which takes 65,473
  frames in a row lost or damaged within the record's life (0.44 s at line
  rate against the reset time of 1,000 ms). Without a frame the bridge cannot
  tell the new frame of that number from the damaged copy's return. A record
  of a corrupted number 1 to 31 above the next restart also stays in reach
  (Stream recovery, Limits).
- A record that a restart or the first advance after it drops no longer
  stops the damaged copy's return if the entry goes to take-any again before
  that copy comes back. The message model reaches this but has no check for
  it, since it allows a second lap.
- The setup margin of +0.221 ns rests on size-1 drivers with long wires and a
  hold delay cell on the path from port 2's frame reader to the link memory's
  address pins. The clock insertion keeps 95 ps of its limit, and 17 leaf
  buffers of the clock tree drive no load.
- The capture check's simulated power fell by 41% against run 18, not traced.
- The bench takes 219 s in sign-off against the advice of 40 s, and
  ``rollback_far_restart`` adds 3.6 ms of simulated traffic to the ``spi``
  entry.
- The testbench's scoreboard matches a forwarded frame by its bytes, so it
  cannot tell which ring copy was forwarded, and the runs catch a wrong copy
  by the FRER_DISCARDS check of each frame. That check compares a running
  total, so one miss repeats in every later check of the run. The message
  for an unexpected frame labels bytes 14 to 17 as the serial, which in a
  frame with a VLAN tag and an R-tag are the tags. The bench cannot read the
  rollback records of the RTL, and judges them by outcomes and by the
  reference model.
- The units that 1.9 changed have no proof against 1.8, since their function
  changed. They rest on the testbench and on sign-off's comparison of the
  netlist with the RTL.
- The model results were taken in the work checkout with ``make model``,
  outside the release run.

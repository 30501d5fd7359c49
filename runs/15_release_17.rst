Release 1.7: three RTL faults mended, laid out afresh
=====================================================

Release 1.6 broke three rules of the interface on input that the interface
allows. Release 1.7 mends each at its cause and is laid out from its RTL in
the frozen outline, with the pins, pad order, floorplan and flow of release
1.5. The RTL of 1.6, which was the 1.5 RTL with the patch of the metal-only
change, is the starting point (commit 4c0f5d6). Run 16 is the layout of
commit 911a28f, built and judged in a clean checkout by one ``make signoff
SIGNOFF_FLAGS="--release -j 8"``.

Faults and mends
----------------

Errored frame with a good FCS. The reader inverted the last byte of every
errored frame, which turns a bad FCS good when the received FCS differs from
the correct one by exactly that inversion. A frame marked by ``rx_er`` alone
left the first bridge in that state, and the next bridge's inversion made it
good again. The receive CRC check now also compares its remainder, at each
byte end, with 0xF3B9CF6E, the value for which the inversion gives the
residue. ``rx_port`` keeps that flag for the last stored byte (byte 1,535 of a
truncated frame, not the byte that truncated it), ``cell_writer`` stores it
in bit 9 of the last cell's link entry, whose bits 9:0 are otherwise unused
there, and ``frame_reader`` carries it with the last word and XORs the last
byte with 0x01 instead of 0xFF. No frame of one to three bytes has that
remainder, so a runt that short keeps the whole inversion.

Rollback record across a wrap. A record was matched on (handle, s) and lived
for the reset time, so a stream that sent more than 65,536 frames within
that time (0.44 s at line rate against a default of 1 s) met a used record of
the previous lap and lost the first frame of the new lap with that number.
The write-back of a frame that moves rec_seq forward by d now also drops
every record of its handle that lies 32 to 31+d behind the new rec_seq,
which are the numbers that the move took out of the window. The distance is
taken from the record's number and the request's, both registers, and
compared with d, five bits from the table's DOUT, so the path from DOUT to
the record's valid flags stays short.

Frame taken up across a reset. The receiver left IDLE on the first sampled
``crs_dv`` high, so a frame on the line at the release was searched for an
SFD pattern from its payload on, and one after the sweep was taken up. The
receiver now leaves IDLE only once it has sampled ``crs_dv`` low since the
release.

Tests and models
----------------

Three runs were written from the interface text, by an engineer other than
the RTL's author, with the reference model and the scoreboard brought to the
new rules. Every run also checks that no errored frame leaves with a good
FCS. Sign-off takes twelve bench entries at most, so a ``+test`` value can
chain runs with a reset between them, and the new runs follow ``buffer``,
``recovery`` and ``resets``. Results in the simulator with seed 1:

==================  ============================  ==========================
Run                 RTL of 1.6 (4c0f5d6)          RTL of 1.7
==================  ============================  ==========================
``errored_fcs``     14 errors, four errored       pass
                    frames sent with a good FCS
``rollback_wrap``   4 errors, S of the new lap    pass
                    discarded, FRER_DISCARDS 1
``reset_midframe``  60 errors, each port counts   pass
                    and floods the hidden frame
==================  ============================  ==========================

``rollback_wrap`` sends 2,114 frames through the number space, which takes
1.74 ms of simulated time at the lookup rate of eight ports. A fourth run,
``rollback_records``, checks the rollback memory written in turn with an
empty place, a record outside the window that discards a later frame on its
port only, and a window move that keeps another stream's records. Its cases
fail against a model that fills an empty place first, one whose window end
drops every stream's records, and one whose restart drops records. The model
of the rollback memory now follows the text's order (four places written in
turn, expired or not); the earlier model kept its records oldest first and
filled an empty place before replacing one.

The recovery message model gained the window end and a talker that sends up
to eight frames with steps of one to three, so its numbers (modulo 16) wrap
while the records live. ``make model``:

=================  ==========  ==========  ========
Model              States      Time        Result
=================  ==========  ==========  ========
frer_messages      15,811,638  128-131 s   no error
frer_pipeline      1,051,703   36-38 s     no error
=================  ==========  ==========  ========

With the window end switched off the model finds an intact copy of an
undelivered frame discarded, by a record of the previous lap (36 steps). It
also found that a record left ahead of the window by a take-any restart keeps
its effect until the window passes it, as the rules give, and its talker
keeps those numbers out unless ``RECORD_OUTSIDE_WINDOW`` is set, which then
finds the case. Every other rule switched off finds its named error.

Layout
------

The flow is that of release 1.5 with no setting changed. Synthesis gave
51,553 cells (sign-off's count) and 13,230 registers, 695 cells and 72
registers more than the 1.6 RTL synthesized alone in the same flow. The
eight chains hold 13,223 flops, from 1,615 to 1,672 (3.41% apart), and the
shift groups 3,231 to 3,343 flops. IRQ_ENABLE.active_low is on chain 5. The
1,024 spare cells are placed as in 1.5's plan. Every stage ran with four
threads, and the clean checkout's DEF equals the work checkout's byte for
byte.

Sign-off's slack, run 14 (the 1.6 ECO layout) against run 16, in ns:

========  ==========  ==============  ==============
Mode      Corner      Setup 14 / 16   Hold 14 / 16
========  ==========  ==============  ==============
func      slow        +0.473 +0.287   +0.323 +0.403
func      typical     +1.046 +1.052   +0.170 +0.237
func      fast        +1.275 +1.287   +0.085 +0.127
shift     slow        +0.473 +0.473   +0.323 +0.403
shift     typical     +2.364 +2.380   +0.170 +0.237
shift     fast        +2.921 +2.932   +0.085 +0.132
capture   slow        +2.108 +0.985   +0.323 +0.403
capture   typical     +4.881 +4.453   +0.170 +0.237
capture   fast        +6.371 +6.147   +0.085 +0.127
========  ==========  ==============  ==============

The worst setup path runs from the state of port 2's frame reader through
the link controller's write select to the link memory's DIN pins. Two weak
drivers on it carry long wires (an o21ai_1 into 77 fF, 1.05 ns, and a
nand4_1 into 79 fF, 1.41 ns), and the router's repair, on its own
extraction, saw the path 0.53 ns above its margin of 0.5 ns. It stays at
+0.287 ns in sign-off. The capture mode's worst path is ``rst_n`` into the
receive registers, which test mode leaves unsynchronized.

The project's clock tree check (insertion from the pad and skew over every
sink, in ns):

========  ==========  =========  ======  ==============
Mode      Corner      Insertion  Skew    Hold buffers
========  ==========  =========  ======  ==============
func      slow        3.481      0.4288  2.893%
func      typical     2.230      0.2883  2.893%
func      fast        1.507      0.2083  2.893%
shift     slow        3.481      0.3575  2.969%
shift     typical     2.230      0.2389  2.969%
shift     fast        1.507      0.1734  2.969%
capture   slow        3.481      0.3575  2.969%
capture   typical     2.230      0.2389  2.969%
capture   fast        1.507      0.1734  2.969%
========  ==========  =========  ======  ==============

The latest sink is a word buffer flop of port 4's frame reader, below the
port's frame gate and the reader's entry gate. The insertion keeps 19 ps of
the 3.5 ns limit, against 144 ps in 1.5. The check also lists 17 leaf
buffers of the clock tree that drive no load.

==============================================  ==========  ==========
Figure                                          Run 14      Run 16
==============================================  ==========  ==========
worst clock slew (sign-off)                     102.7 ps    67.4 ps
power, slow (sign-off)                          56.68 mW    57.01 mW
core power, pads apart                          17.07 mW    17.40 mW
functional drop (sign-off)                      2.33 mV     2.53 mV
shift drop at 1.25 times                        0.491%      0.521%
capture drop at 1.25 times, train               0.296%      0.262%
capture drop at 1.25 times, worst pulse         0.369%      0.338%
shift slot of g3 (g0 to g2 under it)            27.8%       27.79%
wire length                                     6.374 m     6.442 m
vias                                            599,865     593,702
==============================================  ==========  ==========

Release run
-----------

One ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a clean checkout at
commit 911a28f built the layout from the RTL and judged it. Its DEF and
netlist equal those of the work checkout byte for byte. Sign-off ended::

  PASS  bench        16 of 16 items passed, 204 s
          note: the runs took 174 s in all; over 40 s makes gatesim and mutants slow
  PASS  equiv        6 of 6 items passed, 263 s
  PASS  slack        57 of 57 items passed, 311 s
  PASS  gatesim      24 of 24 items passed, 1810 s
  PASS  drc          3 of 3 items passed, 2461 s
  PASS  mutants      2 of 2 items passed, 2512 s
  PASS  lvs          29 of 29 items passed, 2985 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``setup_slack_ns=0.287``, ``hold_slack_ns=0.127``,
``core_power_mw=17.398`` and ``synth_cells=51553``. ``runs/signoff.csv`` was
renewed by sign-off's ``--record`` on the work checkout's layout, which is the
same layout, and committed as 911a28f. The mutants are caught at 27 of 30 and 17 of 20 in control logic,
and the six survivors are those of release 1.5 (10, 12, 22, 92, 96, 103),
whose reasons are in run 14.

Every project check of the layout passed in the same make run, which ended
with exit 0 after 121 minutes: the floorplan and scan check placed and
legalized (13,223 of 13,223 scan flops on the chains, every fenced cell in
its fence) with its self-test, the spare check (64 groups, 1,024 cells, no
miss) with its self-test, the clock tree check in every mode and corner, the
scan shift and capture simulations, the shift drop (0.521% at 1.25 times),
the shift slots (23.75% to 27.79%), the capture drop (0.262%, worst pulse
0.338%), the four-state checks of the RTL and of the routed netlist, the test
clock bench, the timing bench on every entry, the link checks (least margins
of the three needs 36, 12 and 68 cycles, as in 1.5), the storm sweep (294
cases) and the stricter antenna check (31 rules, 0 markers). The timing and
drop excerpts of each mode are in ``runs/reports/``.

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran on the work checkout's GDS in a run of their own (``--only drc``):
863 rules, 0 markers, 5,689 s. That GDS holds the same records as run 16's
apart from the dates of its library and cells.

``make ci`` in a clean checkout with an empty HOME failed at 911a28f, because
the RMII timing self-test still damaged the ``irq`` line of release 1.5, which
1.7 no longer has. Commit 78ddb2c changed that test alone, and ``make ci``
then passed in 38 minutes, 22 of them in the mutants, on a machine that also
ran the release run and the extra rules. ``make views`` in the work checkout
read back all eleven views and found the pads in their order.

What was not run or stays open
------------------------------

- DR-76, an undo lost when a refused frame's report overwrites it, was found
  while the bounds of the interface were derived, and is not mended in
  release 1.7, which mends the three faults above only.
- The clock insertion keeps 19 ps of its limit, and 17 leaf buffers of the
  clock tree drive no load. No setting of the flow was changed for 1.7.
- The setup margin of +0.287 ns rests on two weak drivers whose long wires
  the router's extraction rates lower than sign-off's.
- The bench takes 174 s in sign-off against the advice of 40 s.
- No run rewrites a record of the same (handle, s) in place, or sits on the
  expiry edge or the first sample after a reset (DR-79).
- The units that 1.7 changed have no proof against 1.6, since their function
  changed. They rest on the testbench and on sign-off's comparison of the
  netlist with the RTL.
- The model results were taken in the work checkout with ``make model``,
  outside the release run.

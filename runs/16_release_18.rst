Release 1.8: two recovery faults mended, laid out afresh
========================================================

Release 1.7 lost frames of a recovered stream on two kinds of legal input.
Release 1.8 mends each at its cause, and wherever the same cause acted, and
is laid out from its RTL in the frozen outline with the pins, pad order and
floorplan of release 1.5. Run 17 is the first layout of the mended RTL, whose
clock insertion missed its limit, and run 18 is the release layout of commit
08347bb, built and judged in a clean checkout by one ``make signoff
SIGNOFF_FLAGS="--release -j 8"``.

Faults and mends
----------------

Undo lost to a refused frame. At every report, ``rx_port`` wrote
``undo_pending`` from the flags of the frame that reported. A frame refused
while the undo of the frame before it waited reported with no lookup, so the
undo was cleared before its grant, the bit of the damaged copy stayed set and
the intact copy from the other ring was discarded. A waiting undo now stays
raised until it is granted, and the report of a refused frame, told by
``stop_refused``, counts a drop and sets no undo. The same cause acted at the
refused frame's SFD, which cleared ``lookup_used`` and ``recovered`` of the
frame before it (an errored fragment whose lookup was still running then lost
its undo too) and restarted the parser's R-tag flag, VID, PCP and
destination, which that fragment's lookup and enqueue still read. The header
now loads only for an admitted frame, so a refused frame takes no PTP stamp.
A frame whose first cell is denied inside the start interval now counts as
refused as well, and so takes no stamp either. The cost is one register a
port.

Record left behind by a take-any restart. A record was dropped only in the
write-back of an advance, for the numbers that the advance moved out of the
window. A restart moves rec_seq by any distance and dropped nothing, so a
record that it jumped over lived until the numbers came round to it and then
discarded the only copy of that number on its port. A record that an undo
writes after its frame has fallen out of the window was kept the same way.
Every accepted frame that sets rec_seq now drops the records of its handle
that then lie 32 to 32,767 behind it. The compare uses the record's number
and the request's, both registers, and no longer the step count from the
table's DOUT.

Tests and models
----------------

The four new runs were written from the interface text, apart from the
RTL. The reference model drops records by the new rule and takes no stamp
from a refused frame. Results in the simulator with seed 1:

====================  ===============================  ==========
Run                   RTL of 1.7 (fd5e7cf)             RTL of 1.8
====================  ===============================  ==========
``undo_runt``         46 errors: 1 of 8 undos lost     pass
                      with one-byte runts, 4 of 8
                      with runts of no byte, 5 of 8
                      with fragments
``undo_runt_grant``   fails: fragments looked up       pass
                      without their R-tag
``rollback_restart``  11 errors: S and S' discarded,   pass
                      FRER_DISCARDS 1 and 2
``holdoff_ptp``       2 errors: the refused frame's    pass
                      stamp and IRQ_STATUS bit 0
====================  ===============================  ==========

``undo_runt_grant`` also failed on the RTL of 0e853a4, the first mend, which
still let a refused SFD restart the parser, and so led to commit 02026d8.
``holdoff_ptp`` failed on the RTL of 02026d8, where a frame whose first cell
was denied inside the start interval still took its stamp, and so led to
commit 72f9cee.
``rollback_restart`` runs the numbers round twice, 4.1 ms of simulated time.
Sign-off takes twelve bench entries, so the runs are chained behind
existing ones.

The recovery message model now lets the talker step past the window while the
entry is in take-any, so a restart can jump past a record of a real number
and the numbers then wrap within the record's life. ``make model`` in the
work checkout, on the model files of 08347bb:

=================  ==========  ==========  ========
Model              States      Time        Result
=================  ==========  ==========  ========
frer_messages      23,012,538  175 s       no error
frer_pipeline      1,051,703   38 s        no error
=================  ==========  ==========  ========

With the restart drop switched off the model finds an intact copy of an
undelivered frame discarded (36 steps in this run, 34 in an earlier one: the
search runs on four threads, so the trace it reports can differ), the case
above at the model's sizes. Every other rule switched off finds its named
error.

Run 17: clock insertion
-----------------------

The first layout of the mended RTL (0e853a4 and d3a53cc, flow unchanged)
passed sign-off's slack, electrical and clocks checks (setup +0.191 ns, hold
+0.078 ns), but the project's clock tree check failed at the slow corner::

  clk  13146  2.955  3.522  0.568  ...holdoff_count[6]/CLK ...u_tx_port2.u_gate_control.next_entry[0]/CLK
  miss clk insertion 3.522 ns at u_core.u_tx_port2.u_gate_control.next_entry[0]$_DFF_PN0_/CLK over 3.5 ns

The 56 latest sinks of the die, 3.44 to 3.52 ns, were all port 2's gate
control registers, below two chained clock gates: the port's gate list gate,
a size-1 cell driving three gates over 148 um at a 0.27 ns edge (0.35 ns),
and the gate control's own gate (0.32 ns). The next latest sink was at
3.37 ns. The kit's clock gates come in one size, so the clock tree step now
puts a ``sg13g2_buf_8`` behind every functional gate that drives other gates
and more than one load. At the placement estimate that took 84 ps off those
sinks. On the same RTL it gave 3.423 ns and 0.479 ns of skew, and 8 of the
24 upper gates took a buffer.

Layout
------

Synthesis gave 51,358 cells (sign-off's count; 51,385 in the synthesis log)
and 13,246 registers, 16 more than release 1.7. The eight chains hold 13,239
flops, from 1,615 to 1,675 (3.58% apart), with no lockup latch, and the shift
groups 3,231 to 3,349 flops. Every stage ran with four threads.

Sign-off's slack, run 16 (release 1.7) against run 18, in ns:

========  ==========  ==============  ==============
Mode      Corner      Setup 16 / 18   Hold 16 / 18
========  ==========  ==============  ==============
func      slow        +0.287 +0.385   +0.403 +0.218
func      typical     +1.052 +1.058   +0.237 +0.133
func      fast        +1.287 +1.290   +0.127 +0.076
shift     slow        +0.473 +0.524   +0.403 +0.376
shift     typical     +2.380 +2.356   +0.237 +0.212
shift     fast        +2.932 +2.919   +0.132 +0.113
capture   slow        +0.985 +1.878   +0.403 +0.218
capture   typical     +4.453 +4.722   +0.237 +0.133
capture   fast        +6.147 +6.351   +0.127 +0.076
========  ==========  ==============  ==============

The worst setup path runs from the state of port 7's cell writer through the
link controller's address select to the link memory's address pins. Weak
drivers on it carry long wires: a nor3_1 into 34 fF (0.63 ns), a nand2_1 into
36 fF (0.61 ns), a nand4_1 into 42 fF and a nand3_1 into 59 fF (0.76 ns
each). Release 1.7's worst path ran from port 2's frame reader to the same
memory's data pins. The worst hold path at the fast corner is the forwarding table's sweep index into the address pins of
way 0's memory. The capture mode's worst setup path is ``rst_n`` into a clock
gate of the register file, which test mode leaves unsynchronized.

The project's clock tree check (insertion from the pad and skew over every
sink, in ns):

========  ==========  =========  ======  ==============
Mode      Corner      Insertion  Skew    Hold buffers
========  ==========  =========  ======  ==============
func      slow        3.341      0.4302  2.992%
func      typical     2.152      0.2656  2.992%
func      fast        1.450      0.1700  2.992%
shift     slow        3.341      0.3638  3.084%
shift     typical     2.152      0.2274  3.084%
shift     fast        1.450      0.1486  3.084%
capture   slow        3.341      0.3638  3.084%
capture   typical     2.152      0.2274  3.084%
capture   fast        1.450      0.1486  3.084%
========  ==========  =========  ======  ==============

The latest sink is an entry flop of port 2's frame reader, and the earliest
the divider of port 6's RMII clock. The insertion keeps 159 ps of the 3.5 ns
limit, against 19 ps in 1.7, with the buffers behind the upper clock gates.
The check also lists 18 leaf buffers of the clock tree that drive no load.

==============================================  ==========  ==========
Figure                                          Run 16      Run 18
==============================================  ==========  ==========
worst clock slew (sign-off)                     67.4 ps     57.1 ps
power, slow (sign-off)                          57.01 mW    56.99 mW
core power, pads apart                          17.40 mW    17.37 mW
clock power (sign-off)                                      8.94 mW
functional drop (sign-off)                      2.53 mV     2.47 mV
shift drop at 1.25 times                        0.521%      0.495%
capture drop at 1.25 times, train               0.262%      0.284%
capture drop at 1.25 times, worst pulse         0.338%      0.350%
shift slot of g3 (g0 to g2 under it)            27.79%      27.44%
wire length                                     6.442 m     6.445 m
vias                                            593,702     598,713
==============================================  ==========  ==========

Run 16's clock power is not in its record.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a clean checkout at
commit 08347bb built the layout from the RTL and judged it. Its DEF and
netlist equal those of the work checkout byte for byte, and its layout
picture equals the one committed from the work checkout. Sign-off ended::

  PASS  bench        16 of 16 items passed, 346 s
          note: the runs took 249 s in all; over 40 s makes gatesim and mutants slow
  PASS  equiv        6 of 6 items passed, 346 s
  PASS  slack        57 of 57 items passed, 840 s
  PASS  gatesim      24 of 24 items passed, 2324 s
  PASS  lvs          29 of 29 items passed, 2511 s
  PASS  drc          3 of 3 items passed, 2806 s
  PASS  mutants      2 of 2 items passed, 2993 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``setup_slack_ns=0.385``, ``hold_slack_ns=0.076``,
``core_power_mw=17.369`` and ``synth_cells=51358``. ``runs/signoff.csv`` was
renewed by sign-off's ``--record`` on the work checkout's layout, which is the
same layout, in two runs of the checks that give the figures (bench, size,
placement, routing, power, slack, constrained and exceptions; then power and
goals), and committed as 08347bb. The mutants are caught at 27 of 30 and 17
of 20 in control logic. The draw numbers them anew on the 1.8 RTL, and the
six survivors are those of release 1.5: 11, 13, 22, 92, 97 and 105 are 10,
12, 22, 92, 96 and 103 of run 14, which gives their reasons. The lines that
those reasons cite in ``rx_port.sv`` have moved, and survivor 97's still
holds: a frame starts only from LOOKUP_IDLE (``can_start``), and one whose
SFD comes earlier is marked dropped and refused.

Every project check of the layout passed in the same make run, which ended
with exit 0 after 122 minutes: the floorplan and scan check placed and
legalized (13,239 of 13,239 scan flops on the chains, every fenced cell in
its fence) with its self-test, the spare check (64 groups, 1,024 cells, no
miss) with its self-test, the clock tree check in every mode and corner, the
scan shift and capture simulations (no memory access while shifting), the
shift drop (0.495% at 1.25 times), the shift slots (23.82% to 27.44%), the
capture drop (0.284%, worst pulse 0.350%), the four-state checks of the RTL
and of the routed netlist, the test clock bench, the timing bench on every
entry, the link checks (least margins of the three needs 36, 12 and 68
cycles, as in 1.7), the storm sweep (294 cases) and the stricter antenna
check (31 rules, 0 markers). The timing and drop excerpts of each mode are in
``runs/reports/``.

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran on the work checkout's GDS in a run of their own (``--only drc``),
beside the release run: 863 rules, 0 markers counted, 10,614 s. Sign-off
leaves out 1,029 markers inside the kit's black boxes, where a bond pad meets
its I/O cell (``Pad.fR_*`` on Metal2 to TopMetal2). That GDS holds the same
records as run 18's apart from the dates of its library and cells (22,527,525
records compared).

``make ci`` in a clean checkout with an empty HOME passed at 2bddcd9 in 49
minutes, 25 of them in the mutants, beside the work checkout's layout, its
sign-off runs of the figure checks and the start of the release run. The
files of 2bddcd9 differ from those of 08347bb only in ``runs/signoff.csv``,
which CI does not read, and in a sentence of ``doc/integration.rst``.
``make views`` in the work checkout read back all eleven views and found the
pads in their order.

What was not run or stays open
------------------------------

- A restart 32,768 or more numbers past a record finds it ahead of rec_seq
  and keeps it, so a stream that loses that many frames in a row while its
  entry is in take-any can lose the frame of that number on the record's
  port within the record's life. A record also outlives a change of the
  stream on its handle and an SPI write to the entry (Stream recovery,
  Limits). The message model leaves out steps of half its numbers or more.
- A record dropped at a restart no longer stops the damaged copy's return
  if the entry goes to take-any again before that copy comes back. The
  message model reaches this but has no check for it, since it allows a
  second lap.
- Phase 3 of ``undo_runt`` (fragments) depends on the grant order, and
  catches the lost undo on one port only.
- The model's message sizes cannot tell 1.8's drop at an advance from 1.7's,
  since no record of the model lies outside the window when an advance comes.
- The clock insertion keeps 159 ps of its limit, and 18 leaf buffers of the
  clock tree drive no load.
- The setup margin of +0.385 ns rests on size-1 drivers that carry wires of
  34 to 59 fF on the path from port 7's cell writer.
- The bench takes 249 s in sign-off against the advice of 40 s, and
  ``rollback_restart`` adds 4.1 ms of simulated traffic to its entry.
- The six mutant survivors keep the reasons of run 14. No new run aims at
  them.
- The units that 1.8 changed have no proof against 1.7, since their function
  changed. They rest on the testbench and on sign-off's comparison of the
  netlist with the RTL.
- The testbench passes the outcome of a PTP start to the reference model as a
  constant, because Verilator 5.046 read a loop's count as zero after the
  loop when it also passed a local to the model.
- The model results were taken in the work checkout with ``make model``,
  outside the release run.

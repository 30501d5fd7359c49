Release 1.6: irq polarity as a metal-only change of release 1.5
================================================================

Some host boards take the interrupt on an active-low input. Release 1.6 adds
IRQ_ENABLE.active_low as a metal-only change of the routed release 1.5
database: every cell of 1.5 keeps its place, size and orientation, and the
new logic is built from spare cells of 1.5 joined by new wiring. Run 14 is
the ECO layout of commit 7db4fbe, built and judged in a clean checkout by
one ``make signoff SIGNOFF_FLAGS="--release -j 8"``, which also rebuilt and
judged the 1.5 layout.

Logic patch
-----------

Synthesis of the patched RTL gave 50,858 cells and 13,158 registers, one
register more than 1.5. ``scripts/eco_spares.py`` compared every register,
macro and output endpoint of the new netlist with the routed 1.5 netlist::

  endpoints compared 42937, differing 2, new registers 1
  proofs of unchanged endpoints reaching changed registers: 2 proved, 0 refuted, 0 undecided
  changed endpoints
    u_core.u_regs.irq$_DFF_PN0_/D (routed net _038966_)
    u_core.u_regs.req_rdata[31]$_DFF_PN0_/D (routed net _015490_)
    u_core.u_regs.irq_active_low$_DFF_PN0_ (new register)

The new ``irq`` input is the old one XOR the new register. The read-back of
bit 31 is the old ``req_rdata[31]`` input OR the new register AND
``_012949_``, a routed net that equals the read select of IRQ_ENABLE wherever
that select decides the endpoint. The script proved both patched inputs and
the new flop's clock, data and reset nets equal to the new netlist, and chose
the spares of one group beside the polarity flop's sources:

=========================  ================  ============  =====================
Function                   Cell              Spare         Load, distance
=========================  ================  ============  =====================
IRQ_ENABLE.active_low      sg13g2_dfrbpq_1   spare_4_3_0   xor2 12 um, a21oi 8 um
``irq`` input              sg13g2_xor2_1     spare_4_3_11  ``irq`` register 145 um
bit 31 read-back           sg13g2_a21oi_1    spare_4_3_10  inverter 9 um
bit 31 read-back           sg13g2_inv_2      spare_4_3_8   ``req_rdata[31]`` 162 um
=========================  ================  ============  =====================

The flop joins the leaf ``clknet_leaf_1__000949_`` of the IRQ_ENABLE gate,
which clocks six of that register's flops, and the reset net ``net24238`` of
two of them.

Layout
------

``13_eco_spares`` applied the 15 edits to ``12_finish.odb`` in 1.3 s.
``14_eco_route`` routed the 14 nets whose pins changed in a session where
the other 74,034 nets were held as special wiring (1.375 million shapes),
with global routing in 0.5 s and detailed routing in 6.7 s, and spliced their
wires into the edited DEF. ``15_eco_finish`` found no antenna violation on
the changed nets and no router violation, so no repair ran. The nets took
about 2,500 um, on Metal3 and Metal4 with short stubs on Metal1 and Metal2::

  nets routed 14, antenna violations 0
  u_core.u_spi_slave.req_wdata\[31\]   460.0 um  Metal1 0.9, Metal2 3.4, Metal3 94.2, Metal4 361.4
  clknet_leaf_1__000949_              389.6 um  Metal2 4.9, Metal3 211.7, Metal4 173.0
  net24238                            352.7 um  Metal1 1.1, Metal2 5.9, Metal3 178.5, Metal4 167.1
  _038966_                            350.9 um  Metal2 2.8, Metal3 174.1, Metal4 174.1
  _012949_                            335.0 um  Metal1 1.0, Metal2 6.3, Metal3 167.4, Metal4 160.3

None of the 14 nets had wiring on Metal5 before, and none needed it, so
Metal5 and Via4 stay held. ``spare_4_3_low2`` lost all its loads to the
edits and keeps only its tie cell.

The ECO summary (``eco_summary.rpt``) against the 1.5 layout:

============================================  ==========================
Figure                                        Run 14
============================================  ==========================
cells added, removed, resized, moved          0, 0, 0, 0
nets with changed pins, with changed wiring   14, 14
nets rerouted beyond those                    0
GDS layers that differ (of 55)                Metal1 to Metal4 (8/0, 10/0,
                                              30/0, 50/0), Via1 to Via3
                                              (19/0, 29/0, 49/0), fill of
                                              Metal1 to Metal4 (8/22, 10/22,
                                              30/22, 50/22)
extent of every difference                    (1290, 869) to (1509, 1397) um
spare cells used                              4 of 1,024
============================================  ==========================

Masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. The
base layers, Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2, with
their fill, are those of release 1.5. Sign-off's ``frozen`` check held the
same on the 1.5 DEF (base layers, placement, clock tree, ports, pins, pin
order and outline, with the six held layers), with the spare flop excepted
as a new sink of the IRQ_ENABLE leaf, and its goals held cells added,
removed, resized and moved to 0 and nets rerouted to 14.

Before and after
----------------

Sign-off's slack of run 13 (release run at d9ec10b) and of run 14, in ns:

========  ==========  ==============  ==============
Mode      Corner      Setup 13 / 14   Hold 13 / 14
========  ==========  ==============  ==============
func      slow        +0.473 +0.473   +0.323 +0.323
func      typical     +1.046 +1.046   +0.188 +0.170
func      fast        +1.275 +1.275   +0.108 +0.085
shift     slow        +0.473 +0.473   +0.323 +0.323
shift     typical     +2.364 +2.364   +0.188 +0.170
shift     fast        +2.920 +2.921   +0.108 +0.085
capture   slow        +2.115 +2.108   +0.323 +0.323
capture   typical     +4.883 +4.881   +0.188 +0.170
capture   fast        +6.372 +6.371   +0.108 +0.085
========  ==========  ==============  ==============

The worst hold path of run 14 is the new one, from ``req_wdata[31]`` into the
polarity flop, at the fast corner in every mode. Both flops hang on gated
branches of the g2 clock, and the 460 um data wire keeps the path at
+0.085 ns.

The project's clock tree check, in each mode and corner, on the 1.5 layout
rebuilt by the same make run and on the ECO layout (insertion from the pad
and skew over every sink, in ns, and hold buffers as a share of cell area):

========  ==========  ==================  ==================  ==============
Mode      Corner      Insertion 1.5, 1.6  Skew 1.5, 1.6       Hold buffers
========  ==========  ==================  ==================  ==============
func      slow        3.356  3.356        0.3838  0.3839      2.915% both
func      typical     2.161  2.161        0.2548  0.2548      2.915% both
func      fast        1.456  1.456        0.1835  0.1835      2.915% both
shift     slow        3.356  3.356        0.3428  0.3429      2.986% both
shift     typical     2.161  2.161        0.2491  0.2491      2.986% both
shift     fast        1.456  1.456        0.1835  0.1835      2.986% both
capture   slow        3.356  3.356        0.3428  0.3429      2.986% both
capture   typical     2.161  2.161        0.2491  0.2491      2.986% both
capture   fast        1.456  1.456        0.1835  0.1835      2.986% both
========  ==========  ==================  ==================  ==============

==============================================  ==========  ==========
Figure                                          Run 13      Run 14
==============================================  ==========  ==========
worst clock slew (sign-off)                     61.8 ps     102.7 ps
power, slow (sign-off)                          56.68 mW    56.68 mW
core power, pads apart                          17.06 mW    17.07 mW
functional drop, VSS (sign-off)                 2.33 mV     2.33 mV
shift drop at 1.25 times                        0.491%      0.491%
capture drop at 1.25 times, train               0.295%      0.296%
capture drop at 1.25 times, worst pulse         0.369%      0.369%
shift slot of g3 (g0 to g2 under it)            27.8%       27.8%
wire length                                     6.373 m     6.374 m
vias                                            599,785     599,865
==============================================  ==========  ==========

The clock slew rises because the IRQ_ENABLE leaf now reaches the polarity
flop over 390 um, and stays inside the electrical check's limits.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a clean checkout at
commit 7db4fbe rebuilt the 1.5 layout from the frozen RTL and judged it, then
built the change from its patch and judged it. Its ECO DEF equals byte for
byte that of the work checkout, on whose GDS the extra rules ran. The 1.5
configuration ended as run 13 did::

  PASS  mutants      2 of 2 items passed, 1736 s
  PASS  drc          3 of 3 items passed, 1749 s
  PASS  lvs          29 of 29 items passed, 1899 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as run 13 (``setup_slack_ns=0.473``,
``hold_slack_ns=0.108``, ``core_power_mw=17.065``) and the mutants at 27 of
30 and 17 of 20. The change's configuration ended::

  PASS  bench        16 of 16 items passed, 78 s
          note: the runs took 89 s in all; over 40 s makes gatesim and mutants slow
  PASS  equiv        6 of 6 items passed, 254 s
  PASS  frozen       14 of 14 items passed, 325 s
  PASS  mutants      2 of 2 items passed, 1672 s
  PASS  drc          3 of 3 items passed, 1760 s
  PASS  lvs          29 of 29 items passed, 1828 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kowhai_chip-eco: 31 passed; not applicable: rebuilt, levels, faults

with ``cells_added=0``, ``cells_removed=0``, ``cells_resized=0``,
``cells_moved=0``, ``nets_rerouted=14``, ``setup_slack_ns=0.473``,
``hold_slack_ns=0.085`` and ``core_power_mw=17.067``. The equivalence and RTL
checks compare the routed ECO netlist with the resynthesized patched RTL and
with the patched RTL itself. The same survivors as on 1.5 stayed, at 27 of 30
and 17 of 20.

The project's checks of both layouts ran in the same make run. On 1.5 all of
them passed, as in run 13. On the change, the floorplan and scan check (0
failed, legalized, no allowance), the clock tree check in all nine mode and
corner sessions, the scan shift simulation through the eight chains (0
failures, 0 memory accesses over 3,387 shift cycles), the shift drop
(0.491%), the shift slots (g3 27.79%), the capture simulation and drop
(0.296%, worst pulse 0.369%), the four-state check of the routed netlist, the
patched RTL's test clock bench, four-state check (9,000 cycles, with
active_low clear, set and clear again), timing bench, link checks (23 runs)
and storm sweep (294 of 294 cases), and the stricter antenna check (31 rules,
0 markers) passed. The spare check of the change was not made::

  mv: cannot stat 'build/kowhai_chip_eco/stamps/14_eco_route.sha256.new': No such file or directory
  make[3]: *** [eco.mk:21: build/kowhai_chip_eco/stamps/14_eco_route.sha256] Error 1
  make[3]: Target 'eco-spare-check' not remade because of errors.

The stricter antenna check and the in-turn checks of the change run as two
makes, and both reached the route stage's content stamp at once. The ECO
make include still wrote that stamp through a shared temporary name, which
the main flow had stopped doing at d9ec10b, so one make moved the other's
file. The make run ended with exit 2 after 154 minutes on that alone. Run
alone afterwards in the same checkout, the spare check passed (64 groups,
4 spares in use, no miss) with its self-test. The stamps and the patched copy
of the ECO include now go to names of the shell's own (commit cdc8643).

The timing and drop excerpts of the change by mode are in
``runs/reports/eco/`` (``make report-excerpts`` on the sign-off folder and the
own checks of run 14).

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, passed on the ECO GDS in a run of their own (``signoff run
signoff/kowhai_chip_eco.toml --only drc``, 863 rules, 0 markers, 4,000 s), on
a copy of the GDS of the work checkout whose DEF equals that of run 14.

Mutants of the 1.5 configuration
--------------------------------

The testbench is no longer locked, and the survivors of run 13 got runs or
reasons. The ``recovery`` run now sends errored copies of a stream into a
local port ahead of the intact copies from the ring, and ends damaged copies
of three streams together on ports 0, 1 and 7 while a read of a recovery entry
reaches the core between their undos. It catches 20 (an undo started beside
a table access) and 100 (port 1's undo handle never loaded). With it the
mutants check of the 1.5 configuration caught 27 of 30 over all modules and
17 of 20 in control logic, against bars of 26 and 14. The survivors and the
reasons that no run catches them:

======  =====================================================================
Mutant  Reason
======  =====================================================================
10      ``receive_error`` never reset. The flag is cleared on the edge that
        enters FRAME and raises ``sfd`` (``rmii_receiver.sv`` 87 to 90), and is
        read only through ``frame_error`` and ``stop_bad_fcs`` at a frame stop,
        which needs ``frame_live`` (``rx_port.sv`` 212, 222, 311 to 317, 372).
        ``frame_live`` is set only by that ``sfd`` (306 to 307), so a value
        kept through reset is never read.
12      Port 2 held waiting in the gate list reader while its list is
        disabled. Its only effect is an arm that fires once in 8 cycles and
        holds ``update_finish`` back one cycle (``gcl_reader.sv`` 126, 151,
        207). The disabled port's state is cleared over it (256 to 262
        against 282 to 290) and reloaded at its next arm (336 to 346), and a
        restart moves only for a cycle time under about 10 core cycles,
        shorter than one 16-cycle entry.
22      A clock gate's test enable stuck low in port 7's parser. The byte count
        and previous byte behind the gate are rewritten at every SFD before
        use (``frame_parser.sv`` 46 to 54) and read only while a frame is live
        (``rx_port.sv`` 211 to 213, 220), so the missing loads in shift show
        only in a frame received across a shift, which the specification
        does not define. A mid-frame shift at the RTL gave the same counters
        and drops with and without the mutant.
92      A frame's spare cell never requested in FLUSH. ``accepted`` needs the
        lookup's accept (``rx_port.sv`` 260 to 261, ``cell_writer.sv`` 89, 306
        to 308), which needs the writer in RUN or later (``rx_port.sv`` 326,
        ``cell_writer.sv`` 93), and in its first RUN cycle the writer already
        asks for the next cell (132, 177 to 180).
96      The lookup state's IDLE match stuck at 1. The other states keep their
        own arms ahead of it, so it acts only in LOOKUP_DONE, where a new
        frame's ``tags_valid`` cannot come: a frame starts only from
        LOOKUP_IDLE (``rx_port.sv`` 209), and one whose SFD comes earlier is
        marked dropped (308).
103     Port 4's frame reader busy without its state term. It matters only
        when the reader is still releasing after the transmitter's gap of 48
        dibits, which needs a count release to wait over about 130 cycles.
        The plan's bound allows 191, but the heaviest measured wait is 63
        cycles (``count_release_load``). No run reaches it, and it is not
        shown unreachable.
======  =====================================================================

No new run failed on the 1.5 RTL. A probe of ``release_wait`` found that its
readers spend no cycle in FINISH with an idle transmitter, which its
comment says they do, so that run does not load what it names.

Link memory needs
-----------------

The plan derives, for each of the three needs that rest on runs, the arrival
pattern that loads it most, and three runs of ``make link-checks`` build
them. None of the three follows from the wait bounds, since the bounds that
apply add up to more than each need's time, so each stays resting on runs.

==========================  ======  ==================  ====================
Need                        Time    Heaviest pattern    Least margin (run)
==========================  ======  ==================  ====================
DR-43 first word, stored    57      56                  36 (``ending_sweep``)
DR-41 cut-through word      43      46                  12 (``underrun``)
DR-44 frame end before SFD  126     about 60            68 (``count_release_load``)
==========================  ======  ==================  ====================

Sign-off's design check refused a bind from the testbench, even one that
connects only a module's own ports, and the 1.5 RTL is frozen, so no need
assertion runs in sign-off's runs of the 1.5 configuration. Release 1.6
holds each need by an assertion in the frame reader or the receive port,
which runs in every bench run of the change's sign-off and leaves the
synthesis netlist byte for byte as it was. Each was seen to fail with its
time lowered below the least margin. The cut-through assertion holds only the
reader's share of its need, since the writer's wait for its entry is not
visible in the frame reader.

Unit proofs against release 1.4
-------------------------------

``make unit-proofs`` proved 35 of 36 jobs equal to the 1.4 RTL in functional
mode, with the clock gates as enables: every unit that release 1.5 changed,
each receive port at its own index, and the core with the nine changed units
as boxes. The proof of the whole core stayed undecided after 600 s, with
3,960 registers left without a partner, and two longer tries outside the
flow (1,800 s each) ended the same way. It stands in ``signoff/pending``.

Second release run
------------------

With the stamp fix, one more ``make signoff SIGNOFF_FLAGS="--release -j 8"``
in a clean checkout at commit cdc8643 (run 15) rebuilt both layouts, whose
DEFs equal those of run 14 byte for byte, ended SIGNOFF PASS on both
configurations (30 and 31 checks) with the same figures, and every project
check of both layouts passed, the change's spare check among them::

  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kowhai_chip-eco: 31 passed; not applicable: rebuilt, levels, faults
  spare_check: no misses
  antenna-strict: 31 rules, 0 markers on build/kowhai_chip_eco/final/kowhai_chip.gds
  storm sweep: 294 of 294 cases reported, 0 failed, 0 missing

The make run ended with exit 0 after 152 minutes.

What failed or went unchecked
-----------------------------

- The first view run of the change's folder resynthesized the unpatched RTL
  into the change's synthesis folder, because the sub-make could rebuild the
  final DEF there. It was stopped before it wrote a netlist, and the
  sub-make now takes the change's final views as they stand.
- The polarity flop is not on a scan chain (DR-72), and 1.5 test patterns are
  not valid for 1.6. No pattern generator ran, so the test cost is a count of
  faults from the netlist.
- The make run of run 14 ended with exit 2, since the change's spare check
  was not made (Release run). It passed alone in the same checkout, and in
  run 15 within the make run.
- The bench runs of the change take 89 s in all against 43 s for 1.5, because
  the need assertions are evaluated in every cycle, and the sign-off command
  advises 40 s.
- The views of both layouts were written and read back in the work checkout,
  not in the release run.

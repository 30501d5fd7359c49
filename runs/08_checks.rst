Run 08: the layout of run 07 under the added checks
===================================================

No new layout. The DEF and GDS are those of run 07 (flow of commit ddedfd6),
judged again after checks were added to the bench, the configuration and the
project's own checks. Every figure below comes from runs on that layout.

What changed
------------

- The kit's extra DRC rules (``decks.extra_rules = true``). A DRC run of its
  own on the run 07 GDS (``signoff run ... --only drc``, configuration copy with
  the extra rules on) passed first: 863 rules against 591 without them, no
  marker, 4,355 s. Sign-off notes, and does not count, 1,029 markers of the
  Pad.fR rules where each bond pad meets its I/O cell.
- A stricter form of the kit's antenna deck on the whole GDS
  (``make antenna-strict``, ``scripts/antenna_strict.py``), which also sees the
  gates inside the pad cells that sign-off's antenna check leaves out for want
  of a gate area in their LEF. 0 markers over 31 rules, 66 million polygons,
  42 minutes on four threads. The self-test layout (one gate under a 30 x 30 um
  Metal1 plate) is refused on every metal level.
- Timing bench: ``irq``, ``pps``, ``mdc`` and ``mdio`` are asserted to hold
  each value longer than their two-core-period bound, in all eight runs
  (384 ``mdc`` changes in the management run, 147 in the resets run, 128 in
  the SPI run). The self-test refuses four damaged copies.
- Bench: the PHY model sets each receive dibit 0.5 ns after the falling
  reference edge instead of on it. On the edge itself the outcome depended on
  the simulator's order of events, and the mutant with the receive strobe of
  ports 0 to 2 inverted (survivor 99 of run 07) passed in Verilator. The PTP
  stamp is now checked to the cycle (5,820 ns in both simulators), and the
  interface specification ties it to the edge that samples the SFD's last
  dibit. Mutant 99 is caught.

Whole sign-off
--------------

``make signoff`` at commit 9e34f41 (the layout already built, so only the
sign-off command and the project's checks ran)::

  PASS  mutants      2 of 2 items passed, 931 s
  PASS  drc          3 of 3 items passed, 5020 s
  PASS  rtl          6 of 6 items passed, 6403 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kowhai_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.510 ns, hold slack +0.078 ns, functional drop 0.361% on VSS
(3.90 mV) and 0.329% on VDD, power 76.87 mW at the slow corner (76.78 mW in
run 07: the receive lines now toggle at other times), 50,948 cells. Every
project check passed in the same make run: floorplan and scan check, test
clock controller, four-state, timing bench (eight runs), clock tree in nine
modes and corners (insertion 3.299 ns, skew 0.404 ns at slow), scan shift and
capture simulations, shift drop 0.511% and capture drop 0.216% at 1.25 times,
and the stricter antenna check.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - run 07 sign-off
     - 28 of 30 (8, 20 alive)
     - 16 of 20 (93, 98, 99, 104 alive; 95 set aside)
   * - CI at commit 9e34f41
     - 28 of 30 (8, 20 alive)
     - 17 of 20 (93, 98, 104 alive; 95 set aside)
   * - this sign-off
     - 28 of 30 (8, 20 alive)
     - 16 of 20 (93, 95, 98, 104 alive)

Mutant 95 (``unicast`` of port 5's frame reader never cleared at a start) is
set aside by sign-off's analysis when that analysis ends in time, and stays a
survivor when it does not, as in this run, which shared the machine with the
DRC. No test reaches it. The survivors that stay are listed in the README.

``make ci`` in a clean checkout of commit 9e34f41 with an empty HOME passed in
about 18 minutes, the two new self-tests included.

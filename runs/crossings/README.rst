#####################
Clock Crossing Checks
#####################

``scripts/crossings.py`` was run on three designs against the crossing table of
``doc/clocks.rst``: the two-clock design of ``tests/cases/crossings``, the packed netlist of this
branch, and the full-size runs of commit e325eaa, the last commit before the register stages and
the reset tree. No full-size run has routed, so no routed delay of the real design has been
checked against its bound.

Two-Clock Design
================

``make crossings-test`` on commit 578362d placed and routed the design with seed 1 at 125 and
75 MHz. The routed check passed with the figures below, and it failed as intended on each of the
six bad inputs (an unsynchronized path, found in both forms, a bound planted at 0.5 ns, an extra
row, a garbled ``Max delay`` line, a report without detailed net timings).

==========  =========  ========  =========
Crossing    Endpoints  Worst ns  Bound ns
==========  =========  ========  =========
FIFO        12         1.29      8.000
strobe      1          1.13      8.000
parity      1          1.05      8.000
fast reset  3          1.52      8.000
slow reset  3          1.30      13.333
==========  =========  ========  =========

The unsynchronized variant gave ``not listed: clk_fast -> clk_slow at raw_slow.DI (2.52 ns)``.
The run also showed that nextpnr 0.11 has no timing arc from the write clock of distributed RAM to
its read data: the FIFO storage, 16 words of distributed RAM written at 75 MHz and read at
125 MHz, produced no cross-clock endpoint.

Packed Netlist
==============

The netlist form traced every register input of the packed design back to its launching clocks.
The results are given below.

=========================  ====================================  ======  ==================
Design                     Register inputs reached from          Errors  Verdict
                           another clock
=========================  ====================================  ======  ==================
e325eaa                    not counted                           49      fail
578362d                    473, every row found                  0       pass
=========================  ====================================  ======  ==================

The 49 errors of commit e325eaa have three causes. The PLL lock outputs reached ``clk_ref``
flip-flops (the link start sequence, the session counter and the core reset edge detector) and the
reset chain of every domain without a synchronizer, which commit 21cd286 fixed with ``u_lock``.
The register that holds the session number could not be found by name: ``clk_ref`` flip-flops
reached the host link's register answers through logic, and the receiving flip-flops carried the
names of unrelated nets. The register is kept by name since commit 578362d, and its 16 flip-flops
are now the only receivers. The remaining errors are rows whose synchronizers that commit did not
have yet or named differently, such as the transport's copy of the port transmit reset, then a
single synchronizer at the top level.

A one-off scan of the packed netlist of commit 170b7b5 (not part of the flow) for synchronizers
fed by logic instead of a flip-flop found three: the host link's send-TS2 and count-TS2 levels,
decoded from the receive PHY's one-hot state, and its TS2-sent flag, a compare of the transmit
PHY's count. Commit bd62782 registers all three in their own clocks before they cross.

Registering the PHY-up level as well (commit eeb7215) made every read of the top-level testbench
time out (read_single_page, read_512, read_fragmented, read_pi_split, format2_read, and the link
reset scenario), while the same build without that one register passes them. Commit b296522 took
it back. The data link layer therefore relies on seeing PHY up no later than the first column out
of the receive FIFO, two paths with their own synchronizers and less than one receive cycle
between them. This is listed as a weakness in the README.

Full-Size Runs
==============

The four seeds of commit e325eaa (``scripts/pnr.sh``, heap placer with the floorplan) were stopped
by the 75-minute limit without routing. The least overuse was 176 wires (seed 4, iteration 45) and
the last 1,113. ``make crossings RUN=...`` on seed 4 fails with ``pnr.log: no 'Routing complete',
the run did not route``. A run of seed 1 on commit eeb7215 of this branch stopped in placement:
``Unable to find legal placement for cell '$nextpnr_CCU2C_548$CCU2_COMB0'``, which points at the
floorplan regions, sized for the smaller design of commit e325eaa.

The placement estimates of seed 4 show the crossings that the routed check would likely fail,
because they are placed far apart. The pairs over their bound are given below.

========================  ============  ========
Clock pair                Estimate ns   Bound ns
========================  ============  ========
clk_core → clk_link_rx    11.04         8.000
clk_core → rgmii_rxc[3]   10.47         8.000
clk_core → clk_port_tx    8.84          8.000
rgmii_rxc[1] → clk_core   8.34          8.000
========================  ============  ========

Seed 1 of commit 578362d, placed with the static placer because the floorplan of that commit did
not hold the design, did not route either: router2 was at 35,444 overused wires after 14
iterations (least 28,508) when the 75-minute limit stopped it, and ``make crossings`` on it fails
the same way. Its placement estimates clk_core at 41.14 MHz. The crossing pairs over their
bound are given below. The receive sides of the MACs and of the host link are placed far from the
core logic that reads them.

========================  ============  ========
Clock pair                Estimate ns   Bound ns
========================  ============  ========
rgmii_rxc[1] → clk_core   12.81         8.000
rgmii_rxc[3] → clk_core   11.82         8.000
clk_link_rx → clk_core    11.75         8.000
rgmii_rxc[2] → clk_core   10.97         8.000
rgmii_rxc[0] → clk_core   10.12         8.000
clk_core → clk_port_tx    9.05          8.000
clk_core → rgmii_rxc[1]   8.06          8.000
========================  ============  ========

Routed Seed
===========

Seed 3 of commit 1fbda06 routed with timing-driven routing (run r6h3t of ``runs/pnr/routed.rst``).
nextpnr has no timing arc from a PLL's LOCK output, so the routed check now sums the delays of the
lock net's own pips from the Trellis speed-7 interconnect figures, at their largest value with
nextpnr's 1.1 factor, and compares the sum with the lock row's bound. The same sum taken on the
net after each lock flip-flop, which nextpnr does time, must agree with the report within 0.02 ns,
so a misread database fails the check. ``make crossings RUN=build/pnr/r6h3t`` on commit 39f522a
gave the following lines::

    PLL lock                                             2      5.76     40.00
    499 cross-clock endpoints, 34 clock pairs, 3 output pairs not checked
    u_clock_gen.pll_a.LOCK -> u_reset_ctrl.u_lock.meta[0].M: 5.759 ns over 25 pips, 1 of them unclassed at 50 ps (next net 1.573 ns, report 1.569 ns)
    u_clock_gen.pll_b.LOCK -> u_reset_ctrl.u_lock.meta[1].M: 4.102 ns over 18 pips, 1 of them unclassed at 50 ps (next net 0.363 ns, report 0.361 ns)
    crossings: PASS

Every listed crossing of that route is within its bound. Before the change the check failed with
``missing: PLL lock, <async> -> clk_ref: 0 of 1 found``. The self-test plants five faults in the
new path (a bound below the routed delay, a cut lock route, a database without span classes, a
report that disagrees with the pip sum, a missing routed design), and each fails.

Names After the FIFO Change
===========================

After the dual-clock FIFO registered its flags (commit 886dfa2), nextpnr kept only an alias from
later logic on the Q net of the self-test's reset flip-flop (``empty_LUT4_Z_D[1]`` for
``rst_fast``), and the clean design of ``make crossings-test`` failed with ``not listed: <async> ->
clk_fast at empty_LUT4_Z_D[*].LSR``. The check now also tries the net name that the cell was
named after (its name without the ``_TRELLIS_FF`` suffix), so a register still matches its row.
Both clean runs pass again and the eleven bad inputs still fail (commit 306df7f), and
``make crossings RUN=build/pnr/r6h3t`` still passes.

Not Checked
===========

The lock figure rests on nextpnr's delay model, not on data-sheet figures. Some pip classes of the
database are fitted to zero, the LOCK output pip has no class and counts as 50 ps, and no delay is
added for the PLL's own LOCK output. A lock net that passes through logic before its first
flip-flop fails the check instead of being bounded. The distributed-RAM storage
of the dual-clock FIFOs and the edge-clock controls are not seen by the timer and are covered only
by the design rules of ``doc/clocks.rst``.

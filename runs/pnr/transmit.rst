######################################################
Transmit Multiplexer, Router Weights and Placer Choice
######################################################

Router2's heat maps of the placements of commit 3ea7ca3 (``copies.rst``) put the residual overuse
over the transaction layer's port multiplexer and the four link segment stages (x 14 to 42,
y 36 to 72) on every seed read. Commit 87a1f66 chooses the ring entry words beside each port and
compares the read page with a copy beside each port, so the multiplexer takes 97 segment bits and
one word per port instead of 225 bits and a word. This record gives the router weights tried on
the placements of commit 3ea7ca3, eight seeds of commit 87a1f66 with the flow's own settings, two
placements of it with the static placer, and the netlists with registered decisions that followed.
None of them routed.

1. Router Weights
=================

The placements of commit 3ea7ca3 were routed again (``ROUTE_FROM``) with router2 settings that
act on the late phase of the curve, where every seed had come down to a few thousand overused
wires and then grown. The outcomes are given below. None of the settings was kept.

==========================  ====================  =============================================
Setting                     Placements            Outcome
==========================  ====================  =============================================
alternative weights         k2, k10, k13          flat at about 8,300 overused wires
present-congestion rise     k2, k10               worse than 0.25 at every iteration
0.5, 1 and 2 per iteration
estimate weight 1.0         k2, k7, k10, k13      least 822 (k10, iteration 90), then every
                                                  seed diverged to 21,000 to 40,000
estimate weight 0.9         k10                   diverged like 1.0
estimate weight 1.0,        k10                   diverged like 1.0
rise 0.15
estimate weight 1.0,        k10                   2,253 at iteration 36, then diverged
no timing-driven routing
==========================  ====================  =============================================

Router2 weighs an arc's congestion by 1 - c\ :sup:`2` of its criticality c, down to 0.05, so the
most critical arcs nearly ignore congestion, and a net that fails three times has its box widened.
The growth after the least is consistent with both, but no setting changed it.

2. Transmit Multiplexer
=======================

Eight seeds of commit 87a1f66 were placed and routed with ``make pnr SEED=n`` (heap placer,
timing-driven router2, rise 0.25, box margin 8). Synthesis gives 43,839 LUT4, 3,975 CCU2C, 976
DPR16X4, 45,586 FF and 166 DP16KD, and placement uses 60,012 of 83,640 logic cells (71.8 %). The
runs are given below, with nextpnr's estimates at placement.

=====  ============  =======================================  ===========  ==============
Seed   Wire length   clk_core, clk_link_tx, clk_link_rx,      Iteration    Least overuse
                     clk_port_tx (MHz, placed)                10           (iteration)
=====  ============  =======================================  ===========  ==============
1      545,040       57.8, 149.1, 132.5, 124.4                29,770       6,544 (55)
2      544,098       60.9, 126.3, 134.9, 129.0                29,277       4,051 (75)
3      545,071       62.7, 120.9, 119.9, 111.6                28,479       4,612 (81)
4      540,850       59.9, 134.8, 101.0, 118.1                28,729       4,471 (68)
5      541,558       58.9, 149.1, 121.1, 113.4                29,305       6,370 (57)
6      547,526       64.7, 140.6, 96.3, 121.2                 30,031       6,681 (58)
7      541,952       57.2, 127.5, 138.1, 121.2                28,673       5,226 (69)
8      543,370       60.2, 132.3, 137.7, 108.2                29,071       3,880 (69)
=====  ============  =======================================  ===========  ==============

Seeds 1, 5 and 6 were stopped at iterations 59 to 69, a few iterations after a least above
6,000, to free processors for later netlists. The others were stopped 21 to 36 iterations after
their least, with 7,168 to 8,114 overused wires. The curves are those of commit 3ea7ca3 (least 1,500 to 6,044), so the narrower
multiplexer did not change the outcome. The congestion moved little. On seed 1 at its last
iteration the two blocks x 16 to 31, y 32 to 63 held 24 % of the overused wires. Their cells at
placement (seed 3) are mostly the link segment stages (859 of 2,846), the transaction layer's
transmit registers (payload word, page copies, next address) and the transport segment stages of
ports 0 to 2, which is where the four ports' segments and payload words meet.

3. Static Placer
================

The static placer used less wire on this netlist, 523,293 and 523,539 against 540,850 to 547,526
for the heap placer, but estimated ``clk_core`` at 54.7 and 52.6 MHz against 57.2 to 64.7 MHz.
Routed with the same settings (runs static1 and static2), it reached 34,572 and 34,471 overused
wires at iteration 8 against 36,048 and 36,395 for heap seeds 2 and 8, and 27,588 and 27,298 at
iteration 10, against 28,479 to 30,031. Their least was 6,502 (iteration 57) and 5,999 (iteration
69), within the range of the heap seeds, and both curves then rose (7,518 at iteration 67 and
6,848 at iteration 79, when they were stopped). The static placer's 3 to 4 % less wire did not
change the outcome, and its lower estimate keeps the heap placer in the flow.

4. Registered Decisions
=======================

The worst ``clk_core`` paths of the eight placements of section 2, timed with
``scripts/placed_paths.py`` from the placed design (60 paths per clock and every endpoint), were
short in cells and long in routing. The largest groups of endpoints over 13.33 ns were the enables
of the transport's receive lanes (32 to 86 per seed), the table queue's staging registers (8 to
64), the MAC transmit stage before the MAC (about 40) and the builder's handed count. Their
causes and fixes are given below. Each fix keeps every function.

=======  =====================================================================================
Commit   Change
=======  =====================================================================================
d629342  MAC transmit buffer full flag registered one entry early, so the MAC's ready comes
         from registers; dual-clock FIFO pointer enables without the flush term, which holds
         the pointers in reset anyway; the transaction layer's page copies loaded at every
         request take instead of on the port handshake
c5529d5  transport lanes: settings load while idle, output and skid registers while free
f832d2a  builder: lane frame drop flag, streaming head slot and handed count registered a
to       cycle ahead; receive side: commit fields and slot entries load while free; report
20b4cb7  match flags and the guard restart registered
57357cb  table queue: window request valid from registers, staging fields load in every open
to       cycle, round-robin port number formed before its grant; resolver fills: answer
1f8bd1b  register kept per resolver, entry writes registered; line sweep: registered release
         ready; context cache: RAM write enables as registers
=======  =====================================================================================

Each register loaded a cycle ahead has a simulation check against the expression it replaces,
and each check was seen to fail on a planted fault. The MAC transmit buffer has a new unit test
written from its port behaviour (capacity, order, release and flush, at 2,048 and 64 entries).
Lint, the unit and specification suites, the short set, long mode (48 passed, both rate runs at
every read stream 100.00 % and every write stream 99.99 % or more) and the planted faults pass
on merge 9736f39. Synthesis gives 43,938 LUT4, 4,024 CCU2C, 976 DPR16X4, 45,902 FF and 166 DP16KD.

Four seeds of the transport and MAC changes alone (merge 1f89ad1, seeds 1 to 4) and four of the
whole set (merge 9736f39, seeds 5 to 8) were placed and routed with the flow's settings. They are
given below.

=======  =====  ============  =======================================  ===========  ==============
Merge    Seed   Wire length   clk_core, clk_link_tx, clk_link_rx,      Iteration    Least overuse
                              clk_port_tx (MHz, placed)                10           (iteration)
=======  =====  ============  =======================================  ===========  ==============
1f89ad1  1      546,243       63.9, 133.5, 123.2, 155.6                29,634       4,576 (72)
1f89ad1  2      544,030       67.9, 147.5, 137.7, 155.6                29,515       5,133 (66)
1f89ad1  3      543,995       65.2, 132.3, 110.5, 146.5                27,645       1,710 (91)
1f89ad1  4      542,576       60.6, 128.6, 105.8, 146.4                28,508       4,282 (70)
9736f39  5      543,959       68.6, 137.4, 127.7, 109.9                28,122       2,747 (79)
9736f39  6      544,072       66.8, 119.9, 123.0, 108.2                29,307       4,466 (67)
9736f39  7      545,216       65.5, 125.2, 134.1, 120.2                28,484       3,973 (76)
9736f39  8      549,403       64.3, 125.2, 125.4, 106.6                29,317       5,711 (59)
=======  =====  ============  =======================================  ===========  ==============

The estimates of ``clk_core`` rose to 64.3 to 68.6 MHz on merge 9736f39, against 57.2 to 64.7 MHz
on commit 87a1f66, and ``clk_port_tx`` rose to 146.4 to 155.6 MHz on merge 1f89ad1. It fell back
to 106.6 to 120.2 MHz on seeds 5 to 8 on a path the merge did not change (the MAC's transmit
counters, ``u_tx.counted`` into the PAUSE and frame counts), so that figure varies by seed. Seed 3
came down to 1,710 overused wires at iteration 91, the least of any netlist after commit 1fbda06
with the flow's settings, and was at 4,670 by iteration 128. The runs were stopped when the work
ended, 2 to 37 iterations after their least and above it. Seeds 6 to 8 were stopped 2 to 7
iterations after their least, so it is not known whether they would have come lower.

The worst placed ``clk_core`` paths of seeds 5 to 8 are now the MAC's core reset into its transmit
buffer RAM (14.4 to 15.6 ns, five cells), the transport's outstanding-read pointer into the
receive lane and segment stage (14.5 to 15.3 ns), the resolvers' sweep into its own enables, and
a link segment stage into the transaction layer's next-request registers (14.1 ns, 13 cells).

The congestion has gathered where the ports' segments meet the transaction layer. At the last
iteration of seed 3 the blocks x 0 to 31, y 32 to 79 held 64 % of the overused wires (x 16 to 31,
y 48 to 63 alone 20.7 %), and on seed 5 at least 36 %, against 24 % in x 16 to 31, y 32 to 63 on
seed 1 of commit 87a1f66. The report lines of seed 3 are::

    congestion: 9371 overused wires in _congestion_by_coordinate_128.csv, worst 16x16 blocks:
      x  16- 31  y 48-63    1936 (20.7 %)  port1, link_tx
      x  16- 31  y 32-47    1741 (18.6 %)  port1, link_tx
      x   0- 15  y 32-47     823 ( 8.8 %)  port1, link_tx
      x   0- 15  y 48-63     804 ( 8.6 %)  port1, link_tx
      x  16- 31  y 64-79     693 ( 7.4 %)  link_tx

The next step therefore is fewer wires into the transaction layer's transmit side: the ring
entry's 128 bits ride every port's segment stage although only ring entries use them, and the
four 225-bit link segment stages are placed together beside the transaction layer.

5. Not Checked
==============

No run routed, so no routed path, hold, crossing bound, bitstream or flash image was made of
these netlists, and their routed ``clk_core`` is not known. The estimates at placement use
nextpnr's net delay guesses, which on run r6h3t came out below the routed figure (45.30 MHz
placed, 54.81 MHz routed). The static placer was run on commit 87a1f66 only. The router weights
of section 1 were tried on the placements of commit 3ea7ca3 only. The four placements of commit
87a1f66 routed with estimate weight 1.0 were stopped unrouted and are not in the tables. The
placements of seed 3 (merge 1f89ad1) and seed 5 (merge 9736f39) were routed again without timing
when the work ended and were stopped at iterations 10 and 9 (21,954 and 25,176 overused wires),
so the outcome of routing without timing on these netlists is not known.

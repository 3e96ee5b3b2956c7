##############################################
Release Layout of the Repaired RTL (4186f7b)
##############################################

The image of commit 4186f7b, the RTL that repairs the faults seen at the device's pins, was laid
out once with the flow as committed: a clean clone of the repository, an empty build folder, and
``make pnr-seeds``, which synthesizes the design and places and routes the seeds of ``SEEDS`` side
by side with ``scripts/pnr.sh`` and its defaults (static placer, compact block RAM sites, router2
with timing, rise 0.05, box margin 16, a limit of 240 minutes a route). Every one of the four seeds
is reported below, and the figures are nextpnr's, from each run's placement and routing logs. The
flow uses no allow-fail or allow-unconstrained option.

A first run of the same commit was stopped after 155 to 159 minutes of routing, before the flow's
limit. The run of this record was made again from a clean clone of commit 994a383, whose RTL,
constraints and scripts are those of 4186f7b. Its synthesis and its four placements are the same
as the first run's, file for file, and its routes repeated the first run's curves. It shared the
machine's 15 cores with the routes of section 6 and with testbench runs.

1. The Seeds
============

The committed seed and its three others are 7, 1, 3 and 8, as set in the Makefile by commit
ed30162 and kept unchanged for this run. They were not chosen in advance of the runs that set them:
commit ed30162 took them from the routes with timing of the placements of commit fa4b95c that had
met every clock (runs l7t, l1t, l3t and l8t of ``globals.rst``, section 5), while l5t of the same
netlist had missed ``clk_core`` at 73.98 MHz and l4t and l6t had not finished. Each of those routes
was a second nextpnr call on a placement made before, and ``make pnr-seeds`` had not been run with
the new defaults, so the criterion of the release, the committed seed and one of three others
meeting every clock, was met by construction there. The day before, commit 02edfd9 had committed
seed 19 with 19, 21, 9 and 6. This run is the first in which the seeds were fixed before the run,
and its outcome stands whatever it is.

2. The Design
=============

Commit 4186f7b adds to the netlist of fa4b95c the repairs of this release: backlog PAUSE and the
failure of I/Os whose frames the device loses, a 16 KiB RX FIFO per port (8 EBR each, 24 more in
all), the reset handshake of the dual-clock FIFOs whose far clock can stop, the PLL lock hold, the
session counter kept across the board reset, the station address in the MAC through a held-value
crossing, and the host link's receive word queue, ACK carry-over and INIT timer. Synthesis gives:

=========  ==========  ==========
Cell       fa4b95c     4186f7b
=========  ==========  ==========
LUT4       44,671      45,829
CCU2C      3,991       4,082
DPR16X4    932         948
FF         44,645      46,650
DP16KD     166         190
DCCA       3           3
=========  ==========  ==========

The new block RAMs took their sites from ``make ebr-extend`` and ``make ebr-compact`` (commit
4186f7b), which moved the sites of 52 of the 166 earlier block RAMs as well.

3. Placement
============

The static placer took about 14 minutes a seed after synthesis. Its timing estimates, in MHz, are
given below against the targets (``clk_core`` 75, the link and port clocks 125, ``clk_sdram``
100).

======  ============  ===========  ===========  ===========  ===========  ==============
Seed    ``clk_core``  clk_link_rx  clk_link_tx  clk_port_tx  clk_sdram    RGMII rx, low
======  ============  ===========  ===========  ===========  ===========  ==============
7       68.07         139.16       74.00        146.41       125.28       101.86 (rxc 3)
1       68.05         159.41       108.06       125.61       122.34       108.12 (rxc 3)
3       66.46         143.02       117.87       127.89       120.98       107.30 (rxc 3)
8       64.61         137.82       110.49       147.84       114.44       109.81 (rxc 3)
======  ============  ===========  ===========  ===========  ===========  ==============

The worst ``clk_link_tx`` estimate of seed 7 is the link transmit PHY's ``up`` flip-flop into the
per-stage open flags, 13.87 ns of which 12.64 ns is routing, and the worst RGMII receive estimates
are the PAUSE decode of port 3's receive MAC (the control byte into the quanta enables and the
pause counter, 8.24 ns of routing), which now compares the received address with the held station
address instead of a constant. ``placement.png`` showed the placement of seed 7 until ``sites.rst``.

4. Routing
==========

Router2 ran with timing on all four placements side by side, and every route reached the flow's
limit of 240 minutes without finishing, so ``scripts/pnr.sh`` ended it and reported the seed as
failed. No route of this netlist exists. The routes' states at the limit are given below.

======  ==================  ==========  ==============
Seed    Least overused      Iterations  Last overused
        (iteration)
======  ==================  ==========  ==============
7       3,534 (182)         182         3,534
1       2,981 (165)         196         3,861
3       3,636 (135)         180         4,286
8       2,971 (197)         206         3,605
======  ==================  ==========  ==============

The overuse fell quickly at first and then flattened near 3,000 to 4,000 wires from about iteration
130, moving up and down by a few hundred. The heat maps at the limit put the most overuse around
the hub where port 1's segments meet the link transmit side (x 16 to 31, y 48 to 63, 10.3 % on
seeds 7 and 1) and in the rows of the link core logic (y 64 to 79), and the overuse by rows rises
from the top edge to a peak at y 60 to 71. By net, the overuse of seed 7 at iteration 79 belonged
to the transports of ports 3 and 2 (10.0 and 7.3 %), the two resolvers (6.8 and 6.7 %), port 0's
split-merge (5.7 %), the table controller (5.5 %) and the host link's receive transaction layer
(3.7 %), spread like the logic itself.

A second route of seed 7's placement with the same settings and a limit of 340 minutes, made from
another output folder, took another course from its first iteration, and had 3,846 overused wires
at iteration 193 after 260 minutes (least 3,684), so more time alone does not finish the route.

5. Checks on the Routes
=======================

``make hold``, ``make crossings``, ``make pll-arc`` and ``make flash-image`` were run on the
committed seed 7 and fail, as each needs a route: the hold and PLL arc checks find no
``routed.json``, the crossing check finds no ``Routing complete`` in the log, and the flash image
stops in ``ecpmulti``, which cannot parse the missing bitstream. No bitstream was made. The netlist
form of the crossing check passes on commit bef647c (CI dry run: 921 cross-clock register inputs,
every one in a listed crossing), and the pack with every port constrained passes.

6. Why the Routes Stall
=======================

The runs below separate the router's timing weights, the netlist and the flow. They were made
beside the release run and are not part of it.

Routes without timing. The placements of seeds 7 and 1, routed again without timing
(``ROUTE_FROM``, ``ROUTE_TMDRIV=0``), stalled as well: their least overuse was 2,116 wires at
iteration 151 and 1,762 at iteration 150, and when they were stopped after 232 minutes
(iterations 204 and 215) they stood at 3,339 and 2,988. With timing, seed 7 kept 1.6 to 1.9 times
the overuse at the same iteration (7,371 against 4,600 at iteration 73, 4,273 against 2,207 at
iteration 150), because router2 weighs present congestion by one minus the square of an arc's
criticality. The timing weights slow the route, but they are not the main cause.

The netlist before the repairs. A clean clone of commit a998462 (the RTL of fa4b95c, the same flow
with its own block RAM site table) was placed and routed with ``make pnr SEED=7`` on the same machine
during the release run. It routed with timing in 39 minutes and 205 iterations and meets every
clock: ``clk_core`` 79.60 MHz, ``clk_link_rx`` 138.81, ``clk_link_tx`` 138.72, ``clk_port_tx``
161.45, ``clk_sdram`` 144.68, the RGMII receive clocks 140.77 to 180.25 and ``clk_ref`` 93.90 MHz.
The two placements of seed 7 compare as follows.

=================================  ================  ================
Figure                             a998462           4186f7b
=================================  ================  ================
Logic cells placed                 60,606 (72.5 %)   62,114 (74.3 %)
Flip-flops                         44,591            46,596
Block RAMs                         166 (79.8 %)      190 (91.3 %)
Placer wire length                 490,206           533,978
``clk_core`` estimate (MHz)        72.26             68.07
``rgmii_rxc[3]`` estimate (MHz)    195.92            101.86
Overused wires, iteration 73       2,227             7,371
Overused wires, iteration 150      26                4,273
Route                              205 iterations    none in 240 min
=================================  ================  ================

Block RAM sites. On a998462 all four RX FIFOs sat in the block RAM row at y 22, the row nearest
the RGMII pins on the top edge. The site table of 4186f7b keeps ports 1 and 2 there, but puts port
0's FIFO in the row at y 46 and port 3's in the row at y 82, 82 rows below its pins (x 85 to 98),
because no row may hold more than one RAM over the average and the upper row had no free site near
the pins for the new RAMs. Port 3's MAC moved with its FIFO (mean cell position x 113, y 19 on
a998462, x 118, y 51 on 4186f7b), which gives the receive clock's low estimate. The overuse of seed
7 rose most in the middle of the die (x 8 to 47, y 40 to 79), where transport cells of ports 2 and
3 grew from 372 and 233 to 617 and 485 among the hub's. A table with each port's RAMs in a band of
columns below its pins (``ebr_rows.py --bands``) does not fit, as each port now has 32 RAMs against
26 sites.

Free block RAM sites. Placing seed 7 with ``EBR_ROWS=0``, the static placer choosing the block RAM
sites itself, gave a wire length of 619,392 and estimates of 60.05 MHz on ``clk_core`` and 70.38
MHz on ``rgmii_rxc[3]``, worse on both, so its route was stopped.

The site table of the 16 KiB FIFOs and the denser placement are the likely causes; which of them
dominates was not separated, and no site plan that keeps each port's FIFO and MAC near its pins was
tried.

7. What Stays Open
==================

The release criterion (the committed seed and one of three others meeting every clock with hold, all
four reported) is not met on commit 4186f7b: no seed routed within the flow's limit, so hold, the
routed crossings, the PLL arc, the flash image and the bitstream of this netlist do not exist. The
placement estimates already miss ``clk_core`` (64.61 to 68.07 MHz), ``clk_link_tx`` (74.00 to
117.87 MHz) and port 3's receive clock (101.86 to 109.81 MHz) on every seed. The routed figures of
the earlier netlist (fa4b95c, ``globals.rst``, and a998462 in section 6) do not carry over to this
one.

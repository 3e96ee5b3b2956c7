##############################################
Release Layout of the Repaired RTL (4186f7b)
##############################################

The image of commit 4186f7b, the RTL that repairs the faults seen at the device's pins, was laid
out once with the flow as committed: a clean clone of the repository, an empty build folder, and
``make pnr-seeds``, which synthesizes the design and places and routes the seeds of ``SEEDS`` side
by side with ``scripts/pnr.sh`` and its defaults (static placer, compact block RAM sites, router2
with timing, rise 0.05, box margin 16). Every one of the four seeds is reported below, and the
figures are nextpnr's, from each run's placement and routing logs. The flow uses no allow-fail or
allow-unconstrained option. The runs shared the machine's 15 cores with the release testbench runs.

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
address instead of a constant. ``placement.png`` shows the placement of seed 7 (MAC red, transport
orange, protection lanes yellow, split and merge green, resolvers blue, context cache violet,
host link pink, table controller cyan, glue grey), before routing.

4. Routing
==========

Router2 ran with timing on all four placements side by side. None had finished when this record was
written, and the session that ran them ended with them, so no route of this netlist exists. The
state of each route at that time is given below.

======  ==================  ===================  ==========
Seed    Least overused      Last iteration       Router2
        (iteration)         (overused)           minutes
======  ==================  ===================  ==========
7       3,909 (137)         137 (3,909)          155
1       3,536 (136)         141 (3,967)          158
3       3,636 (135)         140 (3,869)          159
8       3,785 (145)         145 (3,785)          159
======  ==================  ===================  ==========

The overuse fell quickly at first and then flattened: the least of the four seeds was 3,536 to 3,909
overused wires, at iterations 135 to 145, and after 137 to 145 iterations and 155 to 159 minutes of
router2 it stood at 3,785 to 3,967, where the static placements of commit d56e860, routed without
timing, had come to 1,773 to 2,031 wires at iterations 72 to 77 and routed in 40 to 44 minutes
(``static.rst``, section 2). The congestion of the last heat maps is spread over the die, with no 16
by 16 tile block above 9 % of it, the largest around the hub where the ports' segments meet the
transaction layer (x 16 to 31, y 48 to 63). By net, the overuse of seed 7 at iteration 79 belongs to
the transports of ports 3 and 2 (10.0 and 7.3 %), the two resolvers (6.8 and 6.7 %), port 0's
split-merge (5.7 %), the table controller (5.5 %) and the host link's receive transaction layer (3.7
%), spread like the logic itself. The netlist is larger than that of fa4b95c by 1,158 LUT4, 2,005
flip-flops and 24 block RAMs (91 % of the block RAM sites used), and the new block RAMs moved 52
others, so the routes start from a fuller and changed placement. Which of these slows the router was
not separated.

5. Checks on the Routes
=======================

``make hold``, ``make crossings``, ``make pll-arc``, ``make flash-image`` and the bitstream need a
routed seed and were not run on this netlist. The netlist form of the crossing check passes on
commit bef647c (CI dry run: 921 cross-clock register inputs, every one in a listed crossing), and
the pack with every port constrained passes.

6. What Stays Open
==================

The release criterion (the committed seed and one of three others meeting every clock with hold, all
four reported) is not met on commit 4186f7b: no seed finished routing. The placement estimates
already miss ``clk_core`` (64.61 to 68.07 MHz), ``clk_link_tx`` (74.00 to 117.87 MHz) and port 3's
receive clock (101.86 to 109.81 MHz) on every seed, which routes with timing have raised by up to a
seventh on earlier netlists but which no route has yet shown here. The routed figures of the earlier
netlist (fa4b95c, ``globals.rst``) do not carry over to this one.

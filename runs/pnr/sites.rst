##############################################
Block RAM Sites of the 16 KiB Receive FIFOs
##############################################

The 16 KiB receive FIFOs of commit 4186f7b added six block RAMs to each port's MAC, 190 in all. Its
site table, derived again from the whole design with ``make ebr-extend`` and ``make ebr-compact``,
put port 0's FIFO in the row at y 46 and port 3's in the row at y 82, and none of its four release
seeds routed within the flow's limit (``release.rst``). This record gives the site tables tried
since, the release layouts made with two of them, and where their routes stalled. Every figure is
nextpnr's, from the placement and routing logs of the run named, and every run used the flow of
``scripts/pnr.sh`` with its defaults (static placer, router2 with timing, rise 0.05, box margin
16) unless a setting is named.

1. The Tables
=============

Commit a998462 placed its 166 block RAMs with the compact table, and its seed 7 routed in 39
minutes with every clock met (``release.rst``, section 6). Each table below keeps that table for
every RAM it held and differs only in where the 24 new FIFO RAMs go and what makes room for them.
The row at y 22 is the row nearest the RGMII pins on the top edge.

==========  ========================================================================================
Table       Sites of the 24 new RAMs
==========  ========================================================================================
below       six RAMs in the row at y 46 under each FIFO's two kept RAMs, the RAMs there moved to
            the nearest free sites
pins        the row at y 22 rebuilt in the order of the ports' pins (ports 1, 0, 2, 3), each port's
            MAC RAMs centred on its pins, every displaced RAM moved as a block near its old site
grown       the row at y 22 rebuilt in its old order, each FIFO's new RAMs after its kept pair,
            its 18 split data banks moved to adjacent free sites below (``ebr_rows.py --grow``,
            commit 97bbf19)
grown, hub  as grown, with the split data banks kept out of the row at y 70, whose free sites
row free    lie at the hub (commit 289a2cb, undone by commit 1ec7e4b)
==========  ========================================================================================

2. Seed 7 of the Netlist of 4186f7b
===================================

The four tables were first placed on seed 7 of the netlist of commit 4186f7b, whose placement with
the earlier table is given in ``release.rst`` for comparison. Each route was stopped once its
course was clear.

=================  ==========  =========  ==========  =======================================
Table              Wire        clk_core   rxc[3]      Overused wires at iteration
                   length      (MHz,      (MHz,       10, 30, 50, 73, 100, 150
                               placed)    placed)
=================  ==========  =========  ==========  =======================================
a998462 (166 RAM)  490,206     72.26      195.92      40,841, 13,507, 5,672, 2,227, 392, 26
4186f7b            533,978     68.07      101.86      48,323, 19,503, 11,831, 7,371, 5,294,
                                                      4,273
below              559,504     70.83      145.01      48,989, stopped
pins               532,098     65.75      154.32      45,261, 16,986, 9,137, 5,251, stopped
grown              520,073     71.45      164.74      43,639, 14,696, 7,332, 3,252, 1,627, 551
grown, hub free    537,890     69.39      166.69      46,127, 16,544, stopped
=================  ==========  =========  ==========  =======================================

The grown table used the least wire of the new tables and met every RGMII receive clock at
placement. Its route fell to a least of 280 overused wires at iteration 225 and turned up again, to
1,169 at iteration 412, where it was stopped. Seeds 1 and 3 placed with it used 522,141 and 518,955
of wire and were stopped at iterations 41 and 42 (9,777 and 8,933 overused), as the release run
of the next section had begun.

3. Release Layout of the Grown Table
====================================

Commit 97bbf19 made the grown table the flow's, and ``make pnr-seeds`` was run from a clean clone
of it, with an empty build folder, on the committed seeds 7, 1, 3 and 8. Its RTL is that of commit
c7dc55c, which adds to 4186f7b the session advance after a configuration and whole-frame forwarding
(45,931 LUT4, 4,099 CCU2C, 948 DPR16X4, 46,658 flip-flops, 190 DP16KD).

All four placed, and the placement estimates missed ``clk_core`` on every seed. Every route fell
to a least of 158 to 440 overused wires and then turned up again, to 2,115 to 2,894. The routes
were stopped after 126 to 127 minutes, before the flow's limit of 240 minutes, because each had
risen for 200 to 360 iterations since its least.

=====  ==========  =========  ===========  ===========  ===================  =========================
Seed   Wire        clk_core   clk_link_tx  clk_link_rx  Overused wires,      Least (iteration), last
       length      (MHz,      (MHz,        (MHz,        iteration 73, 150    (iteration)
                   placed)    placed)      placed)
=====  ==========  =========  ===========  ===========  ===================  =========================
7      514,013     68.07      118.09       116.36       3,652, 555           162 (312), 2,894 (554)
1      522,735     67.70      140.15       128.90       4,364, 908           321 (239), 2,883 (456)
3      517,956     68.18      108.78       120.11       3,552, 727           440 (187), 2,385 (433)
8      517,628     69.15      147.49       114.26       3,194, 454           158 (192), 2,852 (527)
=====  ==========  =========  ===========  ===========  ===================  =========================

``clk_port_tx``, ``clk_sdram``, ``clk_ref`` and the RGMII receive clocks passed at placement on
every seed, but for port 1's receive clock on seed 8 (120.02 MHz). No seed has a route, so no hold, routed crossing, PLL arc,
flash image or bitstream exists of this layout.

4. Where the Routes Stalled
===========================

At the stall every overused wire of the grown table's routes lay in the hub, x 16 to 47 and y 32
to 95, where the transaction layer meets the ports' segment stages. In iterations 300 to 389 of
seed 7 of 4186f7b's netlist, the nets with the most overuse belonged to the transaction layer's
receive side (9.3 %), port 0's split-merge (8.8 %), the segment bus into the link (8.0 %), resolver
0 (7.3 %), port 1's transport (6.5 %) and the transaction layer's transmit side (5.9 %). Against the
placement of a998462, the box x 16 to 47, y 48 to 79 held about as many cells (10,392 against
10,446), but port 0's split-merge had 839 of them instead of 212 and port 1's 585 instead of 334,
because the grown table had put their split data banks on the free sites of the row at y 70, x 4
to 28, which the table of a998462 left empty. The table of commit 289a2cb therefore keeps the
split data banks out of that row.

5. Release Layout of the Hub Row Left Free
==========================================

Commit 289a2cb kept the split data banks out of the row at y 70, and ``make pnr-seeds`` was run
from a clean clone of it, with an empty build folder, on the same seeds and RTL.

=====  ==========  =========  ===========  ===========  ===================  =========================
Seed   Wire        clk_core   clk_link_tx  clk_link_rx  Overused wires,      Least (iteration), last
       length      (MHz,      (MHz,        (MHz,        iteration 73, 100    (iteration)
                   placed)    placed)      placed)
=====  ==========  =========  ===========  ===========  ===================  =========================
7      535,198     67.95      117.88       122.43       4,951, 2,165         367 (216), 861 (308)
1      535,269     67.30      155.67       102.61       4,966, 2,669         501 (233), 1,178 (289)
3      535,227     65.67      104.73       119.32       5,155, 2,737         611 (205), 1,236 (311)
8      535,785     66.60      120.92       118.32       4,905, 2,441         404 (248), 1,247 (355)
=====  ==========  =========  ===========  ===========  ===================  =========================

The banks on the free sites of the rows at y 46 and y 82 lie apart from their memories' other
RAMs, and the placements used 2 to 4 % more wire than with the grown table. The routes were
behind the grown table's at every iteration (at iteration 73, 4,905 to 5,155 overused wires against 3,194 to
4,364), and their overuse spread beyond the hub to x 80 to 111 as well. Every route fell to a
least of 367 to 611 wires and turned up again, as with the grown table, and the routes were
stopped after 94 to 98 minutes, each having risen for 56 to 107 iterations since its least.

6. A Slower Rise of the Present-Congestion Weight
=================================================

Every route of both layouts fell to a least of a few hundred wires and turned up again. On the
netlists of ``compact.rst`` that pattern had gone with a slower rise of router2's present-congestion
weight: with 0.25 every curve turned up at a few hundred, 0.1 routed one seed and 0.05 three.
Commit 1ec7e4b therefore sets the rise to 0.025 and goes back to the grown table. Its
``make pnr-seeds`` was run from a clean clone, with the synthesis stage of the grown table's run,
whose inputs are the same file for file, and its four placements are those of section 3, file for
file. A route of seed 7's placement with the slower rise, started before the commit from the
grown table's run (``ROUTE_FROM``), gives the course that the release route follows.

The route of seed 7's placement with the slower rise fell below its predecessor's least at
iteration 247 (112 wires) and routed at iteration 505, after 124 minutes on a machine shared with
other routes and the testbench runs. It meets every clock but port 2's receive clock, and
hold, the routed crossings, the PLL arc and the flash image pass on it, and its bitstream packs.

=========================  ===========  =========
Clock                      MHz, routed  Target
=========================  ===========  =========
``clk_core``               76.57        75
``clk_link_rx``            140.00       125
``clk_link_tx``            149.81       125
``clk_port_tx``            143.08       125
``clk_sdram``              137.84       100
``rgmii_rxc[0]``           148.06       125
``rgmii_rxc[1]``           129.65       125
``rgmii_rxc[2]``           122.14       125 (FAIL)
``rgmii_rxc[3]``           132.31       125
``clk_ref``                88.39        25
=========================  ===========  =========

``make hold`` passes with a worst ``clk_core`` slack of 0.010 ns (the assumed primary clock skew of
0.30 ns included), ``make crossings`` passes on 936 cross-clock endpoints, and ``make pll-arc`` and
``make flash-image`` pass. The worst path of ``rgmii_rxc[2]`` (8.19 ns, 2.12 ns of it in eight
LUTs) runs from the held station address of the MAC through the byte multiplexer, the byte compare
and the frame-byte enable into ``station_address``, all within tiles x 91 and 92 at the top edge.
``placement.png`` shows this route's placement (MAC red, transport orange, protection lanes yellow,
split and merge green, resolvers blue, context cache violet, host link pink, table controller cyan,
glue grey).

Seeds 7 and 8 of the release run of commit 1ec7e4b routed, in 536 and 750 iterations, and each meets
every clock but one RGMII receive clock. Hold, the routed crossings, the PLL arc and the flash image
pass on both, and both bitstreams pack. Seed 7's route took another course than the route of its
placement above, and missed port 1's receive clock instead of port 2's. Seeds 1 and 3 were still
routing when this record was written.

=========================  ============  ============
Clock (MHz, routed)        Seed 7        Seed 8
=========================  ============  ============
``clk_core``               75.57         79.58
``clk_link_rx``            129.48        133.89
``clk_link_tx``            145.07        149.39
``clk_port_tx``            145.24        143.14
``clk_sdram``              130.41        123.47
``rgmii_rxc[0]``           146.43        133.33
``rgmii_rxc[1]``           113.86 FAIL   128.02
``rgmii_rxc[2]``           133.39        124.86 FAIL
``rgmii_rxc[3]``           141.70        134.48
``clk_ref``                87.53         79.59
Worst clk_core hold slack  0.010 ns      0.060 ns
=========================  ============  ============

7. Station Address Stage
========================

Every RGMII miss of these routes ended at the flags of the MAC's header fields, where each received
address byte is compared with the PAUSE address and with a byte of the held station address that a
multiplexer chooses: 8.19 ns in eight LUTs on the route of seed 7's placement above, 8.01 ns on seed
8 and 8.78 ns in seven LUTs on seed 7 of the release run. Commit 04ed22e loads the address byte for
the next frame byte when the position before it is seen, so the compare starts from a flip-flop. The
MAC unit suites, ``pause_own_address`` and the long set pass on it, and ``pause_own_address`` fails
when the stage loads the wrong byte. ``make pnr-seeds`` was run from a clean clone of commit 04ed22e
with the flow of commit 1ec7e4b.

All four placed, with ``clk_core`` estimates of 62.86 to 69.36 MHz. Seeds 8, 3 and 1 routed, in 706,
698 and 848 iterations. Every RGMII receive clock of seeds 8 and 1 passes, the worst at 134.30 MHz,
but seed 8 misses ``clk_link_rx``, seed 1 misses ``clk_core`` (71.51 MHz, every other clock met,
hold passing) and seed 3 misses ``clk_core``, port 0's receive clock and hold. Seed 7 stood at 622
overused wires at iteration 558, its least 238 at iteration 323, when this record was written.

=========================  ============  ============
Clock (MHz, routed)        Seed 8        Seed 3
=========================  ============  ============
``clk_core``               76.44         70.50 FAIL
``clk_link_rx``            110.93 FAIL   136.65
``clk_link_tx``            160.21        130.16
``clk_port_tx``            139.61        141.82
``clk_sdram``              131.39        127.36
``rgmii_rxc[0]``           135.17        107.98 FAIL
``rgmii_rxc[1]``           148.83        129.58
``rgmii_rxc[2]``           135.98        143.29
``rgmii_rxc[3]``           150.92        138.33
``clk_ref``                99.59         77.83
Worst clk_core hold slack  0.010 ns      -0.036 ns
                                         (16 FAIL)
=========================  ============  ============

The routed crossings, the PLL arc and the flash image pass on both. The misses are long routes, not
logic depth: ``clk_link_rx`` on seed 8 starts at a flip-flop of the receive PHY placed at x 84, 54
columns from the rest of the PHY (3.12 ns of its 9.02 ns), port 0's receive clock on seed 3 takes
7.76 ns of routing from the RGMII control input to the header flags' enable, and ``clk_core`` on
seed 3 takes 12.48 ns of routing from the flash access to the register decoder.

8. What Stays Open
==================

The release criterion is not met. Six routes of the two netlists with the slower rise finished, and
each misses at least one clock: on the RTL of commit c7dc55c seed 7 by port 1's receive clock
(113.86 MHz) and seed 8 by port 2's (124.86 MHz), on the RTL of commit 04ed22e seed 8 by
``clk_link_rx`` (110.93 MHz), seed 3 by ``clk_core`` (70.50 MHz), port 0's receive clock and hold,
and seed 1 by ``clk_core`` (71.51 MHz). The nearest is seed 8 of commit 1ec7e4b, 0.14 MHz short on
one clock. The station address stage removed the RGMII misses of the header compare on seeds 8 and
1, but every route of this netlist keeps some long net that the router cannot shorten, because the
hub is full: the slower rise lets the routes finish, at the cost of detours. The hub's congestion
was traced to the nets of the transaction layer, the segment buses and the split-merge units, and
the share that the block RAM sites, the denser logic and the router's settings each take was not
separated. Rises other than 0.05 and 0.025, other router settings and other placers were not tried
on this netlist. Routes of one placement do not repeat from one output folder to another, so the
route of seed 7's placement made before commit 1ec7e4b and the release route of seed 7 differ. Hold
on every route rests on the assumed primary clock skew (README, known issues, item 19).

The layout of commit 5bb085c, with the repair of finished routes and four RTL stages on the worst
paths of these routes, meets every clock with hold on all four seeds (``repair.rst``).

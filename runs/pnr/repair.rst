########################################
Timing Repair of Finished Routes
########################################

Every route of commit 04ed22e that finished met all but one or two clocks, and each miss was a
long route at a congested part of the die rather than deep logic (``sites.rst``, section 7).
router2 stops as soon as no wire is overused, so a net that took a detour while the die was
crowded keeps it. This record gives the repair that the flow now applies to such a route, its
trial on the routes of commit 04ed22e, and the RTL stages that went into the same layout. Every
figure is nextpnr's, from the report of the run named.

1. The Repair
=============

``scripts/pnr_repair.py`` takes the finished route of a seed, frees the routes of the nets on the
worst path of every clock that misses its target, and routes the design again with router1,
timing-driven, from the remaining routes (``scripts/route_settings.py`` with ``REROUTE_NETS``;
the global nets are laid again by the global router). router1 routes the freed arcs first and
rips up whatever stands in their way, so the routes around the critical ones move as well. A pass
is kept only when it routes and lowers the sum of the periods by which the failing clocks miss;
at most three passes run, each within 45 minutes. ``scripts/pnr.sh`` runs it after router2
whenever the route finished, and ``scripts/pnr_summary.py`` takes each clock's verdict from the
last kept timing report.

The repair stops with an error on a run folder without a routed design and on a report without
its clock section, and the summary still fails on an error line other than a clock verdict and on
a global net that one of the routes left to general routing. Each of these was tried once on a
doctored copy of a run folder and failed as intended.

2. Trial on the Routes of Commit 04ed22e
========================================

The three finished release routes of commit 04ed22e (``sites.rst``, section 7) were repaired from
copies of their run folders. Seeds 1 and 3 took their first pass by hand with ``ROUTE_FROM``,
``REROUTE_NETS`` and ``ROUTER=router1``, seed 3 a second the same way, and seed 8 ran
``scripts/pnr_repair.py`` itself (three passes, 15 minutes in all).

=========================  ============  ============  ============  ============  ===========  ===========
Clock (MHz)                Seed 1        Seed 1,       Seed 3        Seed 3,       Seed 8       Seed 8,
                           router2       1 pass        router2       2 passes      router2      3 passes
=========================  ============  ============  ============  ============  ===========  ===========
``clk_core``               71.51 FAIL    82.53         70.50 FAIL    85.93         76.44        80.51
``clk_link_rx``            137.06        137.06        136.65        139.88        110.93 FAIL  125.57
``clk_link_tx``            131.10        131.10        130.16        135.67        160.21       160.21
``clk_port_tx``            138.06        138.06        141.82        141.82        139.61       139.61
``clk_sdram``              126.89        126.89        127.36        127.36        131.39       131.39
``rgmii_rxc[0]``           134.30        134.25        107.98 FAIL   130.75        135.17       147.86
``rgmii_rxc[1]``           140.43        140.43        129.58        129.58        148.83       148.83
``rgmii_rxc[2]``           134.72        134.72        143.29        143.29        135.98       135.98
``rgmii_rxc[3]``           155.16        155.16        138.33        138.33        150.92       159.95
=========================  ============  ============  ============  ============  ===========  ===========

The first pass on seeds 1 and 3 freed 8 and 14 nets, and router1 rerouted about 130,000 arcs in
14.5 minutes before the route was legal again. On seed 8 each pass freed four to six nets of the
receive PHY's deskew control, and router1 finished in seconds. Every repaired route meets every
clock. ``make hold`` passes on the repaired seeds 1, 3 and 8 (worst ``clk_core`` slack 0.058,
0.010 and 0.010 ns), where the router2 route of seed 3 had failed it (16 endpoints, -0.036 ns). The routed crossings,
the PLL arc and the flash image were not run on these copies.

3. RTL Stages in the Same Layout
================================

The worst paths of the routes of commit 04ed22e, read with ``make routed-paths`` on seed 1 (60
paths a clock), gave the stages below. They move no outcome at the ports, and each carries a
simulation assertion against the form it replaces (runs/verification).

===============================  ===========================================================
Stage                            Paths it shortens
===============================  ===========================================================
Last-word accept of the payload  ``clk_core`` on seed 1 (13.99 ns): ``is_cpl`` through the
state, from the payload stream   output multiplexers of ``tlp_last`` into the state decisions
Copy of the source register for  ``clk_core`` on seed 8 (13.08 ns): ``source`` (212 loads)
the segment's control fields     through ``next_kind``
Registered ring full flags       second to eighth worst ``clk_core`` paths of seed 1 (12.24
                                 to 12.94 ns): ring size, mask, pointer sum and full compare
                                 into the grant stage's value enable
Header field bytes matched at    worst path of every RGMII receive clock on seeds 1, 3 and 8
capture in the MAC               (6.44 to 9.26 ns, seven or eight LUTs)
===============================  ===========================================================

Lane copies of the receive PHY's deskew controls were tried for the miss of seed 8
(``clk_link_rx``, a deskew control flip-flop placed 54 columns from the lanes) and withdrawn
before any route. In the placements of commit 10ae735, copies of ``all_ready`` carried the sum of
every lane's level across the PHY in one cycle (``clk_link_rx`` estimates 102.61, 99.00 and 104.90
MHz on seeds 7, 1 and 8, against 114.32, 116.36 and 91.34 MHz for commit 04ed22e). With
``all_ready`` single again (commit a50ef55), the copies of ``lockstep`` carried the next-state
logic of the training state machine, placed at x 82 to 86, to lanes at x 31 to 44 (estimates
97.63 MHz on seed 7 and 104.90 MHz on seed 1). The single registers of commit 04ed22e can sit
between the two, and its one miss on this path was mended by the repair, so commit 5bb085c keeps
them. Both placements were stopped before routing.

4. Release Layout of Commit 5bb085c
===================================

``make pnr-seeds`` was run from a clean clone of commit 5bb085c, whose flow is that of commit
10ae735 (router2 with the rise of 0.025, then the repair), on the committed seeds 7, 1, 3 and 8.
It took 131 minutes from synthesis to the last summary on a machine shared with the long
testbench runs. The placements estimate ``clk_core`` at 70.45 to 73.00 MHz, against 62.86 to 69.36
MHz for commit 04ed22e. Every route finished, in 434 to 707 router2 iterations (94 to 114
minutes), and every seed meets every clock.

=========================  ============  ============  ============  ============
Clock (MHz, routed)        Seed 7        Seed 1        Seed 3        Seed 8
=========================  ============  ============  ============  ============
``clk_core``               76.94         82.63         84.05         75.26
``clk_link_rx``            131.30        153.16        136.44        125.80
``clk_link_tx``            129.47        152.91        153.89        150.74
``clk_port_tx``            140.27        148.24        146.86        151.06
``clk_sdram``              120.98        121.91        139.53        135.70
``rgmii_rxc[0]``           131.75        155.52        140.17        137.23
``rgmii_rxc[1]``           142.43        157.80        139.59        137.99
``rgmii_rxc[2]``           147.47        180.96        172.65        148.48
``rgmii_rxc[3]``           153.92        172.18        162.15        170.82
``clk_ref``                100.19        118.43        116.88        94.74
Repair passes kept         1             1             1             none
Worst ``clk_core`` hold    0.010 ns      0.010 ns      0.010 ns      0.060 ns
=========================  ============  ============  ============  ============

The routes of router2 alone missed ``clk_link_rx`` on seed 7 (101.32 MHz) and seed 1 (119.63
MHz), and ``clk_core`` (73.21 MHz) with ports 0 and 1's receive clocks (124.30 and 123.78 MHz) on
seed 3. Seed 8 met every clock without a repair. The repair logs read::

    pnr_repair: route of build/pnr/seed7: $glbnet$u_hostlink.clk_link_rx 101.32 MHz
    pnr_repair: pass 1 (router1 on 4 nets): every clock met; negative slack 1.870 ns -> 0.000 ns
    pnr_repair: route of build/pnr/seed3: $glbnet$clk_core 73.21 MHz, $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN 124.30 MHz, $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN 123.78 MHz
    pnr_repair: pass 1 (router1 on 14 nets): every clock met; negative slack 0.451 ns -> 0.000 ns

On seed 7 router1 routed 109 arcs in 10 s. The miss was the receive PHY's deskew control path
of commit 04ed22e again: a control flip-flop at x 81 drives ``column_pop`` at x 31 (5.11 ns of
routing, 9.87 ns in all). In the repaired route the worst ``clk_link_rx`` path is another one,
7.62 ns into the receive report FIFO. On seeds 1 and 3 router1 ran for 11 to 12 minutes.

``make hold``, ``make crossings`` (936 cross-clock endpoints, 34 clock pairs), ``make pll-arc``
and ``make flash-image`` were run on all four seeds in the same clone and pass, and all four
bitstreams pack. Hold rests on the assumed primary clock skew of 0.30 ns (README, known issues,
item 19). ``placement.png`` shows seed 7's routed placement (MAC red, transport orange, protection
lanes yellow, split and merge green, resolvers blue, context cache violet, host link pink, table
controller cyan, glue grey).

5. What Stays Open
==================

The margins are small. Seed 8 meets ``clk_core`` by 0.26 MHz and ``clk_link_rx`` by 0.80 MHz,
and every worst ``clk_core`` hold slack but seed 8's is 0.010 ns under the assumed skew. Seed 7
meets ``clk_link_rx`` only after the repair, and its deskew control register lies 50 columns from
the lanes it steers. Routes of one placement do not repeat from one output folder to another, so a
rerun of the same commit can give other figures. The repair was tried on finished routes only; a
route that router2 does not finish within the flow's limit is not repaired.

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

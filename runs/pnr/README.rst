##############################
Full-Size Place and Route Runs
##############################

Every full-size run places and routes the whole design on the LFE5U-85F, CABGA554, speed grade 7,
with the committed LPF, ``--router router2`` and no allow-fail or allow-unconstrained option
(``scripts/pnr.sh``). Since ``rows.rst``, placement and routing are two nextpnr calls. Each seed
ends after a wall-clock limit, writes a summary with the router's overuse per iteration and the
congestion per 16 by 16 tile block from router2's heat maps, and, before routing starts, the worst
paths of each clock at placement (``scripts/placed_paths.py``), because nextpnr 0.11.1 reports its
own critical paths only after a finished route. Seed 3 of commit 1fbda06 (``routed.rst``), seed 9
of commit c7d7e15 with the compact block RAM sites and a slower router weight rise
(``compact.rst``) and seed 4 of merge 2ba1004, without and with timing (``routes.rst``), have
routed. No placement of commits fdf111b, 32b4641 and a50990c has routed. Without the block RAMs'
collision bypass (commit d56e860), every placement of d56e860 and 74afb31 that was left to run routed but one
(``static.rst``). With the resets on primary clock networks and the unit cuts
(``globals.rst``) every placement routed, and run l7t of commit fa4b95c, the placement of seed
7 routed with timing, meets every clock with hold (``clk_core`` 80.06 MHz), and so do seeds 1, 3
and 8 (runs l1t, l3t and l8t), the three others of the release runs. The layout of the repaired
RTL, commit 4186f7b, did not route on any of the committed seeds within the flow's limit
(``release.rst``). Site tables that keep the earlier sites and grow each FIFO in place, and a
slower rise of router2's present-congestion weight, are compared in ``sites.rst``. With a repair
of each finished route by router1 from its own routes and four RTL stages on the worst paths
(``repair.rst``), the layout of commit 5bb085c meets every clock with hold on all four committed
seeds.

Runs
====

The runs are given below, oldest first. Each record gives the cause, the fix that followed, the
figures and what went unchecked.

==================  ==========  ======================  ==============  =====================
Record              Commit      Placer, seeds           clk_core (MHz)  Routing
==================  ==========  ======================  ==============  =====================
``first.rst``       2c20584     static, 3 seeds         41.35           6,500 to 12,000
                                                                        overused, stopped
``baseline.rst``    e984f3a     static, 4 seeds         41.36-44.33     176 overused at best
                                                                        (seed 4), time limit
``floorplan.rst``   d952a75     heap with regions,      46.77           19,588 overused at
                                one seed                                iteration 21, stopped
``pipelined.rst``   fe37aaf     static 3, floorplan 1   39.66-50.76     25,945 overused at
                                                                        best, stopped
``final.rst``       14e9e9f     static 2, floorplan 2   41.94-45.29     above 50,000, stopped
``rows.rst``        f2aa3e1,    static, heap, with and  31.87-49.45     26,360 overused at
                    2f6ba48     without fixed block                     best, stopped
                                RAM rows, 8 placements
``routed.rst``      164296d to  static 2, heap 11       39.43-53.31     seed 3 of 1fbda06
                    1fbda06                                             routed, clk_core
                                                                        45.23 MHz routed
``copies.rst``      aa1644f to  heap 45, with bands 7,  40.50-65.65     1,049 overused at
                    3ea7ca3     regions 2                               best, stopped
``transmit.rst``    87a1f66 to  heap 16, static 2       52.6-68.6       1,710 overused at
                    9736f39                                             best, stopped
``entries.rst``     c7d7e15     heap 8, hub region 3,   52.3-65.2       3,185 overused at
                                block RAM bands 3                       best, stopped
``compact.rst``     c7d7e15,    heap 28 with compact    60.2-68.7       seed 9 routed,
                    0b37365     block RAM sites                         clk_core 47.07 MHz
                                                                        routed
``launch.rst``      6946078,    heap 16, PHY regions 6  61.2-70.4       seed 9 of 6946078
                    ce7dd9b                                             routed at 42.10 MHz;
                                                                        ce7dd9b 236 overused
                                                                        at best, stopped
``cuts.rst``        ce7dd9b,    heap 7 (4209abe),       61.5-77.2       24 overused at best
                    4209abe,    heap 4 (2ba1004)                        (4209abe seed 3),
                    2ba1004                                             317 on 2ba1004,
                                                                        stopped
``routes.rst``      2ba1004,    heap 21, sparse 4,      64.5-77.8       seed 4 of 2ba1004
                    fdf111b,    receive side held 9                     routed, clk_core
                    32b4641,    (fdf111b), 8 (32b4641)                  56.31 MHz, timing;
                    a50990c     and 6 (a50990c), heap                   a50990c 672
                                9 (a50990c)                             overused at best,
                                                                        stopped
``static.rst``      a50990c,    heap 7 with bands,      60.7-72.1       every placement of
                    d56e860,    static 25, heap 2,                      d56e860 and 74afb31
                    74afb31     receive side held 2                     left to run routed
                                                                        but one (20 of 21),
                                                                        clk_core 65.46 MHz
                                                                        routed (nr2)
``globals.rst``     d5186ff,    static 24               62.9-75.2       all 24 routed; l7t
                    e330ebc,                                            (with timing) meets
                    2d0cb6e,                                            every clock,
                    fa4b95c                                             clk_core 80.06 MHz
``release.rst``     4186f7b     static 4, committed     64.6-68.1       none routed in the
                                seeds; a998462 seed 7                   240-minute limit;
                                                                        a998462 seed 7
                                                                        routed, 79.60 MHz
``sites.rst``       97bbf19,    static, 5 site tables   62.9-71.7       rise 0.05 stalled at
                    289a2cb,    on seed 7; 4 layouts                    158 to 611 overused;
                    1ec7e4b,    of 4 seeds                              rise 0.025: six 
                    04ed22e                                             routes, each missing
                                                                        one clock or more
                                                                        (seed 8 of c7dc55c:
                                                                        rgmii_rxc[2] 124.86
                                                                        MHz)
``repair.rst``      04ed22e,    static, committed       70.5-73.0       all four routed and
                    10ae735,    seeds, router1 repair                   meet every clock
                    a50ef55,    of finished routes                      with hold (5bb085c,
                    5bb085c                                             clk_core 75.26 to
                                                                        84.05 MHz routed)
==================  ==========  ======================  ==============  =====================

The ``clk_core`` figures are nextpnr's placement estimates against the target of 75 MHz.

Attempts on clk_core
====================

Three different attempts on ``clk_core`` were made after the baseline, each from the paths of the
run before it. None closed the clock, and the best figure stayed 50.76 MHz at placement (commit
fe37aaf, seed 3). The later records (``routed.rst``, ``copies.rst``, ``transmit.rst``) take
handshakes off the enables of wide registers and register decisions a cycle ahead. Seed 3 of commit
1fbda06 routed at 54.81 MHz, and four placements of merge 9736f39 are estimated at 64.3 to 68.6 MHz.
Seed 9 of commit c7d7e15 routed without timing at 47.07 MHz (``compact.rst``), and seed 4 of merge
2ba1004 with timing at 56.31 MHz, limited by one reset net shared by stages at both ends of the die
(``routes.rst``). Sending completion
entries as three narrower segments (``entries.rst``) left the routing curves as they were, holding
the transaction layer at the middle of the ports' banks moved the congestion with it and used 12 %
more wire, and the block RAM bands routed more slowly than the rows on this netlist too.

1. Registering every unit boundary, a pipelined register bus and a reset tree per unit
   (``pipelined.rst``). The paths between units got a register, but the placer put it at one end.
2. A floorplan with the ports under their banks and the link and table controller by theirs
   (``floorplan.rst``). It met every port clock at placement, not ``clk_core``, and the router
   did worse.
3. A second stage beside each port for the two interfaces that crossed the die, and the link
   FIFOs by the receive PHY (``final.rst``). The next paths were as long.

The limit is routing across a full die: every worst path is 75 to 90 % routing, and the design uses
61,775 to 63,704 of 83,640 logic cells.

######################################################
Full-Size Place and Route, Port-Side Stages of 14e9e9f
######################################################

Commit 14e9e9f adds a second skid stage beside each port for the resolver answers and the link
segments, and the floorplan moves the link's dual-clock FIFOs by the receive PHY, the link core
between the banks and the table controller into the SDRAM corner. Synthesis gives 47,979 LUT4,
4,450 CCU2C, 736 DPR16X4, 53,890 FF and 162 DP16KD. Seeds 1 and 2 ran with the static placer,
seeds 3 and 4 with the floorplan and the heap placer, all with router2 and no allow-fail or
allow-unconstrained option. The run failed. No seed routed, and ``clk_core``, ``clk_link_rx``,
``clk_link_tx`` and ``clk_port_tx`` miss their targets at placement on every seed. The placement
of seed 4 was shown in ``placement.png``, which now holds that of ``rows.rst``.

Clocks at placement
===================

The figures below are nextpnr's placement estimates.

=====================  ======  ======  ======  ======  ======
Clock                  Target  Seed 1  Seed 2  Seed 3  Seed 4
=====================  ======  ======  ======  ======  ======
``clk_core``           75      41.94   42.83   45.29   45.00
``clk_port_tx``        125     91.94   107.24  113.28  106.43
``rgmii_rxc[0]``       125     83.13   99.59   141.00  88.59
``rgmii_rxc[1]``       125     83.13   77.60   116.18  106.79
``rgmii_rxc[2]``       125     104.00  116.18  134.79  132.26
``rgmii_rxc[3]``       125     112.78  114.98  107.99  107.17
``clk_link_tx``        125     84.90   89.77   96.81   113.13
``clk_link_rx``        125     60.64   59.20   59.45   62.35
``clk_sdram``          100     150.90  131.22  101.08  106.43
``clk_ref``            25      69.61   66.02   98.36   89.03
=====================  ======  ======  ======  ======  ======

Worst paths
===========

The second stages took the resolver answers and link segments off the top of the list, and
``clk_core`` did not improve, because the next paths were as long. The worst paths of seeds 2 and
4 are given below. Every one is 75 to 90 % routing.

=====  ===========  ========  =======  ==========================================================
Seed   Clock        Path      Routing  From, to
=====  ===========  ========  =======  ==========================================================
2      clk_core     23.70 ns  21.02    host link transmit grant (``u_hostlink.u_tl_tx``) into the
                                       link-side segment stage of port 0
2      clk_core     21.59 ns  19.74    inside ``g_port[1].u_gmac``, spread by the static placer
4      clk_core     22.58 ns  20.31    port 3's queue state RAM (``u_xport.u_queue``) through the
                                       segment and answer handshakes back into the transport
4      clk_core     20.80 ns  18.32    port 1 builder to split and merge and back, inside the
                                       port's region
4      clk_core     20.11 ns  18.46    failed-I/O stage (``g_link_port[0].u_failed_io``) reset
                                       copy into the host link
4      clk_link_rx  16.21 ns  14.77    link receive reset flip-flop to the receive FIFO's enables
4      clk_link_tx  8.84 ns   8.02     link transmit reset flip-flop to a synchronizer's reset
=====  ===========  ========  =======  ==========================================================

Routing
=======

The runs were stopped after 4 to 9 router iterations, when the overuse had stopped falling, so no
figure of the routed design exists. The figures are given below. No 16 by 16 tile block held more
than 8 % of the overuse in the heat maps of the last iteration, and the largest shares sat under
ports 0 and 1 (static) and in the link core's region left of the middle (floorplan).

=====  ==========  ==========  ===========  ======================================
Seed   Iterations  First       Least        Worst block (share)
=====  ==========  ==========  ===========  ======================================
1      9           109,693     50,665 (6)   x 32-47, y 16-31 (6.7 %)
2      7           112,369     55,066 (5)   x 16-31, y 48-63 (6.0 %)
3      4           121,726     73,964 (4)   x 32-47, y 64-79 (7.8 %)
4      5           121,522     73,428 (4)   x 32-47, y 64-79 (7.9 %)
=====  ==========  ==========  ===========  ======================================

What was not measured
=====================

Without a routed design there is no routed timing, no hold figure, no routed crossing bound
(``make crossings``), no bitstream and no release flash image of this design. The flow steps that
use them are shown on small designs only: ``make flow-selftest`` routes a PLL reference design,
traces its reference path and builds and checks a flash image from its bitstream, and ``make
crossings-test`` checks a routed two-clock design.

Cause
=====

Every worst path is routing across a die that is full: 63,704 of 83,640 logic cells (76 %) and
53,836 flip-flops (64 %). The registered boundaries moved the long wires but did not shorten
them, because a unit's handshake ends in enables that fan out over the unit, and the die holds no
room to place the units closer. Closing ``clk_core`` needs fewer cells in the port path and the host
link, replicated registers for every wide fanout, and reset nets on the global network, which the
run records list as the next steps.

############################################################
Full-Size Place and Route, Fewer Flip-Flops and First Route
############################################################

The runs of ``rows.rst`` ended at 24,568 to 28,456 overused wires on the netlist of commit
2f6ba48. The records before it show the overuse rising with the flip-flop count: the baseline
(41,762 flip-flops) came down to 176 overused wires, the registered unit boundaries (49,814) to
25,945, and the second stages beside the ports (53,890) stayed above 50,000. The second stages had
not raised ``clk_core`` (``final.rst``). This record removes flip-flops that are implementation
rather than function and widens the router's search, after which seed 3 of commit 1fbda06 routed.
It is the first full-size route of the design. Routed again with timing-driven routing, the same
placement gives clk_core 54.81 MHz, but four clocks still miss their targets, so the run fails.

Netlist Changes
===============

Each change below kept every function. The long mode of the top-level testbench passes on each,
rate runs included (runs/rates). The cell counts from ``make synth`` are given below.

=======  ===========================================  ======  =====  =======  ======  ======
Commit   Change                                       LUT4    CCU2C  DPR16X4  FF      DP16KD
=======  ===========================================  ======  =====  =======  ======  ======
2f6ba48  netlist of ``rows.rst``                      47,912  4,452  736      54,004  162
164296d  second stages beside the ports removed,      46,211  4,453  736      50,764  162
         link segment stage of one entry
422d46c  MAC counters in one block RAM per port       45,699  3,970  736      49,859  166
a82ed32  staging copies of the transport in           43,665  3,999  940      44,883  166
         distributed RAM or removed
1fbda06  abort context kept by the transport queue    43,610  3,996  940      44,947  166
=======  ===========================================  ======  =====  =======  ======  ======

A port sends a few segments per frame, so the link segment stage of 225 bits passes one segment
every second cycle. The MAC counters are updated in turn by a read-modify-write sequencer, and a
register read takes both halves of a 64-bit counter from one update. The transport read its lane
settings, slot fields and frame outcomes from registers that copied values it already held, and
now reads them from small distributed RAMs. The four new block RAMs were added beside their MACs
with the other sites kept (``scripts/ebr_rows.py --extend``), because sites drawn again from a new
placement left three heap placements at 20,303 to 24,268 overused wires.

Flow Changes
============

Router2's heat maps put the remaining overuse in the transport regions, and the curves fell to a
least and then grew again. The flow now uses the heap placer, a present-congestion weight rising by
0.25 per iteration, and a box margin of 8 tiles instead of 3 around each net (``scripts/pnr.sh``),
so that two nets that trade one wire can leave their boxes. Each setting was compared on one
netlist, as given below.

=====================  =====================================  ================  ===============
Setting                Runs                                   Least before      Least after
=====================  =====================================  ================  ===============
heap placer            r1s1, r1s2 against r1h3 (164296d)      12,796, 13,720    8,828
weight rise 0.25       r1h3 against r1h3q (same placement)    8,828             7,641
box margin 8           r3h1 against r3h1b (same placement)    9,217             7,185
=====================  =====================================  ================  ===============

The heap placer's density option (``--placer-heap-beta``) has no effect in nextpnr-ecp5 0.11.1.
Seeds 2 and 4 placed at 0.8 (r7h2, r7h4) gave exactly the placements of r5h2 and r5h4 at the
default of 0.9, with the same wire length (535,852 and 532,765) and the same router curve, so the
option was taken out of the flow again. The routed seed 3 (r6h3, placed with the option) and the
unrouted seeds differ by the seed alone, and run hb6 of ``rows.rst`` was a heap placement of
another seed, not one of lower density.

Runs
====

Every run used router2 without an allow-fail or allow-unconstrained option, with the block RAM
sites of ``constraints/ebr_rows.csv``, and without timing-driven routing unless the text says so. The figures
are router2's overused wires and nextpnr's ``clk_core`` estimate at placement.

=======  =======  ============  ==========  ==========  ================  ==========
Run      Netlist  Placer        Router2     Iteration   Least             clk_core
                                            10          (iteration)       (MHz)
=======  =======  ============  ==========  ==========  ================  ==========
r1s1     164296d  static        0.5, 3      20,704      13,720 (26)       39.43
r1s2     164296d  static        0.5, 3      20,398      12,796 (27)       41.40
r1h3     164296d  heap          0.5, 3      20,158      8,828 (32)        49.05
r1h3q    164296d  r1h3          0.25, 3     27,624      7,641 (54)        49.05
r3h1     422d46c  heap          0.25, 3     27,951      9,217 (47)        53.31
r3h1b    422d46c  r3h1          0.25, 8     26,933      7,185 (59)        53.31
r3h3     422d46c  heap          0.25, 3     27,567      8,390 (49)        52.15
r4h1     a82ed32  heap          0.25, 8     21,851      28 (126)          46.51
r4h3     a82ed32  heap          0.25, 8     22,617      1,144 (79)        44.60
r5h2     1fbda06  heap          0.25, 8     23,531      1,053 (71)        44.72
r5h4     1fbda06  heap          0.25, 8     22,352      337 (77)          49.42
r6h1     1fbda06  heap          0.25, 8     24,431      4,019 (57)        50.49
r6h3     1fbda06  heap          0.25, 8     21,881      0 (121)           45.30
=======  =======  ============  ==========  ==========  ================  ==========

The router column gives the weight rise per iteration and the box margin. Run r4h1 came down to
28 overused wires and then grew to 5,402 by iteration 191, when it was stopped. The other runs
without a route were stopped once their overuse had grown for 20 or more iterations after its
least.

Routed Seed
===========

Seed 3 of commit 1fbda06 routed at iteration 121 without timing-driven routing (r6h3), with
10 min of placement and 19 min of routing. The same placement routed with timing-driven routing
(r6h3t) took 177 iterations and 24 min, and is the flow's default now. The design uses 59,667 of
83,640 logic cells (71.3 %), 44,893 flip-flops and 166 of 208 block RAMs. The routed timing of
both runs is given below.

=====================  ======  =========  ==========
Clock                  Target  r6h3       r6h3t
                       (MHz)   (MHz)      (MHz)
=====================  ======  =========  ==========
``clk_core``           75      45.23      54.81
``clk_port_tx``        125     115.07     109.60
``clk_link_tx``        125     82.40      108.58
``clk_link_rx``        125     83.49      105.33
``clk_sdram``          100     115.69     129.10
``rgmii_rxc[0]``       125     131.51     150.38
``rgmii_rxc[1]``       125     147.58     161.34
``rgmii_rxc[2]``       125     161.73     172.12
``rgmii_rxc[3]``       125     141.52     161.06
``clk_ref``            25      164.34     174.40
=====================  ======  =========  ==========

The report lines of r6h3t for the four failing clocks are::

    ERROR: Max frequency for clock     '$glbnet$u_hostlink.clk_link_rx': 105.33 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_port_tx': 109.60 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock     '$glbnet$u_hostlink.clk_link_tx': 108.58 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                   '$glbnet$clk_core': 54.81 MHz (FAIL at 75.00 MHz)

The worst path of each failing clock in r6h3t is mostly routing, as given below.

===============  ========  ========  ==========================================================
Clock            Path      Routing   From, to
===============  ========  ========  ==========================================================
clk_core         18.25 ns  16.33 ns  port 3's queue state RAM (``u_xport.u_queue``) through the
                                     link segment handshake into the builder's read segment
clk_port_tx      9.12 ns   7.62 ns   port 3 MAC transmit PAUSE count
clk_link_rx      9.49 ns   6.95 ns   receive lane 7 history register to its phase choice
clk_link_tx      9.21 ns   7.50 ns   link transmit FIFO read control, inside the FIFO
===============  ========  ========  ==========================================================

Without timing-driven routing the worst clk_core path (22.11 ns, 19.99 ns of routing) ran from
port 3's payload stage into the link transmit packet count. The routed designs were checked as
given below.

=====================  =================================  =================================
Check                  r6h3                               r6h3t
=====================  =================================  =================================
``ecppack``            bitstream written (not committed)  bitstream written (not committed)
``make flash-image``   layout matches the flash map       layout matches the flash map
``make pll-arc``       PASS, 12 clock-network wires       PASS
``make hold``          PASS, every clock 0.060 ns or      PASS, every clock 0.060 ns or
                       more                               more
``make crossings``     FAIL: report reset 8.51 ns         FAIL: PLL lock crossing not found;
                       against 8.00 ns, PLL lock          report reset 6.30 ns, every other
                       crossing not found                 listed crossing within its bound
=====================  =================================  =================================

The flash image check reads back the upgrade bitstream at 0x00011d, the golden bitstream at
0x40011d and the jump table at 0xffff00 pointing at 0x400000. The hold figures use the assumed
0.30 ns skew of the primary clock network, and 232 I/O register inputs without a hold time in the
database are listed as not checked. The PLL lock has no timing arc in nextpnr, so its crossing has
no entry in the routed report, and the check fails on it as a listed crossing it cannot find.

The hold check first failed on r6h3 with 37 errors. Of these, 275 violations on ``rgmii_rxc[3]``
(worst -0.850 ns) had arrivals from the timing report, which starts at the launch clock pin, while
the capture side still carried the clock's 1.021 ns through the fabric. The check now adds the
launch clock's fabric delay to a reported arrival. The other 36 errors were the DI, LOADN and MOVE
inputs of the link receive lanes' input logic, which the report times within one clock and which
the check had no rule for. The Trellis database gives them no hold time, so they are now listed
with the other I/O register inputs without one and are not checked. The flow self-test passes
again with its bad inputs still failing.

Seeds
=====

The four seeds of commit 1fbda06 are given below, with and without timing-driven routing. Each
run of a seed routed the placement that ``make pnr`` gives for it. ``make pnr SEED=3`` with the
committed flow gave the route of r6h3t again, with the same router curve and the same bitstream,
and before routing became timing-driven it had given the router curve and timing of r6h3 again.

====  =================================  ====================================================
Seed  Without timing-driven routing      Timing-driven routing
====  =================================  ====================================================
1     4,019 at iteration 57 (r6h1)       6,162 at iteration 68, stopped at 70 (r8s1)
2     1,053 at iteration 71 (r5h2)       3,227 at iteration 84, stopped at 96 (r8s2)
3     routed at iteration 121 (r6h3)     routed at iteration 177 (r6h3t)
4     337 at iteration 77 (r5h4)         167 at iteration 104, stopped at 181 (r8s4)
====  =================================  ====================================================

The figures of the unrouted seeds are their least overused wires. No seed meets its clocks, and
only seed 3 routes, so the closure runs on four seeds are not met.

What Was Not Measured
=====================

Hold rests on the assumed primary clock skew of doc/clocks.rst. The routed runs were made in the
working checkout, not a clean one.

############################################################
Full-Size Place and Route, Fewer Flip-Flops and First Route
############################################################

The runs of ``rows.rst`` ended at 24,568 to 28,456 overused wires on the netlist of commit
2f6ba48. The records before it show the overuse rising with the flip-flop count: the baseline
(41,762 flip-flops) came down to 176 overused wires, the registered unit boundaries (49,814) to
25,945, and the second stages beside the ports (53,890) stayed above 50,000. The second stages had
not raised ``clk_core`` (``final.rst``). This record removes flip-flops that are implementation
rather than function and widens the router's search, after which seed 3 of commit 1fbda06 routed.
It is the first full-size route of the design. Four clocks miss their targets in the routed
timing, so the run fails.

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

Every run used router2 without timing-driven routing and without an allow-fail or
allow-unconstrained option, with the block RAM sites of ``constraints/ebr_rows.csv``. The figures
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

Seed 3 of commit 1fbda06 (r6h3) routed at iteration 121, with 10 min of placement and 19 min of
routing. It uses 59,667 of 83,640 logic cells (71.3 %), 44,893 flip-flops and 166 of 208 block
RAMs. nextpnr's routed timing is given below::

    ERROR: Max frequency for clock                   '$glbnet$clk_core': 45.23 MHz (FAIL at 75.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_port_tx': 115.07 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock     '$glbnet$u_hostlink.clk_link_tx': 82.40 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock     '$glbnet$u_hostlink.clk_link_rx': 83.49 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                  '$glbnet$clk_sdram': 115.69 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 131.51 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN': 147.58 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 161.73 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc[3]$TRELLIS_IO_IN': 141.52 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                            'clk_ref': 164.34 MHz (PASS at 25.00 MHz)

The worst path of each failing clock is mostly routing, as given below.

===============  ========  ========  ==========================================================
Clock            Path      Routing   From, to
===============  ========  ========  ==========================================================
clk_core         22.11 ns  19.99 ns  port 3's payload stage (``g_link_port[3].u_payload``) into
                                     the link transmit packet count (``u_hostlink.u_tl_tx``)
clk_link_tx      12.14 ns  10.43 ns  link transmit FIFO read control, inside the FIFO
clk_link_rx      11.98 ns  10.27 ns  receive lane 4 symbol register to its invalid-code flag
clk_port_tx      8.69 ns   7.19 ns   port 3 MAC transmit PAUSE count
===============  ========  ========  ==========================================================

The routed design was checked as given below.

=============================  =========================================================
Check                          Outcome
=============================  =========================================================
``ecppack``                    bitstream written (not committed)
``make flash-image``           release image built with ecpmulti and read back: upgrade at
                               0x00011d, golden at 0x40011d, jump table at 0xffff00 reading
                               from 0x400000, layout matches the flash map
``make pll-arc``               PASS, PLL B's reference reaches CLKI over 12 clock-network wires
``make hold``                  PASS: every clock has at least 0.060 ns with the assumed
                               0.30 ns skew (clk_core 0.060, the others 0.064 to 0.074); 232
                               I/O register inputs without a hold time in the database are
                               listed as not checked
``make crossings``             FAIL: the report reset crossing, clk_core to clk_port_tx, is
                               8.51 ns against its 8.00 ns bound, and the PLL lock crossing
                               is not found in the routed design; the other 24 listed
                               crossings are within their bounds
=============================  =========================================================

The hold check first failed with 37 errors. Of these, 275 violations on ``rgmii_rxc[3]`` (worst
-0.850 ns) had arrivals from the timing report, which starts at the launch clock pin, while the
capture side still carried the clock's 1.021 ns through the fabric. The check now adds the launch
clock's fabric delay to a reported arrival. The other 36 errors were the DI, LOADN and MOVE inputs
of the link receive lanes' input logic, which the report times within one clock and which the
check had no rule for. The Trellis database gives them no hold time, so they are now listed with
the other I/O register inputs without one and are not checked. The flow self-test passes again
with its bad inputs still failing.

Seeds
=====

The four seeds of commit 1fbda06 with the flow's settings are given below. Seed 3 was run again
with ``make pnr SEED=3``, whose placement and router curve matched r6h3 iteration for iteration.

====  =========  ==============================================
Seed  Run        Outcome
====  =========  ==============================================
1     r6h1       4,019 overused wires at iteration 57, stopped at 75
2     r5h2       1,053 at iteration 71, stopped at 103
3     r6h3       routed at iteration 121, four clocks fail
4     r5h4       337 at iteration 77, stopped at 137
====  =========  ==============================================

No seed meets its clocks, and only one routes, so the closure runs on four seeds are not met.

What Was Not Measured
=====================

Routing was not timing-driven, so the routed figures are of a route that took no account of the
critical paths. Hold rests on the assumed primary clock skew of doc/clocks.rst. The routed run has
not been repeated from a clean checkout, and whether nextpnr gives the same route for the same
inputs was not tested.

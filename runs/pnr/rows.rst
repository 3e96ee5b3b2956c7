##################################################################
Full-Size Place and Route, Router Weights and Block RAM Rows
##################################################################

The runs of this record took up the routing of the full design after ``final.rst``, where router2
stopped falling at 50,000 to 74,000 overused wires. Placement and routing now run as two nextpnr
calls (``scripts/pnr.sh``), so that one placement can be routed with other router settings, and
the placer's clock constraints are carried into the routing call (``scripts/route_settings.py``).
No run routed. The routing cause was narrowed down, and two fixes, balanced block RAM rows and a
slower rise of router2's present-congestion weight, took the least overuse from 44,583 to 26,360
wires on one netlist. A fault in nextpnr's global net assignment, which had left clk_core off the
clock network in every run, was found and worked around. The figures are nextpnr's placement estimates and router2's
overuse per iteration.

Runs
====

Two netlists were used: commit f2aa3e1 (the design of ``final.rst`` with its later fixes) and
commit 2f6ba48, which adds reset copies in the MAC port domains and both host link domains. The
runs are given below. The placement of ebr1 was shown in ``placement.png``, unrouted (MAC red,
transport orange, split and merge green, resolvers blue, context cache violet, host link pink,
table controller cyan, glue grey). Every run of the table used router2 with its default weights,
without timing-driven routing (see Cause) and without an allow-fail or allow-unconstrained option,
and left clk_core to the general router (see Global nets). Each was stopped by hand once its
overuse had stopped falling, seed1 and seed3 after four or five iterations, when their curves
matched those of ``final.rst``.

=======  ========  ===================  ==================  ==========  ===========  ==========
Run      Netlist   Placer               Block RAM per row   Iteration   Least        clk_core
                                        (y 22, 46, 70, 82)  5           (iteration)  (MHz)
=======  ========  ===================  ==================  ==========  ===========  ==========
seed1    f2aa3e1   static               45, 52, 16, 49      57,375      57,375 (5)   39.80
seed3    f2aa3e1   heap, floorplan      52, 30, 52, 28      --          61,987 (4)   49.45
seed2    2f6ba48   static               46, 38, 33, 45      44,899      44,583 (6)   40.62
ebr1     2f6ba48   static               41, 41, 39, 41      33,835      31,237 (7)   43.64
ebr3     2f6ba48   static               41, 41, 39, 41      35,596      32,977 (7)   39.68
heap5    2f6ba48   heap                 41, 41, 39, 41      35,064      32,259 (7)   47.94
nt7      2f6ba48   static, not timing-  41, 41, 39, 41      37,402      35,564 (7)   31.87
                   driven
hb6      2f6ba48   heap, density 0.8    41, 41, 39, 41      35,959      33,842 (7)   46.21
=======  ========  ===================  ==================  ==========  ===========  ==========

The placement of ebr3 was also routed with router1, which had 76,042 of its arcs left to route
after 28 minutes and was stopped.

Cause
=====

Router2 weighs the congestion cost of an arc by 1 - c\ :sup:`2`, where c is the arc's
criticality, down to 0.05. With clk_core 40 % below its target many arcs are near-critical, so the
first guess was that they ignore congestion. Routing without timing gave the same curve as the
timing-driven runs of ``final.rst`` (114,162, 80,371, 64,488, 58,051 and 57,375 overused wires in
the first five iterations, against 109,693, 79,109, 62,419, 54,052 and 50,916), so the router's
weights are not the cause. Routing stays without timing, because it is no worse and each
iteration is shorter.

The router2 heat maps put the overuse on the block RAM rows. In seed1, row 46 held 52 of its 52
block RAMs, and the rows of tiles around y 22 and y 46 carried two to four times the overuse of
the rest of the die. The overuse per band of six tile rows at the last iteration is given below.

=========  ======  ======  ======  ======  ======  ======  ======  ======
Run        12-17   18-23   24-29   36-41   42-47   48-53   66-71   72-77
=========  ======  ======  ======  ======  ======  ======  ======  ======
seed1      3,452   10,166  8,910   11,492  19,727  15,525  6,454   6,539
ebr1       3,415   6,362   6,826   5,677   7,724   5,615   6,739   5,454
=========  ======  ======  ======  ======  ======  ======  ======  ======

Counted point to point from each driver to each sink of the placement of heap5, the LSR and CE
inputs take 21 % and 20 % of the length while they are 6 % and 12 % of the sinks, because the
reset and enable nets of a unit reach over the whole unit. This overstates nets with many sinks,
which share their routing, but it shows where fewer wires are to be had.

Every wire type is overused in the same proportion (ebr1, iteration 10: 7,990 V02, 6,868 H02,
5,265 H06, 4,839 local, 3,383 V06), and tiles with all eight LUTs in use carry 6.3 overused wires
on average against 3.6 to 4.7 in half-empty tiles (heap5). The demand exceeds the wires over most
of the die by about 2.5 %, and more on the block RAM rows.

Fixes
=====

Block RAM rows
--------------

``scripts/ebr_rows.py`` reads a placement, moves block RAMs out of any row above the average
(41 per row for 162 RAMs) into the next row with room, choosing the RAMs nearest in x to a free
site, and writes ``constraints/ebr_rows.csv``. ``scripts/ebr_place.py`` fixes those sites before
placement, with either placer. The committed sites come from the placement of seed2. With
the rows balanced, the static placer's wire length fell from 678,879 to 618,595 and 629,928, and
the overuse after five iterations from 44,899 to 33,835 and 35,596.

Placer settings
---------------

With the rows fixed, the heap placer (heap5) ended at the same overuse as the static one, and a
placement without timing (nt7) used the least wire (602,071) and still did not route better, which
shows that the shortage is local rather than in total wire length. A heap placement with its
density limited to 0.8 (hb6) ended at the same overuse as well.

Reset copies
------------

Commit 2f6ba48 gives every user in the MAC port domains and the link domains its own reset copy.
clk_link_rx rose from 56 to 78 MHz (f2aa3e1) to 69 to 116 MHz at placement, because the receive
reset no longer drives the receive FIFOs and lanes from one flip-flop.

Global nets
-----------

nextpnr 0.11.1 gives out the 16 primary clock nets in falling order of their buffers' names, and
each net takes the lowest free index. Only indices 0 to 7 reach the fabric, and a net with any sink
other than a flip-flop, distributed RAM or I/O register clock (a block RAM clock, an LSR or a PLL
input) needs one of them. The clock-only nets, whose buffers sort first, used them up, and
clk_core, whose sinks include 316 block RAM clocks, was left to the general router without a
warning. Every earlier full-size run has this fault, and so had rgmii_rxc[0] to rgmii_rxc[2]
while the transport resets were on buffers of their own (commit 72d67c8)::

    Info:     routing clock net $glbnet$clk_sdram using global 8
    Info:     routing clock net $glbnet$clk_port_tx using global 10

with no line for ``$glbnet$clk_core``. ``scripts/route_settings.py`` now renames the buffers of the
fabric-reaching nets so that they sort first, clocks before resets and larger nets first, and
``scripts/pnr_summary.py`` fails a run whose log has fewer ``routing clock net`` lines than
buffers (it fails on the logs above). The transport resets went back to general routing, because
clk_core, the four RGMII receive clocks and clk_ref leave two fabric-reaching nets for four resets.
Routed again with clk_core on global 0, the placements of ebr1, ebr3 and heap5 gave 34,531,
35,126 and 34,824 overused wires at iteration 5 and 31,475, 33,269 and 32,247 at iteration 7, the
same as before, so router2 had found the clock network for clk_core by itself and the fault did not
cause the overuse.

Router weights
--------------

On every placement the overuse reached its least after six to eight iterations and then grew,
while the wires in use kept growing by about 1 % per iteration: the present-congestion weight,
which rises by 2 per iteration by default, pushed arcs into detours faster than the history cost
moved them off the crowded wires. The placement of ebr1 (with clk_core on its global) was routed
with that rise slowed to 0.5 per iteration (``router2/currCongWeightMult``) and, for comparison,
with a history weight of 3 instead of 1. The results are given below.

================================  ==========  ==============  ===========
Router2 settings                  Iteration   Least           Last
                                  5           (iteration)     (iteration)
================================  ==========  ==============  ===========
defaults                          34,531      31,475 (7)      37,152 (11)
currCongWeightMult 0.5            48,380      26,360 (17)     29,396 (23)
histCongWeight 3                  44,935      43,960 (7)      45,573 (8)
================================  ==========  ==============  ===========

The slower rise took the least overuse down by 16 % and is the flow's default now
(``ROUTER2_SETTINGS`` in ``scripts/pnr.sh``). On the placements of ebr3 and heap5 it gave
28,456 (iteration 16) and 27,672 (iteration 17), against 33,269 and 32,247 with the defaults. It
still stops short of a routed design: in every run the overuse grew again after its least.

What was not measured
=====================

No run routed, so there is no routed timing, hold figure, routed crossing bound, PLL B arc,
bitstream or flash image of the design. The clock figures are placement estimates.

##########################################################
Router Weights, Timing-Driven Routes and Path Cuts
##########################################################

This record continues ``launch.rst``. No placement of commit ce7dd9b had routed in 15 routes
(least 236 overused wires), and the placement of its seed 9 (run g9) estimated ``clk_core`` at
65.1 MHz, so both the router and the paths were taken up.

1. Router Weights
=================

Cause
-----

Every route of ce7dd9b fell to a few hundred overused wires and then rose (``launch.rst``). In
router2 the weight of present congestion rises by a fixed step every iteration (0.05 in the flow)
and the history cost of an overused wire grows without limit, so a route that has not converged by
iteration 150 to 200 is steered by very large costs in the crowded middle of the die. nextpnr-ecp5
0.11.1 also has an alternative set of weights (``router2/alt-weights``): a fixed present weight of
5, a history weight of 0.5 and no rise. It had not been tried.

Runs
----

The placements of g9 and g6 were routed again (``ROUTE_FROM``) with the alternative weights
(``ROUTER2_SETTINGS=alt-weights=1,initCurrCongWeight=5,histCongWeight=0.5,currCongWeightMult=0,
estimateWeight=1`` and a box margin of 16), with and without timing, and with timing at the rise of
0.1 that had come closest on commit c7d7e15 (run tm010_9 of ``compact.rst``). The results are given
below, beside the flow's routes of the same placements.

============  =========  ======================  ======  ==================  ===============
Run           Placement  Router settings         Timing  Least overuse       Stopped
============  =========  ======================  ======  ==================  ===============
g9            g9         rise 0.05, margin 16    no      247 (iteration 198) rising, 357
g6            g6         rise 0.05, margin 16    no      355 (154)           rising, 335
an9           g9         alternative weights     no      2,538 (180)         184
an6           g6         alternative weights     no      3,475 (140)         151
atd9          g9         alternative weights     yes     5,192 (121)         122
atd6          g6         alternative weights     yes     6,353 (100)         106
td10_9        g9         rise 0.1, margin 16     yes     686 (110)           rising, 217
td10_9s401    g9         the same, router seed   yes     682 (112)           rising, 231
                         401
td10_6        g6         rise 0.1, margin 16     yes     604 (109)           rising, 219
td10_3        g3         rise 0.1, margin 16     yes     827 (154)           rising, 219
============  =========  ======================  ======  ==================  ===============

With the alternative weights the curves fell faster for the first 50 iterations (5,937 overused
wires at iteration 44 of an9 against 9,067 for g9) and then flattened at 2,500 to 6,400 wires. A
fixed present weight does not rise far enough to clear the middle of the die. The timing-driven
routes at a rise of 0.1 came to 604 to 827 wires at iterations 109 to 154 and rose to 2,300 to
2,850, as those of ``launch.rst`` did. Neither setting is kept.

2. Path Cuts
============

Cause
-----

Timed with nextpnr's estimates (``placed_paths.py`` run on the placed design), the placement g9
has 233 ``clk_core`` endpoints over 13.33 ns and 709 over 12 ns. Paths of four to ten cells carry
11 to 13 ns of estimated routing, because the units they join sit far apart. The largest groups
were the table controller's register bus (199 endpoints over 12 ns: the address decode of the
request register in ``S_DECODE`` driving the peer table write to every port, the global register
writes and the response), the host link's receive FIFO read (the 109-bit stage 0 column register
of ``link_dll_rx``, enabled by the FIFO pop through the column decode and ``phy_up``, 108
endpoints), the read coalescing of ``link_tl_tx`` (each port's segment head through the page,
address and room compares into ``seg_ready`` and the skid buffers, 15.36 ns over 20 cells, 99
endpoints) and the ports (about 170, among them the transport's statistics counters, the lane
block counters and the receive split start).

Fix
---

Commits 924af1b to e4a8c7d, merged in 4209abe, take these decisions from registers a cycle
earlier or load the wide registers whenever they are free:

* ``register_bus`` decodes the address from the request being taken and keeps the flags beside
  it, and the peer table write leaves from registers a cycle after ``S_DECODE``;
  ``flash_access`` decodes a local copy of the request and registers its range check before the
  command starts (one more cycle before the SPI start);
* ``link_tl_tx`` keeps three compare flags per port, loaded from the head a cycle ahead, and
  coalesces only a head that was waiting in the cycle before;
* ``link_dll_rx`` loads stage 0 whenever it moves on, with the start and control decodes
  registered beside the column, so its enable is one LUT over four local registers;
  ``link_tl_rx`` registers the non-posted credit release;
* each receive lane keeps its own copy of the realign control, and the report FIFO's tap word
  comes from a register (a tap report every second cycle);
* the transport's counters take registered increments, ``pi_lane`` steps its block counters a
  cycle after a block's last PI beat, the receive split start is decided a cycle ahead, the
  command queue pops its free list a cycle after the context answer, and each port keeps its
  own flip-flop of the session renewal and the table loss.

Each value taken from a register a cycle early has a simulation assertion against the value it
replaces, and each assertion was seen to fail on a broken copy. The unit suites (host link 57,
port 250, table controller 649, resolver 2,286, gmac, soc 31), the specification suites and the
short top-level set pass, and the long set passed on 4209abe (``make tb-long``, JOBS=6, 5 min 15
s: 48 passed, 0 failed, every read stream at 100.00 % and every write stream at 99.99 % or more
of line rate, link packets at most 88.1 % device to SoC and 86.8 % SoC to device). Synthesis gives
44,395 LUT4, 4,029 CCU2C, 976 DPR16X4, 45,345 FF and 166 DP16KD (44,446 LUT4 and 45,145 FF on
ce7dd9b).

Result at Placement
-------------------

``make pnr-seeds`` on 4209abe placed seeds 19, 21, 9 and 6 with the flow's settings, and seeds 3,
12 and 5 were placed beside them. The estimates against the placements of ce7dd9b (runs g19 to
g6 of ``launch.rst``) are given below.

======  ===================  ==========================  ===========  ===========
Seed    clk_core (75 MHz)    clk_core endpoints over     clk_link_rx  clk_link_tx
        ce7dd9b / 4209abe    13.33 ns / 12 ns            4209abe      4209abe
======  ===================  ==========================  ===========  ===========
19      64.3 / 64.6          227 / 661 to 79 / 299       110.7        156.1
21      67.9 / 61.5          73 / 385 to 78 / 323        120.1        153.9
9       65.1 / 71.5          233 / 709 to 4 / 206        104.2        152.3
6       60.7 / 68.3          285 / 675 to 5 / 155        119.2        140.5
3       63.2 / 72.9                                      115.4        157.9
12      63.4 / 72.6                                      121.2        149.1
5       (not placed) / 71.4                              99.1         149.1
======  ===================  ==========================  ===========  ===========

The endpoints over 13.33 ns fell from 73 to 285 per seed to 4 to 79, and ``clk_link_tx`` rose
from 121 to 142 MHz to 140 to 158 MHz. The worst ``clk_core`` paths left are the MACs' core reset,
which reaches the transmit buffer's move enable, its read pointer and RAM enables through the
crossing FIFO's full flag (13.4 to 16.3 ns), the payload request skid buffer into split_merge's
read side (13.8 to 14.7 ns) and the register split into the completion ring (12.9 to 13.8 ns)::

    16.26 ns  logic  2.06  routing 14.20  7 cells
     from g_port[1].u_gmac.rst_core_TRELLIS_FF_Q.Q
     to   g_port[1].u_gmac.u_tx_buffer.move_LUT4_Z_B_TRELLIS_FF_Q.CE
    14.50 ns  logic  1.44  routing 13.06  4 cells
     from g_link_port[3].u_payload_request.in_ready_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
     to   g_port[3].u_split_merge.read_high_TRELLIS_FF_Q.CE

``clk_link_rx`` is still at 99 to 121 MHz at placement, its worst paths in the receive PHY's
training state (``up``, ``state``, ``send_ts2``) and a lane's comma flag.

3. Routes of the Cut Netlist
============================

The seven placements of 4209abe were routed with the flow's settings (rise 0.05, box margin 16,
no timing), and the placements of seeds 6 and 9 once more with other router seeds and with a
fixed present weight of 8. None routed. The least overuse of each is given below.

==========  =========  =======================  ====================  ===================
Run         Placement  Router settings          Least overuse         Stopped
==========  =========  =======================  ====================  ===================
seed3       3          flow                     24 (iteration 258)    432, 2,371 wires
seed6       6          flow                     89 (201)              312, 1,121
seed21      21         flow                     108 (196)             355, 2,071
seed9       9          flow                     188 (199)             315, 1,139
seed19      19         flow                     244 (177)             313, 1,438
seed12      12         flow                     266 (167)             282, 845
seed5       5          flow                     484 (171)             238, 694
w8s6        6          present weight fixed at  4,408 (99)            108
                       8, no rise
r9s901      9          flow, router seed 901    7,584 (54)            behind, stopped
==========  =========  =======================  ====================  ===================

Seed 3 stayed between 24 and 80 overused wires from iteration 200 to 360 and then rose. The
wires left over at its least were single overuses spread over x 35 to 75, y 0 to 33, where the
host link's transaction layers meet the ports' segment and payload buses (``link_seg``,
``port_seg``, ``u_tl_tx``, ``u_tl_rx``, ``u_dll.beat_data``), not one spot that no route can
pass. On every run of this record the least came where the present weight had risen to between 9
and 16 (iterations 109 to 154 at a rise of 0.1, 167 to 258 at 0.05), and a weight held at 5 or 8
from the start flattened out far above it.

4. Second Round of Cuts
=======================

Cause
-----

On the placements of 4209abe most of the ``clk_core`` endpoints over 13.33 ns were in the MACs.
Each MAC's core reset reached logic: the crossing FIFO's full flag was the OR of its write flush,
which holds the raw reset, and its registered flag, and that flag is the transmit buffer's
``out_ready`` and so its move enable. The receive FIFO's read flush was the like. Next came the
payload request skid buffer, whose valid reached split_merge's ``read_high`` and read pointer
enables, and the register split's held request through the completion ring's address decode.

Fix
---

Commits f631368 to efbe693, merged in 2ba1004: the flush sets the crossing FIFO's full flag
itself and the receive FIFO's read flush leaves a flip-flop that the clear sets, so every core
reset net reaches only reset pins and the clear OR gates in front of them; split_merge copies a
payload read into a register of its own and starts from the copy; the completion ring copies a
register access, decodes it a cycle later and acts on the decoded code. The full flag stays up
for one cycle after a flush, and a ring register access takes two cycles more. The unit suites
(host link 57, port 250, gmac, table controller, resolver), the specification suites, the short
top-level set, the netlist crossing check and its self-test pass, and so does the long set
(``make tb-long``, JOBS=4: 48 passed, 0 failed, every read stream at 100.00 % and every write
stream at 99.99 % or more, link packets at most 87.8 % device to SoC and 86.8 % SoC to device).
Synthesis gives 44,295 LUT4,
4,026 CCU2C, 976 DPR16X4, 45,556 FF and 166 DP16KD.

Result at Placement
-------------------

Four seeds of 2ba1004 (runs h3, h6, h9 and h12) were placed with the flow's settings. The
estimates are given below, with those of 4209abe on the same seeds.

======  ======================  ============================  ===========  ===========
Seed    clk_core (75 MHz)       clk_core endpoints over       clk_link_rx  clk_link_tx
        4209abe / 2ba1004       13.33 ns / 12 ns, 2ba1004     2ba1004      2ba1004
======  ======================  ============================  ===========  ===========
3       72.9 / 77.2             0 / 53                        107.3        161.5
6       68.3 / 69.2             33 / 126                      115.2        159.5
9       71.5 / 71.1             13 / 54                       107.3        147.9
12      72.6 / 70.7             1 / 88                        117.3        172.8
======  ======================  ============================  ===========  ===========

Seed 3 is the first placement of the design whose ``clk_core`` estimate meets 75 MHz. The worst
paths left are single long hops inside a port (the queue's context request into the builder,
12.95 ns over two cells), the MAC transmit reset level's synchronizer into the transmit buffer's
write enable (12.9 to 14.1 ns), the builder's wire push and the receive slot into its commit
fields; seed 6 has a link segment stage's reset register into the link transmit FIFO (14.44 ns,
two cells) and the register bus's request register into its table-area decode (13.4 ns).

Routes
------

The four placements of 2ba1004 were routed with the flow's settings, and those of seeds 3, 9 and
12 also with timing at a rise of 0.05. The seeds of 4209abe were routed again with other router
seeds as well. None routed, as given below.

==========  =========  ==========================  ====================  ===================
Run         Netlist    Router settings             Least overuse         Stopped
==========  =========  ==========================  ====================  ===================
h9          2ba1004    flow                        317 (iteration 176)   281, 1,291 wires
h6          2ba1004    flow                        437 (158)             269, 1,431
h3          2ba1004    flow                        691 (134)             234, 1,045
h12         2ba1004    flow                        698 (184)             205, 1,048
t05h9       2ba1004    flow with timing            6,316 (89)            89, behind
t05h12      2ba1004    flow with timing            6,286 (85)            85, behind
t05h3       2ba1004    flow with timing            7,486 (84)            85, behind
r6s602      4209abe    flow, router seed 602       122 (245)             330, 1,114
r6s601      4209abe    flow, router seed 601       169 (220)             296, 1,028
==========  =========  ==========================  ====================  ===================

The routes with timing were stopped at iteration 85 to 89 with 6,300 to 7,550 overused wires,
where those without timing of the same placements had 2,400 to 3,000. The second round of cuts
has not brought the least overuse down: 317 to 698 on four placements of 2ba1004 against 24 to
484 on seven of 4209abe.

5. Not Checked
==============

No placement of 4209abe or 2ba1004 has routed, so their routed ``clk_core``, whether a route with
timing keeps the 77.2 MHz of the placement of seed 3, the routed crossing check with the reset
launch flip-flops of ce7dd9b, the hold check, the PLL arc and the flash image have not run on these
netlists. The routes with timing of 2ba1004 were stopped before their curves turned, because the
work had to land. Out-of-context runs of the units after the second round were not made. The
placement estimates come from ``placed_paths.py``, which times the placed design with nextpnr's
own net estimates.

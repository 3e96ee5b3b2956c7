##################################################
Compact Block RAM Memories and Router Box Margins
##################################################

The block RAM rows of ``constraints/ebr_rows.csv`` balance the RAMs over the four rows of the die,
but they scatter the RAMs of one memory. A port's split data banks spanned 42 columns and three
rows, and every RAM pulls the logic that reads and writes it, so each port's logic spanned most of
the die's width (``entries.rst``). This record gives the sites that keep each memory together,
routes of 28 placements of commit c7d7e15 (the RTL of this record's commit) without timing, and
the router settings tried on them. None of them routed. The least overuse fell from 3,185 wires
on the rows to 424 on the compact sites.

1. Compact Memories
===================

``scripts/ebr_rows.py --compact`` (``make ebr-compact``) groups the RAMs of a memory by name, a
unit's RAMs whose names differ only in their indices, and moves them to adjacent sites of one row,
or of two neighbouring rows for more than eight RAMs, as near as the free sites allow to the median
of the memory's sites in the rows file. Larger memories are placed first, and no row takes more
than one RAM over the average, so the rows stay balanced (43, 43, 39 and 41 RAMs). In the first
form each memory aimed at its own median. The second form, which the script now has, aims a port's
PI and staging memories at the median of the data banks of their side (split or merge), because
these small memories are read with the same offsets as the banks. A run takes the sites with
``EBR_SITES=build/pnr/ebr_compact.csv``.

2. Placements and Routes Without Timing
=======================================

Every placement of the table below used the heap placer with the flow's settings, and every route
used router2 without timing, a present-congestion weight rising by 0.25 per iteration and a box
margin of 8 tiles. The figures are nextpnr's estimates at placement and router2's overused wires.
The rows of commit c7d7e15 are those of ``entries.rst``.

=======  ========  ============  ===========  ===========  ==============  ==============
Run      Sites     Wire length   clk_core     Iteration    Least           Last
                                 (MHz)        10           (iteration)     (iteration)
=======  ========  ============  ===========  ===========  ==============  ==============
s1       rows      550,070       60.94        23,362       3,610 (67)      5,545 (83)
s5       rows      554,094       63.91        22,703       3,185 (57)      3,655 (74)
cm1      first     522,733       60.18        21,284       3,273 (53)      4,552 (77)
cm2      first     530,457       64.57        20,818       2,348 (57)      4,426 (97)
cm3      first     528,247       66.42        21,026       3,025 (61)      4,747 (83)
cm4      first     528,707       64.59        20,637       1,640 (61)      4,268 (107)
cm5      first     525,172       65.78        21,674       3,435 (61)      4,329 (73)
cm6      first     527,038       63.74        20,842       2,348 (58)      4,272 (89)
cv1      second    536,272       67.01        20,363       1,184 (56)      6,000 (116)
cv2      second    536,876       63.94        20,177       1,126 (61)      4,465 (112)
cv3      second    534,398       64.02        20,584       1,389 (62)      5,437 (112)
cv4      second    537,959       60.19        20,785       1,312 (62)      5,128 (105)
cv5      second    533,130       66.44        21,063       2,060 (58)      5,079 (93)
cv6      second    535,029       67.72        20,961       931 (65)        4,847 (111)
cv7      second    533,495       61.24        20,255       1,486 (58)      3,803 (91)
cv8      second    531,885       60.21        20,720       1,794 (65)      3,452 (86)
cv9      second    534,266       64.62        20,051       424 (76)        3,598 (125)
cv10     second    530,879       64.02        21,049       2,486 (61)      2,814 (66)
cv11     second    536,627       64.28        21,273       1,225 (63)      2,939 (89)
cv12     second    536,157       67.76        20,521       1,158 (61)      3,225 (100)
cv13     second    536,687       64.09        21,447       1,598 (60)      3,337 (88)
cv14     second    532,388       68.69        20,904       1,766 (60)      2,746 (80)
=======  ========  ============  ===========  ===========  ==============  ==============

The first form used 4 to 5 % less wire than the rows, and the second 3 %. On the same seeds the
first form came no lower than the rows (3,273 against 3,610 on seed 1, 3,435 against 3,185 on seed
5), but the second came to 424 to 2,486 on fourteen seeds, a median of 1,300, against 1,640 to
3,435 on six seeds of the first form. Every curve fell to its least between iterations 53 and 76
and then turned up, as on the rows. Placements with the hub held by the transmit lanes
(``FLOORPLAN=1 FLOORPLAN_SET=low``, region x 1 to 40, y 50 to 80, first-form sites) were no better
(lo1 3,635 and lo3 3,457 at iteration 48, stopped).

At the least of cv9 the overuse sat beside the transaction layer, as on every earlier netlist.
The summary lines of its heat map at iteration 76 are::

    congestion: 849 overused wires in _congestion_by_coordinate_76.csv, worst 16x16 blocks:
      x  16- 31  y 32-47     354 (41.7 %)  port1, link_tx
      x  16- 31  y 48-63     119 (14.0 %)  port1, link_tx
      x  16- 31  y 16-31      72 ( 8.5 %)  port1
      x   0- 15  y 32-47      68 ( 8.0 %)  port1, link_tx
      x  32- 47  y 32-47      52 ( 6.1 %)  port0

The block x 16 to 31, y 32 to 47 held 2,374 cells: the transaction layer's packet multiplexer and
header registers, port 1's transport queue and receive path, and the link's segment and payload
stages of all four ports. Cell density there was that of the rest of the die (about 600 cells per
8 by 8 tiles), so the overuse comes from the wires that meet there, not from crowded cells. At
iteration 56 of cv1 the overused wires were general routing (H02, V02, H06 and V06 held 816 of
1,184) on 1,691 nets, none with more than 19.

3. Router Settings
==================

Router2 adds the history cost of an overused wire at every iteration and widens a failing net's
box by one tile at every third failure, so after the least the nets of the crowded block leave it
by longer and longer detours: the wires in use rose from 1,325,505 at the least of cv1 to
1,359,025 at iteration 116 while the overuse rose from 1,184 to 6,000. The settings below were
tried on the placements of cv1, cv3 and cv6, each against the flow's route of the same placement.

=============================  ============  ==============  ==============
Setting                        Placement     Flow (least)    Setting (least)
=============================  ============  ==============  ==============
alternative weights            cv1           1,184           5,681 (47)
                               cv3           1,389           4,913 (47)
history weight 0.5             cv1           1,184           1,081 (82)
                               cv3           1,389           1,184 (67)
history weight 0.25            cv1           1,184           2,614 (56)
                               cv3           1,389           1,689 (64)
weight rise 0.1                cv1           1,184           12,895 (25)
                               cv3           1,389           9,608 (28)
box margin 16                  cv1           1,184           759 (68)
                               cv3           1,389           1,166 (63)
                               cv9           424             198 (84)
                               cv6           931             1,011 (63)
                               cv2           1,126           1,229 (66)
                               cv12          1,158           1,264 (67)
                               cv11          1,225           1,322 (56)
box margin 16, history 0.5     cv1           1,184           1,405 (61)
                               cv6           931             2,083 (55)
box margin 32                  cv1           1,184           6,185 (24)
                               cv6           931             7,391 (23)
=============================  ============  ==============  ==============

The alternative weights (a constant present-congestion weight of 5) flattened at about 5,000. A
rise of 0.1 and a margin of 32 were slow and were stopped while behind the flow's curve, so their
least is not known. A margin of 16 came lower on three placements and higher on four, by up to 8 %,
so it does not help in general, but it took the best placement, cv9, from 424 to 198 overused
wires at iteration 84, the closest any netlist after commit 1fbda06 has come to a route. Its
curve then rose to 3,855 at iteration 136. Eight more seeds were placed on the second-form sites
and routed with a margin of 16 (cw15 to cw22, wire length 533,674 to 542,625). Their least
came to 745 to 2,106 (745 on cw19, 769 on cw21, 876 on cw16), and cw18 was stopped at 4,220
(iteration 36).

4. Router Seeds on One Placement
================================

The router's seed orders the nets of each iteration, so one placement gives a different curve for
each seed (``ROUTE_SEED``). The placement of cv9 was routed again without timing with eight router
seeds at a margin of 16 and three at the flow's margin of 8, and once with timing-driven routing
at a margin of 16 (run t9).

===============  ===========  =================================================  ============
Runs             Box margin   Least (iteration)                                  Last
===============  ===========  =================================================  ============
r9_101 to 108    16           367 (68), 488 (61), 468 (63), 334 (73), 395 (71),  3,242-4,091
                              699 (66), 175 (72), 320 (68)                       (122-139)
r9_201 to 203    8            505 (68), 243 (76), 544 (68)                       4,361-5,299
t9, with timing  16           354 (89)                                           3,922 (152)
===============  ===========  =================================================  ============

The placement of cv9 came to 175 to 699 overused wires with every router seed, and every curve
turned up between iterations 61 and 89. Routing with timing fell more slowly and turned up later,
at a least of the same size. So the placement is near a route, but no router seed or margin
takes router2 over the rise.

5. A Slower Weight Rise
=======================

Every curve of sections 2 to 4 turned up once the present-congestion weight had grown to about
15 to 20 (iteration 60 to 80 at a rise of 0.25), and ``rows.rst`` had found a slower rise better
than the default of 2. The placement of cv9 was therefore routed with a rise of 0.1 and of 0.15.
The curves fall more slowly at first (34,238 overused wires at iteration 10 against 19,684), but
they go on falling where the faster rise turned up.

==========  ======  ===========  ===========  ==============  ======================
Run         Rise    Box margin   Iteration    Least           Last
                                 50           (iteration)     (iteration)
==========  ======  ===========  ===========  ==============  ======================
bb16_9      0.25    16           683          198 (84)        3,855 (136)
m015b16_9   0.15    16           1,560        266 (90)        892 (160)
m010b8_9    0.1     8            2,477        83 (163)        360 (233)
m010b16_9   0.1     16           2,491        0 (331)         routed
==========  ======  ===========  ===========  ==============  ======================

Run m010b16_9 routed at iteration 331 after 2,029 s of router2, the first route of any netlist
since commit 1fbda06. Its curve held below 30 overused wires from iteration 150 on::

    iter=100 wires=1311485 overused=188 overuse=188 archfail=NA
    iter=150 wires=1312817 overused=22 overuse=22 archfail=NA
    iter=250 wires=1313155 overused=1 overuse=1 archfail=NA
    iter=331 wires=1313248 overused=0 overuse=0 archfail=0
    Info: Routing complete.
    Info: Checksum: 0x464a3288

The 83 wires left at the least of m010b8_9 lay on the ports' segment and payload buses into the
link's port stages (``link_seg``, ``link_payload_data``) at x 4 to 24, y 30 to 60, where the hub
takes them in.

The other placements still turned up at a rise of 0.1: seeds 6, 12, 19 and 21 came to 565 (116),
473 (102), 296 (121) and 270 (129), and two more router seeds each on seeds 19 and 21 to 232 to
290. At a rise of 0.05 the curves fall more slowly again (46,550 to 47,982 overused wires at
iteration 10), and the placements of cw19 and cw21 routed.

==========  ==============  ==============  ====================
Placement   Rise 0.25       Rise 0.1        Rise 0.05
            (least)         (least)         (least)
==========  ==============  ==============  ====================
cv6         931 (65)        565 (116)       291 (173)
cv12        1,158 (61)      473 (102)       329 (148)
cw19        745 (65)        296 (121)       routed (354)
cw21        769 (78)        270 (129)       routed (392)
==========  ==============  ==============  ====================

The figures at 0.25 are with a margin of 8 for cv6 and cv12 and of 16 for cw19 and cw21, and
those at 0.1 and 0.05 with a margin of 16. Router2 took 2,405 s and 2,855 s for the two routes.
The flow now uses the rise of 0.05 and the margin of 16 (``scripts/pnr.sh``), with routing
without timing, and the compact sites (``constraints/ebr_compact.csv``, written by ``make
ebr-compact``). Its committed seed is 19, and ``make pnr-seeds`` runs seeds 19, 21, 9 and 6.

Fewer logic sites at the hub (``SPARSE=1``, ``scripts/sparse_region.py``, one tile in two or one
in four left out in x 10 to 33, y 28 to 58) spread the hub's cells but cost 1 to 6 % more wire, and
their routes were behind those of the same seeds without it at every iteration (5,781 to 8,135
overused wires at iteration 25 to 30, against 4,924 to 6,586), so they were stopped.

6. Routed Seeds
===============

``make pnr SEED=9`` on commit 0b37365 (the flow of this record, the netlist of commit c7d7e15)
placed exactly as cv9 and routed at iteration 477 after 1,425 s of router2. The route is not that of
m010b16_9, although placement, settings and router seed are the same, so router2 of nextpnr 0.11.1
does not repeat a route of this netlist exactly, where it had repeated the route of commit 1fbda06
bitstream for bitstream. The placement of cv9 has now routed three times. Their routed figures from
nextpnr's report are given below, in MHz.

===========  =========  ========  ===========  ===========  ===========  =========  =============
Run          Router     clk_core  clk_port_tx  clk_link_tx  clk_link_rx  clk_sdram  RGMII receive
             iteration  (75)      (125)        (125)        (125)        (100)      (125)
===========  =========  ========  ===========  ===========  ===========  =========  =============
seed9        477        47.07     125.64       121.82       93.49        111.54     135.48-169.43
m010b16_9    331        45.55     131.54       134.63       107.57       112.79     139.61-165.29
m010b8_107   251        46.19     128.92       123.87       108.11       114.67     144.36-164.23
===========  =========  ========  ===========  ===========  ===========  =========  =============

``placement.png`` shows the routed placement of seed9 (MAC red, transport orange, PI lanes yellow,
split and merge green, resolvers blue, context cache violet, host link pink, table controller cyan,
glue grey). The committed seed fails clk_core, clk_link_tx and clk_link_rx. The route is without
timing, so the router takes detours through the crowded hub on critical nets, and the worst paths
are mostly routing (``make routed-paths``)::

    == $glbnet$clk_core: worst 21.60 ns (46.3 MHz), 91450 endpoints
       21.60 ns  logic  3.10  routing 18.50  12 cells
        from u_hostlink.u_tl_tx.read_end_TRELLIS_FF_Q_5.Q
        to   g_link_port[1].u_seg.in_ready_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI.DI
       20.87 ns  logic  2.48  routing 18.39  9 cells
        from u_table_ctrl.u_registers.current_TRELLIS_FF_Q_34.Q
        to   u_table_ctrl.u_flash.write_in_progress_LUT4_B_Z_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q_1.DI
    == $glbnet$u_hostlink.clk_link_rx: worst 11.05 ns (90.5 MHz), 3884 endpoints

Of 91,450 ``clk_core`` endpoints 918 are over 13.33 ns (2,354 on the timing-driven route of
commit 1fbda06), 451 of them clock enables and 396 data inputs: the register bus request register
of the table controller into the flash controller and the peer table (337), the host link's receive
FIFO read side (113), the transaction layer's packet planning into the link's port stages (130) and
the data link layer (72). Of clk_link_rx's 3,884 endpoints 36 are over 8 ns, all in the receive
PHY, and of clk_link_tx's 1,291 five, in the transmit PHY. ``make hold SEED=9`` passes with the
assumed skew of 0.30 ns, ``make pll-arc SEED=9`` and ``make flash-image SEED=9`` pass, and the
bitstream packs::

    clk_core                         posedge     106794             0.034          0
    u_hostlink.clk_link_rx           posedge       5732             0.064          0
    hold_check: PASS
    pll_arc: PASS reference reaches the PLL over the clock network only
    flash image: jump table at 0xffff00 reads from 0x400000
    flash image: layout matches the flash map

``make crossings SEED=9`` fails on 28 endpoints of three rows, all reset levels: the port receive
resets (clk_ref to rgmii_rxc, 9.20 to 9.70 ns against 8.00 ns), the port transmit reset (clk_ref
to clk_port_tx, 9.43 ns) and the link transmit FIFO's write reset (clk_core to clk_link_tx, 10.27
ns, launched by a reset register that synthesis shares with a port stage of the link). Every
Gray pointer, count and handshake row is within its bound, and the PLL lock nets are 3.50 and 4.49
ns against 40 ns. A reset level is correct at any delay, and its bound keeps only its latency short
(doc/clocks.rst), but the check fails as it must. The route of m010b16_9 failed the same three rows.

The routes of seeds 19 and 21 at a rise of 0.05 (runs m005b16_19 and m005b16_21, on the placements
of cw19 and cw21, which ``make pnr`` makes again exactly) fail the same clocks but clk_link_tx.

===========  =========  ========  ===========  ===========  ===========  =========  =============
Run          Router     clk_core  clk_port_tx  clk_link_tx  clk_link_rx  clk_sdram  RGMII receive
             iteration  (75)      (125)        (125)        (125)        (100)      (125)
===========  =========  ========  ===========  ===========  ===========  =========  =============
m005b16_19   354        48.71     130.53       135.01       107.52       115.27     135.69-156.91
m005b16_21   392        42.68     129.22       148.96       105.43       115.29     141.30-176.65
===========  =========  ========  ===========  ===========  ===========  =========  =============

They have 1,017 and 1,061 ``clk_core`` endpoints over 13.33 ns. ``make hold`` fails on both, on 1
and 17 ``clk_core`` endpoints at -0.125 ns, each a flip-flop placed beside the block RAM it feeds,
0.025 ns of route from a data input, so that the assumed clock skew of 0.30 ns is more than the
route and the clock-to-output delay leave over the RAM's hold time::

    Worst path of clk_core (posedge, clock net $glbnet$clk_core):
      g_port[0].u_split_merge.u_split_pi.memory.0.1_DIB5_TRELLIS_FF_Q.Q ->
      g_port[0].u_split_merge.g_split_data[1].u_bank.memory.0.1.DIB5
      clock-to-q     0.378
      route          0.025
      hold          -0.228
      skew          -0.300  assumed, primary network
      slack         -0.125

The crossing check fails on the port receive and transmit resets as on seed 9 (25 and 31
endpoints), and on seed 21 also on one port receive FIFO pointer (8.47 ns) and one transmit reset
level (8.20 ns). ``make pll-arc`` passes on both.

Routing with timing was tried on the placement of cv9 with a rise of 0.1 and a margin of 16 (run
tm010_9). It came to 36 overused wires at iteration 202 and rose to 3,459 by iteration 379. Of five
more router seeds, tm010_9_401 came to 23 overused wires at iteration 237 and then rose to 3,141,
and tm010_9_403 came to 74 at iteration 170 and rose; tm010_9_402, 404 and 405 and a rise of 0.05
(tm005_9) were behind at iteration 45 to 52 (4,282 to 12,116 overused wires against 4,637 at
iteration 50) and were stopped.

``make pnr-seeds`` on commit 6946078 (the flow with a rise of 0.05, seeds 19, 21, 9 and 6, run
pnr-seeds) placed every seed as before, but only seed 9 routed, at iteration 222. Seeds 19, 21 and 6
came to 107, 141 and 229 overused wires at iterations 198, 228 and 209, rose again to 3,430, 2,128
and 2,899 and were stopped at iterations 452, 438 and 403, although seeds 19 and 21 had routed at
the same settings as m005b16_19 and m005b16_21. With router2 not repeating a route, each seed of the
flow routes in some runs and not in others.

===========  =========  ========  ===========  ===========  ===========  =========  =============
Run          Router     clk_core  clk_port_tx  clk_link_tx  clk_link_rx  clk_sdram  RGMII receive
             iteration  (75)      (125)        (125)        (125)        (100)      (125)
===========  =========  ========  ===========  ===========  ===========  =========  =============
seed9        222        42.10     135.57       135.06       94.91        114.65     132.12-161.52
===========  =========  ========  ===========  ===========  ===========  =========  =============

It has 911 ``clk_core`` endpoints over 13.33 ns, and its worst path is again the table
controller's register request into the flash controller::

    == $glbnet$clk_core: worst 24.11 ns (41.5 MHz), 91450 endpoints
       24.11 ns  logic  2.69  routing 21.42  10 cells
        from u_table_ctrl.u_registers.current_TRELLIS_FF_Q_86.Q
        to   u_table_ctrl.u_flash.write_in_progress_LUT4_B_Z_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q_1.DI

``make hold SEED=9`` passes (``clk_core`` 0.034 ns, every other clock at least 0.061 ns),
``make pll-arc SEED=9`` and ``make flash-image SEED=9`` pass, and ``make crossings SEED=9`` fails on
28 endpoints: the port receive resets (8.92 to 9.88 ns), the port transmit reset (9.53 ns) and the
link transmit FIFO's write reset (8.45 ns), each against 8.00 ns.

7. Placement Options Tried Before the Compact Sites
===================================================

Four placement options were tried on the rows before the compact sites, on seeds 1, 3 and 5 with
timing-driven routing, against the eight seeds of ``entries.rst`` (wire length 550,070 to 562,087,
34,300 to 36,000 overused wires at iteration 8 and 27,900 to 30,000 at iteration 10). None came
closer to a route, and each was stopped by iteration 10.

===========================================  ===============  ===============================
Option                                       Wire length      Overused wires
===========================================  ===============  ===============================
placement without timing (t0s1, t0s3, t0s5)  550,000-556,000  28,986 and 29,097 at iteration 10
timing weight 3 (t3s1, t3s3, t3s5)           543,000          34,500-37,300 at iteration 8
block RAMs left to the placer (fe1, fe3)     620,000-648,000  stopped after placement
wide LUTs kept in synthesis (wl1, wl3)       555,000-556,000  31,600 and 34,200 at iteration 9
===========================================  ===============  ===============================

Without the ``-nowidelut`` option synthesis gave 44,669 LUT4, 5,310 PFUMX and 256 L6MUX cells
for the same RTL (909 s), with no gain in wire or overuse.

8. Not Checked
==============

The placement of seed 9 has routed in each of its four routes that ran to the end, at rises of 0.1
and 0.05, those of seeds 19 and 21 in one of two routes each, and seeds 6 and 12 have not routed (least 229 to 329 overused wires). No route meets ``clk_core`` or
``clk_link_rx``, so the release runs on four seeds are not met. No route
with timing has come through, so the routed clk_core of a timing-driven route of this netlist is not
known. The logs of section 7 were lost with the machine that ran them, so only the figures above
remain. The 232 I/O register inputs without a hold time in the database are not checked for hold.

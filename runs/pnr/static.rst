###########################################################
Block RAM Bands, the Static Placer and the Collision Bypass
###########################################################

This record continues ``routes.rst``, where no placement of commit a50990c had routed (least 672
overused wires). The runs below were made with ``scripts/pnr.sh`` (compact block RAM sites,
router2 without timing, rise 0.05, box margin 16) unless a row names another setting; ``PLACER=
static`` selects nextpnr's static placer instead of the heap placer. Run names are the folders
under ``build/pnr``. Up to thirteen runs shared the machine's 15 cores with the test runs. The
figures of a run are nextpnr's, from ``summary.txt`` and ``placed_paths.txt`` of its folder.

1. Block RAM Bands on Commit a50990c
====================================

``routes.rst`` ended with block RAM sites that keep each split-merge together as the next step.
The bands of ``scripts/ebr_rows.py --bands`` do that: each port's 25 block RAMs take its band of 13
columns in the two upper rows, below its pins, and the host link, resolvers, context cache and
table controller share the two lower rows. ``make ebr-bands`` now writes them to
``constraints/ebr_bands.csv`` (``EBR_SITES=constraints/ebr_bands.csv``) instead of over the rows
file.

Seven heap placements with the bands (runs bn1 to bn7) used 568,101 to 573,454 units of wire
against 552,539 to 557,011 for the compact sites (runs m4, m9 and m11 of ``routes.rst``), and
their routes were behind those of the compact sites from the start: 50,872 to 53,031 overused
wires at iteration 10 against 48,775 to 50,295 for runs m3, m4, m9, m10 and m11, and 39,086 to
42,593 at iterations 14 and 15. They were stopped there, as on the earlier netlists of
``copies.rst`` and ``entries.rst``. The bands are kept as a site file, not in the flow.

2. The Static Placer on Commit a50990c
======================================

The static placer had last been compared with the heap placer on commit 164296d (``routed.rst``),
where its routes left more overuse. On commit a50990c it used 7.6 % less wire than the heap placer
(510,444 and 510,504 on seeds 1 and 2, runs tc1 and tc2), and its routes iterated about three
times as fast and fell further at every iteration both reached, as given below.

======  ==========  ======  ======  ======  ======  ==================  ====================
Run     Placer      It. 10  It. 20  It. 40  It. 60  Least (iteration)   End
======  ==========  ======  ======  ======  ======  ==================  ====================
tc1     static      42,217  22,455  10,015  5,384   667 (210)           rose to 1,184 at 244
tc2     static      42,241  22,736  10,100  5,412   1,302 (153)         rose to 1,865 at 202
m11     heap        49,098  27,782  13,328  7,701   672 (151)           ``routes.rst``
tb1     static,     44,971  25,567                  16,872 (33)         stopped
        bands
tb2     static,     44,904  26,402                  16,149 (35)         stopped
        bands
======  ==========  ======  ======  ======  ======  ==================  ====================

Seeds 3 to 9 (runs tc3 to tc9) came to 22,246 to 23,337 at iteration 20 and were stopped at
iterations 18 to 25 for the netlist of section 3. Like the heap routes, tc1 and tc2 turned upward
after their least, so the placer alone did not make the netlist route. The static placements
estimate ``clk_core`` at 68.6 and 60.7 MHz and ``clk_link_rx`` at 97.8 and 95.6 MHz. The routes
of tc1 and tc2 with timing (runs tc1t and tc2t, from the same placements) were stopped at
iterations 72 and 69 (5,728 and 6,552 overused wires) for the netlist of section 3.

3. Collision Bypass of the Block RAMs
=====================================

Cause
-----

At placement, 164 of the 336 ``clk_core`` endpoints of run tc1 over 12 ns ended on clock enables
of flip-flops beside port 3's split block RAMs, driven by their read enables. These flip-flops
are Yosys's collision bypass: a register on each data bit for the written word, an address
comparator and a multiplexer after the RAM, built around every block RAM whose two ports share one
clock. The netlist of a50990c held 3,065 of these flip-flops (``runs/area/README.rst``, section
Collision Bypass of the Block RAMs).

Fix
---

Commit d56e860 builds ``ram_sdp`` without the bypass: a read of the address written in the same
cycle returns undefined data, as on the block RAM, and no unit consumes such a read. Synthesis
gives 41,270 LUT4, 4,026 CCU2C, 976 DPR16X4, 41,447 FF and 166 DP16KD, against 44,349, 4,023, 976,
46,479 and 166. ``make test``, the long set (48 of 48) and ``make four-state`` pass on it, and
``make netlist-smoke`` passed on its netlist (28 checks, 11 min 41 s with JOBS=2).

Routes
------

Six static placements (runs nr1 to nr6) and two heap placements (nh1, nh2) of commit d56e860 were
routed without timing, and the placements of nr1 to nr5 also with timing (runs nr1t to nr5t).
Seeds 7 to 9 (runs nr7 to nr9) were
stopped at iterations 72 to 77 (1,773 to 2,031 overused wires) to free processors. Every route
left to run routed, the static ones in 2,381 to 2,654 s of router2 and the heap ones in 3,064 to 3,106 s. The static
placements used 478,414 to 480,674 units of wire and the heap placements 523,723 and 527,051. The
routed figures are given below, in MHz.

=====  =======  ==========  ========  ===========  ===========  ===========  =========  ==============
Run    Placer   Routed at   clk_core  clk_link_rx  clk_link_tx  clk_port_tx  clk_sdram  rgmii_rxc[0-3]
                                      (125)        (125)        (125)        (100)      (125)
=====  =======  ==========  ========  ===========  ===========  ===========  =========  ==============
nr1    static   217         62.54     106.37       150.88       148.92       129.23     134.64-161.06
nr2    static   287         65.46     102.66       144.28       149.90       117.29     129.40-162.63
nr3    static   196         59.61     117.99       134.77       142.05       123.00     127.03-166.39
nr4    static   182         52.14     103.79       139.51       157.65       122.41     113.31-164.72
nr5    static   166         61.32     115.46       166.06       150.97       123.84     135.32-156.05
nr6    static   284         55.52     106.09       125.13       153.44       111.11     126.29-165.13
nh1    heap     166         58.34     101.44       141.86       131.72       112.96     121.85-169.72
nh2    heap     355         61.09     104.00       133.44       141.72       116.90     112.18-174.79
nr2t   static,  228         62.03     125.44       129.79       160.69       114.51     129.10-173.73
       timing
nr1t   static,  259         58.14     123.89       160.72       164.74       113.11
       timing
nr3t   static,  233         51.92     116.74       146.89       147.69       133.08
       timing
nr4t   static,  447         52.90     125.57       146.05       165.51       106.99
       timing
nr5t   static,  271         49.38     112.41       156.52       172.03       122.00
       timing
=====  =======  ==========  ========  ===========  ===========  ===========  =========  ==============

The RGMII receive clocks of runs nr1t to nr5t were not read into this table.

65.46 MHz (run nr2) is the best routed ``clk_core`` of the design so far, against 56.31 MHz on run
t4 of ``routes.rst``; the target of 75 MHz is not met on any run. Run nr2t meets every clock but
``clk_core``: its route with timing brought ``clk_link_rx`` to 125.44 MHz, the first routed
``clk_link_rx`` at its target (nr4t 125.57 MHz as well), while ``clk_core`` came out lower than
without timing on every placement (49.38 to 62.03 MHz against 52.14 to 65.46 MHz): router2's
timing weights did not favour the core's long routes over the receive side's. The heap
runs' lowest receive clocks are 121.85 (nh1) and 112.18 MHz (nh2), below 125 MHz on
``rgmii_rxc[0]``, as on nr4 (113.31 MHz); the others meet their receive clocks.

Worst Paths
-----------

The worst ``clk_core`` path of each run is 80 to 95 % routing. On nr2 it runs from port 1's receive
lane into the port's staging start (15.28 ns, 13.15 ns of routing); on the others from the flash
access request into its write flag (nr1), the resolver's sweep slot into its write match (nr3),
the data link layer's receive column into its own stage (nr4, 19.18 ns), the context answer into
port 3's read order (nr5), the register bus's request into the table queue's lost flag (nr6, nh1),
the context cache's stage 1 into its entry (nh2), and on nr2t a reset of a link port stage into the
transaction layer (16.12 ns, 3 cells). Timed from the routed nets of nr2 (``make routed-paths
RUN=build/pnr/nr2``), 119 ``clk_core`` endpoints lie over 13.33 ns, 58 of them in the data link
layer's receive stage 3, whose column registers were enabled by the transaction layer's ready.
Commit 74afb31 makes that stage a queue of two columns written only on a push, so the ready reaches
only its count and read side (``rtl/hostlink/link_dll_rx.sv``); the host link suite (60 of 60),
the short set and the long set (48 of 48) pass on it.

Checks on the Routes
--------------------

``make crossings`` passes on every routed run (511 cross-clock endpoints in 34 clock pairs on
nr2). ``make pll-arc`` and ``make flash-image`` pass on nr2: PLL B's reference reaches it over the
clock network only (12 wires), and the upgrade bitstream lies at 0x00011d, the golden at 0x40011d
and the jump table at 0xffff00, as in the flash map. The routed design packs into a bitstream
(not committed).

``make hold`` fails on every static run and on nh2, on 1 to 3 ``clk_core`` endpoints at -0.125 ns,
and passes on nh1 (least slack 0.010 ns). Each failing endpoint is a block RAM data input (the
split PI and merge PI memories' DIB pins) fed by a flip-flop of the same unit over one short wire
(0.025 ns), against the RAM's hold time and the assumed primary clock skew of 0.30 ns; every
other clock has 0.064 ns or more. nextpnr does not repair hold, so hold on this netlist depends on
the route, as on merge 2ba1004.

Listed by ``scripts/hold_check.py`` (which now names every endpoint under zero slack), the
failing inputs of all twenty routes of this record lie in split-merge block RAMs: the split PI
memory (16 endpoints), the split data banks (9), the merge PI memory (2) and a merge data bank
(2), and on run nq1 one resolver tag RAM. A gate of the write data with its write enable before
these RAMs, one LUT per data bit (716 LUT4 in synthesis), would put a LUT between every such
flip-flop and its RAM; it was written and synthesized but not tested, placed or routed, and is
not on main.

``placement.png`` showed the routed placement of run nr2t and now shows that of run l5 (``globals.rst``).

4. Receive Side Held on Commit d56e860
======================================

Two heap placements with the receive side and its flip-flops held (``FLOORPLAN=1
FLOORPLAN_SET=rxside FLOORPLAN_FF=1``, runs nq1 and nq2) were made for ``clk_link_rx``. Run nq1
routed at iteration 396 (``clk_core`` 51.11, ``clk_link_rx`` 113.82, ``clk_link_tx`` 133.82,
``clk_port_tx`` 122.53, ``clk_sdram`` 122.26 MHz) and fails hold on two endpoints at -0.125 ns.
Run nq2 came to 199 overused wires at iteration 234, rose to 3,324 at iteration 461 and ended
without a route. The held receive side did not give a better routed ``clk_link_rx`` than the
static placements routed with timing.

5. Data Link Receive Queue, Commit 74afb31
==========================================

Five static placements of commit 74afb31 (section 3, Worst Paths; runs dr1 to dr5) all routed
without timing, at iterations 175 to 240. Their figures are given below, in MHz.

=====  ========  ===========  ===========  ===========  =========  ======================
Run    clk_core  clk_link_rx  clk_link_tx  clk_port_tx  clk_sdram  Hold (``clk_core``)
=====  ========  ===========  ===========  ===========  =========  ======================
dr1    60.46     99.51        128.07       139.80       123.55     1 at -0.125 ns
dr2    64.07     123.69       128.16       160.69       126.71     1 at -0.125 ns
dr3    53.14     104.11       117.74       165.56       101.87     2 at -0.125 ns
dr4    55.34     112.16       119.88       150.42       121.77     2 at -0.125 ns
dr5    57.36     120.88       128.62       146.41       130.36     2 at -0.125 ns
=====  ========  ===========  ===========  ===========  =========  ======================

The spread of ``clk_core`` over seeds (53.14 to 64.07 MHz) is as wide as that of commit d56e860
(52.14 to 65.46 MHz), so these five seeds do not show a gain from the queue; its worst paths were
not read. ``clk_link_tx`` fell below 125 MHz on two seeds (dr3, dr4).

6. Not Checked
==============

No route meets ``clk_core``, and none passes hold but nh1, so the release runs on four seeds are
not met. The worst paths of the routes of 74afb31 and of nr1t to nr5t were not read, nor the routed
endpoint counts of any run but nr2. ``make pll-arc`` and ``make flash-image`` were run on nr2
only, and ``make crossings`` on nr1 to nr6, nh1, nh2 and nr2t. The bands were stopped at
iterations 14 and 15 and the static routes of a50990c were not run to their ends for seeds 3 to 9.
That no unit consumes a colliding block RAM read rests on the benches (``runs/area/README.rst``).

##########################################################
Routes of the Cut Netlist and Receive Column Stages
##########################################################

This record continues ``cuts.rst``. No placement of merges 4209abe and 2ba1004 had routed, and the
receive clock stayed at 107 to 117 MHz at placement. The runs below were made with ``scripts/pnr.sh``
(heap placer, compact block RAM sites, router2 without timing, rise 0.05, box margin 16) unless a
row names another setting. Run names are the folders under ``build/pnr``.

1. Route of Merge 2ba1004
=========================

Cause
-----

Placement and routing of this netlist repeat exactly on one machine: runs f3, f6 and f9 came to
the same least overuse at the same iteration as runs h3, h6 and h9 of ``cuts.rst`` (691 at
iteration 134, 437 at 158, 317 at 176). A failed route is therefore not helped by running the same
seed again, only by other placements or other router seeds.

Runs
----

Seeds 1, 2, 4, 7, 8, 10, 11 and 12 were placed and routed with the flow's settings beside the known
seeds, and the placement of seed 4 was routed again with router seed 401. The results are given
below.

==========  ===================  =====================  ====================================
Run         Settings             Least overuse          End
==========  ===================  =====================  ====================================
f4          flow                 0 (iteration 305)      routed, 77 at 150, 17 at 250, 2 at 300
r4s401      f4, router seed 401  27 (295)               rose to 2,902 at 487, stopped
f9          flow                 317 (176)              as h9, stopped at 236
f6          flow                 437 (158)              as h6, stopped at 233
f2          flow                 479 (151)              rose to 1,507 at 267, stopped
f3          flow                 691 (134)              as h3, stopped at 194
f1, f12     flow                 8,211, 8,742 (53)      stopped for cores
f8, f10,    flow                 9,555 to 12,860        stopped at 39 to 46 for the netlist of
f11                              (39 to 46)             section 5
==========  ===================  =====================  ====================================

Seed 4 routed at iteration 305 after 4,166 s of router2 beside ten other runs. Seed 7 was
stopped in its first iterations. The same
placement with another router seed came to 27 overused wires and rose, so this route is one of
a few among many routes of the netlist.

Routed Figures
--------------

nextpnr's report of run f4 gives the figures below, in MHz.

==================  ======  =============  =====
Clock               Target  f4             State
==================  ======  =============  =====
clk_core            75      54.10          FAIL
clk_link_rx         125     91.35          FAIL
clk_link_tx         125     144.84         PASS
clk_port_tx         125     128.80         PASS
clk_sdram           100     122.55         PASS
rgmii_rxc[0..3]     125     132.45-168.66  PASS
clk_ref             25      94.27          PASS
==================  ======  =============  =====

The worst ``clk_core`` path is the register bus's request register through the peer table read
into its target flags, almost all of it routing::

    18.84 ns  logic  2.27  routing 16.57  8 cells
     from u_table_ctrl.u_registers.current_TRELLIS_FF_Q_70.Q
     to   u_table_ctrl.u_registers.is_target_..._TRELLIS_FF_Q.DI

Timed from the routed nets (``make routed-paths RUN=build/pnr/f4``), 536 ``clk_core`` endpoints
are over 13.33 ns, 193 over 15 ns and 2 over 18 ns. The register bus holds 219 of them (peer
table read and decode), the reset of port 2's context request stage 117 (one reset flip-flop
into 117 reset pins, 14.6 ns), port 0's transport 50 and port 2's split-merge 29. Where the
placement estimated 70.0 MHz, the route without timing lost a quarter of it on detours. The
worst ``clk_link_rx`` path runs from the lane number check into the training state (10.95 ns, 9.45
ns of routing), across a receive PHY spread between its lanes and the FIFOs at the left.

Checks on the Route
-------------------

The checks of the release were run on run f4 (``RUN=build/pnr/f4``):

* ``make crossings``: PASS, 511 cross-clock endpoints in 34 clock pairs, every row within its
  bound, the PLL lock nets 3.59 and 4.48 ns against 40 ns;
* ``make hold``: FAIL on one ``clk_core`` endpoint at -0.125 ns, the data input of the replay
  buffer's block RAM (``u_dll.u_tx.u_replay.memory.0.1``, DIB13) fed by a flip-flop 0.025 ns of
  route away, with the assumed primary skew of 0.30 ns; every other clock has 0.064 ns or more;
* ``make pll-arc``: PASS, PLL B's reference over the clock network only;
* ``make flash-image``: PASS, the upgrade bitstream at 0x00011d, the golden at 0x40011d and the
  jump table at 0xffff00, read back as in the flash map.

The routed design packs into a bitstream (not committed).

2. Router History Weight
========================

On every route of ``cuts.rst`` the history cost of the crowded wires had grown large by the time
the present weight reached 9 to 16. A history weight of 0.3 instead of 1 (``ROUTER2_SETTINGS=
currCongWeightMult=0.05,histCongWeight=0.3,...``) had not been tried with a rising present weight.
Its iterations ran about 2.5 times faster, because the search expands fewer wires, but it fell
more slowly per iteration and turned up higher.

==========  =========  ==============  ==============  ===================
Run         Placement  Rise, history   Least overuse   End
==========  =========  ==============  ==============  ===================
hw03_6      seed 6     0.05, 0.3       1,326 (258)     rose, stopped 313
hw03_9      seed 9     0.05, 0.3       1,789 (207)     rose, stopped 279
hw03_3      seed 3     0.05, 0.3       3,238 (120)     stopped 127
hw03r10_3   seed 3     0.1, 0.3        2,060 (125)     rose, stopped 205
f6, f9      seeds 6,9  0.05, 1         437, 317        as in section 1
==========  =========  ==============  ==============  ===================

The history weight of 1 is kept.

3. Fewer Logic Sites at the Hub
===============================

The overuse of the routes of section 1 gathers where the ports' buses meet the transaction layer
by the transmit lanes: at iteration 166 of hw03_6 a third of the overused wires lay in x 0 to 31,
y 32 to 63. ``SPARSE=1`` had been stopped at iteration 25 to 30 in ``compact.rst``, so it was run
further with one logic tile in four left out of x 10 to 33, y 30 to 64 (``SPARSE_PATTERN=quarter
SPARSE_BOX=10,30,33,64``, 1,632 logic sites) on seeds 3, 6 and 9, and with every other tile left out
on seed 3 (``checker``).

=====  ========  =============  ===================  ==============================
Run    Pattern   Wire length    Least overuse        Flow at the same iteration
=====  ========  =============  ===================  ==============================
sq3    quarter   555,266        3,090 (121)          f3: 891 at 121
sq9    quarter                  5,462 (93)           f9: 2,834 at 93
sq6    quarter                  7,280 (64)           f6: 5,466 at 64
sc3    checker                  19,864 (40)          stopped
=====  ========  =============  ===================  ==============================

Seed 3 used 2 % more wire than without the pattern (544,136), and every sparse route stayed behind
the flow's route of its seed, so they were stopped.

4. Timing-Driven Route
======================

The placement of run f4 was routed again with timing (run t4, ``ROUTE_FROM=build/pnr/f4
ROUTE_TMDRIV=1``, rise 0.05, box margin 16). The routes with timing of ``cuts.rst`` had been
stopped at iteration 85 to 89 with 6,300 to 7,550 overused wires. This one was left to run, passed
5,180 at iteration 89 and routed at iteration 326 after 8,164 s of router2 (4,166 s without timing
for f4). Its figures are given below beside those of f4, in MHz.

==================  ======  =============  =============  =====
Clock               Target  f4, no timing  t4, timing     State
==================  ======  =============  =============  =====
clk_core            75      54.10          56.31          FAIL
clk_link_rx         125     91.35          118.76         FAIL
clk_link_tx         125     144.84         144.89         PASS
clk_port_tx         125     128.80         134.63         PASS
clk_sdram           100     122.55         139.10         PASS
rgmii_rxc[0..3]     125     132.45-168.66  145.69-164.83  PASS
clk_ref             25      94.27          129.40         PASS
==================  ======  =============  =============  =====

56.31 MHz is the best routed ``clk_core`` of the design so far (54.81 MHz on seed 3 of commit
1fbda06). It is limited by one reset net. The unit reset of port 2's transport also resets the
context request stage of port 2, which sits by the context cache at the bottom of the die, so its
flip-flop was placed at x 65, y 83 and reaches the transport's registers at the top right::

    17.76 ns  logic  0.82  routing 16.94  1 cells
     from g_ctx_request[2].u_request.rst_TRELLIS_FF_Q.Q
     to   g_port[2].u_xport.reg_rsp_TRELLIS_FF_Q_58.LSR

Of the 403 ``clk_core`` endpoints over 13.33 ns in the routed nets, 352 are reset pins of that
net. The other 51 end at 16.0 ns or less: the split-merge banks' read data (15.99 ns), the register
bus's table decode (15.31 ns) and the receive slot fields of port 2's transport (15.10 ns).
Commit 32b4641 therefore gives each port's stages beside the context cache and the resolvers, and
the table window's request stage, reset chains of their own, released on the same edge as the
unit chains (section 6).

``make hold``, ``make crossings``, ``make pll-arc`` and ``make flash-image`` pass on run t4: the
least hold slack is 0.034 ns on ``clk_core`` (a flip-flop into the transport's window RAM) and
0.064 ns on every other clock, with the assumed primary skew of 0.30 ns. Hold on this placement
thus depends on the route, since f4 failed on one RAM input.

5. Receive Column Stages
========================

Cause
-----

The receive lanes are placed by their pins at the right edge, and the receive FIFO beside the
data link layer at the left, so the receive PHY was spread over 40 to 70 columns. Its column push
was a decode of the training state and fed the FIFO's write logic directly (9.32 ns on the
placement of seed 3, 7.88 ns of routing).

Fix
---

Commit fdf111b (merged on main) registers the column push and data in the PHY and sends them
through two plain flip-flop stages to the FIFO; the overflow returns over three registers (see
``runs/ooc/README.rst``, section Host Link, Receive Column Stages). The long-set testbench passed on
it (``make tb-long``, JOBS=2, 18 min 56 s: 48 passed, 0 failed, every read stream at 100.00 % and
every write stream at 99.99 % or more, link packets at most 87.4 % device to SoC and 86.8 % SoC to
device), and so did ``make four-state`` (6,090,000 checks, the same 32 unknown link data samples).
Synthesis gives 44,380 LUT4, 4,030 CCU2C, 976 DPR16X4, 45,953 FF and 166 DP16KD.

Placement
---------

Left free, the placer spread the PHY as before: ten seeds of fdf111b (runs x1 to x10) estimate
``clk_link_rx`` at 74.9 to 111.5 MHz. The worst paths now run from the training state and the
restore FIFO into the report FIFO's write side, which sits by the core as well. A new floorplan set
(``FLOORPLAN=1 FLOORPLAN_SET=rxside``, ``scripts/floorplan.py``) holds the receive PHY, its reset,
the TS2 synchronizer and the report and restore FIFOs in x 100 to 125, y 1 to 56 (3,803 of 10,200
logic sites), and leaves the column stages free to span the distance. Runs fr held the logic cells
only, as the other sets do; a synchronizer's two flip-flops were then left 9 ns apart (run fr10),
so runs fq hold the flip-flops as well (``FLOORPLAN_FF=1``, 6,228 cells).

The placement estimates of the three groups (x free, fr with the receive side held, fq with its
flip-flops held too) are given below, in MHz.

======  ======  =============  =================  =================  ===========
Seed    Run     clk_core (75)  clk_link_rx (125)  clk_link_tx (125)  Wire length
======  ======  =============  =================  =================  ===========
1       x1      75.6           91.4               167.7              544,728
1       fr1     76.1           118.9              151.0              532,839
1       fq1     73.6           149.5              133.8              536,148
4       x4      71.3           111.5              164.7              540,686
4       fr4     72.5           125.2              171.2              534,937
4       fq4     64.5           135.2              122.0              534,169
8       x8      73.3           100.5              159.7              545,105
8       fr8     67.6           126.3              149.4              537,092
9       x9      73.0           104.1              175.0              540,192
9       fr9     77.8           132.3              162.8              536,212
9       fq9     74.0           154.3              115.2              532,959
10      x10     72.6           110.5              171.2              544,092
10      fr10    68.9           102.4              154.3              537,871
12      fq12    74.8           155.8              115.2              537,085
======  ======  =============  =================  =================  ===========

Seeds 2, 3, 5, 6 and 7 without regions gave 67.6 to 71.0 MHz for ``clk_core`` and 74.9 to 108.8 MHz
for ``clk_link_rx``. Holding the receive side raised ``clk_link_rx`` on every seed but the one
whose synchronizer was split (fr10), and it shortened the wire by 1 to 2 %. Holding its
flip-flops as well raised it to 135 to 156 MHz, but then ``clk_link_tx`` fell to 115 to 134 MHz:
the transmit side's register of the TS2 count, which feeds the TS2 synchronizer, was drawn toward
the held synchronizer and left the transmit PHY's fetch logic 7.2 ns of routing away
(``u_tx_phy.fetch`` to ``ts2_sent_enough_held``, 8.68 ns on fq9). A launch flip-flop of its own
on that crossing, as the reset levels have, would let it drift without the logic behind it. It was
not made.

Routes
------

The routes of fdf111b are given below. Routes with a region ran about twice as slowly per
iteration as those without, beside ten to fourteen other runs.

======  =====================  ==========================================================
Run     Least overuse          End
======  =====================  ==========================================================
fr8     179 (iteration 186)    rose to 1,345 at 283, stopped
x10     356 (212)              rose to 922 at 281, stopped
fr9     585 (188)              rose to 886 at 220, stopped
x4      586 (162)              rose to 1,009 at 199, stopped
fr1     366 (172)              rose to 981 at 247
fr4     1,143 (128)            still falling when this record was written
fq1,    1,714 to 5,343         still falling when this record was written
fq9,    (68 to 106)
fq12
fr10,   6,649 (61),            stopped, ``clk_link_rx`` below 125 MHz at placement
fq4     11,504 (42)
x1 to   19,690 to 71,419       stopped at iteration 4 to 27 for the runs above
x3, x5
to x9
======  =====================  ==========================================================

No placement of fdf111b had routed when this record was written, so its routed figures are not
known.

6. Reset Copies of the Far Stages
=================================

The 352 reset pins of section 4 belong to port 2's transport: its statistics counters, register
answer, access and own-address registers (``u_receive.unmatched``, ``control_dropped``,
``reg_rsp``, ``access``, ``own_address``, ``u_queue.abort_ignored``). Their reset copy also served
the port's context request stage and its answer and release stages beside the resolvers, so the
placer put the copy between the two ends. Commit 32b4641 gives each port's stages beside the
shared units, and the table window's context request stage, reset chains of their own from the
same ``reset_fanout``, so they release on the same edge as before and no transfer changes. The
short top-level set passes on it (``make tb``: 9 passed, 0 failed).

Seeds 9 and 12 of 32b4641 were placed with the receive side and its flip-flops held (runs rq9 and
rq12). They estimate ``clk_core`` at 74.0 and 71.8 MHz, ``clk_link_rx`` at 152.6 and 151.0 MHz and
``clk_link_tx`` at 118.9 and 122.2 MHz. On rq9 the chain of port 2's transport sits at x 58, y 57
and the new chains of the stages at x 53 to 88, y 57 to 77. The reset net of a transport still
reaches registers over the whole height of the die, so the copy alone may not remove the limit of
section 4, and a reset tree inside the transport, or no reset on registers that need none, may be
needed. These routes had not finished when this record was written.

7. Registers Merged Across the Ports
====================================

Cause
-----

Of the 51 ``clk_core`` endpoints of run t4 over 13.33 ns that were not reset pins, the worst ended
at the split-merge banks' read data (15.99 ns), on a path that ran from a register of port 2's
split-merge into the block RAMs of port 3. Each port's split-merge kept its own copy of the
completion write (``merge_held``) and of the read error (``error_held_slot``, ``error_held_words``),
loaded on every cycle from the completion bus that the four ports share. The four copies thus had
the same inputs, and synthesis merged them into one register, whose outputs drove the merge block
RAMs of all four ports across the die.

Fix
---

Commit a50990c loads each port's copy only on its own valid, so the four copies have different
enables and stay apart; a copy that is not loaded holds a value no one reads. The new report
``make shared-registers`` (``scripts/shared_registers.py``) lists every flip-flop of the
synthesized netlist whose output is read by cells of more than one port. On commit 32b4641 it lists
96 flip-flops of split-merge registers read by all four ports, among them ``merge_held``,
``error_held_words`` and the merge PI memory's input registers; on commit 356e423 it lists none in
split-merge. What remains is shared on purpose: the context answer (221), the completion write and
read error stages of the top level (74 and 12, each feeding the four per-port copies), the ring
grant values (60 and 60), the peer table writes and some host link transmit fields, 642 flip-flops
in all against 639 before.

8. Reset Chains Inside the Transport
====================================

Section 6 gave the far stages their own chains, but a transport's own chain still reset its command
queue, receive parser and builder, which the placer spreads over the height of the die. Commit
a50990c gives each of the three its own chain from the same ``reset_fanout`` (``UNIT_XPORT_QUEUE``,
``UNIT_XPORT_RECEIVE`` and ``UNIT_XPORT_BUILD``, one per port), released on the same edge as the
transport's, so no transfer changes. The port unit bench ties the three to its reset.

On commit a50990c the port unit suite passed 250 cases, the host link suite 60 and the short
top-level set 9 of 9 (``make tb``). ``make four-state`` passed on commit 356e423 (6,090,000 checks,
the same 32 unknown ``link_tx`` data samples as before, 189 s). Synthesis of a50990c gives 44,349
LUT4, 4,023 CCU2C, 976 DPR16X4, 46,479 FF and 166 DP16KD (44,357, 4,029, 976, 45,963 and 166 on
32b4641). Counted by cell name, the four split-merge units hold 521 flip-flops more, their copies
no longer merged, and the reset fanout 12 more for the new chains.

9. Transmit Side of the Receive Floorplan
=========================================

Cause
-----

With the receive side's flip-flops held (section 5), ``clk_link_tx`` fell to 109.6 to 122.2 MHz at
placement on eight seeds of commit 32b4641 (runs rq1 to rq6, rq9, rq12). Two causes were found in
the placements. The region of a synchronizer was given by the prefix of its cell names, and
synthesis names the LUTs that feed a synchronizer after it, so the transmit PHY's TS2 count logic
was held in the receive region, far from the transmit PHY. And the link transmit reset
synchronizer, which is not in the set, was drawn to x 95 beside the receive synchronizer, so its
fanout into the transmit lanes ran 8.3 ns of routing.

Fix
---

Commit a50990c sends the TS2 level out of the transmit PHY from a flip-flop of its own
(``ts2_sent_enough``, reset with the PHY), holds the cells of a synchronizer prefix only when they
are flip-flops (``FF_ONLY`` in ``scripts/floorplan.py``), and adds a region ``link_tx`` (x 1 to 30,
y 24 to 94) for the transmit reset synchronizer beside the transmit lanes. Commit 356e423 gathers
the cell kinds in a plain loop, because nextpnr's cell map does not take a dict comprehension;
``--pack-only`` with the script gave 2,693 held cells in ``link_rx`` and 3 in ``link_tx``.

Placement
---------

The placement estimates of the two netlists with the receive side and its flip-flops held
(``FLOORPLAN=1 FLOORPLAN_SET=rxside FLOORPLAN_FF=1``) are given below, in MHz, from
``placed_paths.txt`` of each run.

====  ============  ========  ===========  =========  ===========  ===========
Seed  Run           clk_core  clk_port_tx  clk_sdram  clk_link_rx  clk_link_tx
====  ============  ========  ===========  =========  ===========  ===========
1     rq1 (before)  73.2      114.4        134.9      149.6        109.6
1     n1 (after)    72.5      107.3        131.5      139.2        152.3
3     rq3           71.4      104.2        131.5      152.9        115.9
3     n3            68.3      107.3        153.0      146.4        155.6
4     rq4           73.3      111.6        128.7      144.8        116.2
4     n4            74.4      109.9        151.3      124.6        132.7
6     rq6           74.2      129.0        139.3      141.9        111.5
6     n6            67.9      110.7        148.1      150.8        140.2
9     rq9           74.0                              152.6        118.9
9     n9            74.9      109.9        139.4      146.3        135.2
12    rq12          71.8                              151.0        122.2
12    n12           69.6      127.9        132.7      143.4        141.6
====  ============  ========  ===========  =========  ===========  ===========

``clk_link_tx`` rose to 132.7 to 155.6 MHz on every seed, and ``clk_link_rx`` stayed at 139 to
151 MHz but on seed 4 (124.6 MHz). ``clk_core`` moved by seed, from 67.9 to 74.9 MHz. Two seeds of
a50990c with the flow's settings gave ``clk_core`` 68.3 and 69.1 MHz and ``clk_link_rx`` 108.1 and
105.8 MHz (runs m4 and m9). ``clk_port_tx`` is below 125 MHz at placement on most seeds, on the
MAC transmitter's frame count (``counted`` into ``error_count``) and its reset synchronizer; the
routes of section 4 met it at 128.80 and 134.63 MHz.

10. Routes of Commit a50990c
============================

Runs
----

The netlist of commit 356e423 (the RTL of a50990c) was placed on six seeds with the receive side
and its flip-flops held (runs n1 to n12 of section 9), four of them routed again with timing from
the same placement (runs n1t, n4t, n9t and n12t, placement repeating exactly), and on nine seeds
with the flow's settings (runs m1 to m11), two of them with timing (m4t, and m9t from the placement
of m9). Eleven to fourteen runs shared the machine's 15 cores. The routes with the receive region
ran about 2.5 times more slowly per iteration than those without (iteration 52 against 116 after
about 90 minutes), and the routes with timing more slowly still, so the routes with timing of the region
placements were stopped at iteration 54 to 60 for the flow's seeds. A route was stopped once its
overuse had risen for some 30 iterations or more above its least.

======  ======================  ===================  ======================================
Run     Settings                Least overuse        End
======  ======================  ===================  ======================================
m11     flow                    672 (151)            rose to 1,559 at 281, stopped
m9      flow                    766 (170)            rose to 1,871 at 272, stopped
m4      flow                    900 (154)            rose to 1,726 at 265, stopped
m3      flow                    1,037 (164)          rose to 1,465 at 223, stopped
m7      flow                    1,206 (192)          rose to 1,697 at 212, stopped
m5      flow                    1,229 (172)          rose to 1,748 at 210, stopped
m10     flow                    1,123 (191)          rose to 1,607 at 213, stopped
m2      flow                    1,473 (146)          rose to 1,510 at 239, stopped
m1      flow                    3,196 (115)          rose to 3,294 at 118, stopped
n1      receive side held       1,521 (193)          rose to 2,204 at 215, stopped
n12     receive side held       1,696 (163)          rose to 2,384 at 198, stopped
n3      receive side held       1,735 (197)          rose to 1,876 at 201, stopped
n4      receive side held       4,389 (99)           rose to 4,503 at 101, stopped
n6, n9  receive side held       8,976 (63),          stopped for the flow's seeds
                                9,868 (59)
m4t     flow, timing            1,824 (243)          rose to 2,304 at 272, stopped
m9t     m9, timing              3,788 (124)          rose to 3,860 at 128, stopped
n1t,    receive side held,      13,008 to 14,824     stopped for the flow's seeds
n4t,    timing                  (54 to 60)
n9t,
n12t
======  ======================  ===================  ======================================

No placement of the netlist routed, so its routed figures, hold, crossings, PLL arc and flash
image are not known. Every route that was left to run turned up after a least of 672 to 4,389
overused wires, as on merge 2ba1004, where one placement in ten routed; those stopped for the flow's
seeds were still falling. The least overuse was not lower than on that
netlist (317 to 691 on its four longest routes), and held regions did not help: the six region
placements came no lower than 1,521.

The placement estimates of the flow's seeds are given below, in MHz.

=====  ========  ===========  ===========  ===========
Run    clk_core  clk_port_tx  clk_link_rx  clk_link_tx
=====  ========  ===========  ===========  ===========
m1     72.9      114.3        98.3         180.4
m2     73.3      146.4        105.1        164.7
m3     69.4      121.3        132.6        159.2
m4     68.3      118.1        108.1        143.4
m5     67.0      121.2        122.2        157.9
m7     73.3      129.0        111.5        143.4
m9     69.1      103.5        105.8        140.4
m10    72.5      130.2        107.3        159.2
m11    76.5      116.2        107.4        141.9
=====  ========  ===========  ===========  ===========

Run m11 estimates ``clk_core`` at 76.5 MHz, above its target, as seed 3 of merge 2ba1004 and run
fr9 did, but ``clk_link_rx`` at 107.4 MHz without the receive region. At placement, 1 or 2 ``clk_core`` endpoints of runs n4 and n9 lie
over 13.33 ns and 76 and 143 over 12 ns (``placed_paths.py`` with ``ENDPOINTS_FILE`` on their
placements); the groups over 12 ns are the transports' receive slot fields, the register bus's
peer table decode, the MAC transmit reset into the port's transmit stage, the ring's entry address
into its head, and on n9 the host link's transmit FIFO and data link layer. A route without timing
lost a quarter of the placement estimate on merge 2ba1004 (section 1), so these placements would
not meet 75 MHz routed without timing either.


Where the Overuse Sits
----------------------

The heat maps of router2 (``scripts/pnr_summary.py``) put the overuse where it was on the earlier
netlists: at its least, 41 % of run n1's overused wires lay in x 0 to 31, y 32 to 63, where port 1,
the transmit side of the link and the transaction layer meet, and of the flow's runs m5 and m9 at
their least 53 % and 71 % (from the congestion maps of iterations 193, 172 and 170).
Counting the placed nets of run m5 whose box spans 16 tiles or more and crosses that area (``make
region-nets RUN=build/pnr/m5 BOX=0,32,31,63``, ``scripts/region_nets.py``), the largest groups are
nets inside one unit: the data link layer (191 nets, 8,126 tiles of span), port 1's transport
(175), and the split-merge units of ports 2 and 0 (229 and 200), followed by the context answer
bus from the top level to all four transports (40 nets, 5,440 tiles) and the segment stages into the transaction layer. The
split-merge units are drawn across the die by their block RAM sites: in
``constraints/ebr_compact.csv`` a port's split data, split PI and staging memories sit on the
middle row by the link's transmit side and its merge memories by its own pins, as ``compact.rst``
chose, so the logic of port 2's split-merge spans x 4 to 105 (10 to 90 % of its cells in
``placed_cells.csv`` of run m5). Sites that
keep each split-merge closer together were not tried on this netlist.


11. Not Checked
===============

No placement of commits fdf111b, 32b4641 and a50990c has routed, so the routed ``clk_link_rx`` with
the column stages, and the routed crossings, hold, PLL arc and flash image of these netlists are not
known; the routes of 32b4641 were stopped before they finished. The release runs on four seeds were
not made. The per-port copies of split-merge and the reset chains inside the transport were
judged from the netlist (``make shared-registers``) and from placement only, not from a route.
The history weight and the sparse sites were tried on three placements each and stopped once
behind, not run to their end, and the routes with timing of the region placements of a50990c were
stopped early. Block RAM sites that keep each split-merge together were not tried. The timing view
of nextpnr was not checked against any other timer. The placement estimates come from
``placed_paths.py`` with nextpnr's own net estimates, and the routed endpoint counts from ``make
routed-paths``.

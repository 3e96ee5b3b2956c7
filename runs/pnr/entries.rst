############################################
Completion Entry Words and the Link Hub
############################################

The heat maps of ``transmit.rst`` put most of the remaining overuse where the ports' segments and
payload words meet the transaction layer, and every port's segment stage carried the 128 bits of a
completion entry although only entries use them. Commit a437ebf (with c7d7e15) sends an entry as
three segments in a row, the entry and its two 8-byte words in the address field, so the segment
type is 97 bits wide instead of 225. This record gives the netlist, eight placements of it with the
flow's settings, placements with the transaction layer held at the middle of the ports' banks and
with the block RAM bands, and routes without timing. None of them routed.

1. Three-Segment Completion Entries
===================================

The transport hands over the entry and its words without another segment between them and takes
the entry off its queue with the last word. The transaction layer takes the entry when it picks
it and each word as the data link layer takes it, and it takes no word while it drops a packet,
because the segment stages drop the old session's words themselves. A word at the head of a queue
without its entry is discarded, and the simulation asserts that this never happens.

Synthesis of c7d7e15 gives the counts below against merge 9736f39. The hierarchical table
(``runs/area``) puts the saving in the segment stages and the transport's segment registers, and
the added LUTs in the transport's word multiplexer (210 LUT sites per port).

===========  ==========  ==========
Cell         9736f39     c7d7e15
===========  ==========  ==========
LUT4         43,938      44,111
CCU2C        4,024       4,021
DPR16X4      976         976
TRELLIS_FF   45,902      45,053
DP16KD       166         166
===========  ==========  ==========

Placement uses 60,408 of 83,640 logic cells (72.2 %). Lint, the short set (9 passed) and long mode
(48 passed, every read stream 100.00 %, every write stream 99.99 % or more, link packets at most
88.8 % device to SoC) pass on c7d7e15. The port bench (250 checks) and the host link bench (57
checks) were brought to the new format, and the host link bench has new cases for words that
arrive after up to 5,000 idle cycles and for a session renewal inside an entry. Their checks fail
on planted faults: words swapped or missing in the transport, a word taken while dropping, words
not waited for, and the word register left set after a drop. Out of context, the transport gives
113.30 and 119.03 MHz and the host link 109.05 and 104.76 MHz on ``clk_core`` (``runs/ooc``).

2. Placements of Commit c7d7e15
===============================

Eight seeds were placed and routed with ``scripts/pnr.sh`` and the flow's settings (heap placer,
block RAM rows, timing-driven router2, rise 0.25, box margin 8). The figures are given below, with
nextpnr's estimates at placement.

=====  ============  =======================================  ===========  ==============
Seed   Wire length   clk_core, clk_link_tx, clk_link_rx,      Iteration    Least overuse
                     clk_port_tx (MHz, placed)                10           (iteration)
=====  ============  =======================================  ===========  ==============
1      550,070       60.94, 147.49, 109.99, 111.61            28,647       4,869 (66)
2      558,173       60.68, 133.51, 141.88, 149.05            28,239       5,119 (69)
3      556,413       58.90, 131.03, 133.98, 170.74            28,610       6,415 (60)
4      557,171       61.74, 145.96, 118.09, 118.16            28,734       6,962 (59)
5      554,094       63.91, 126.33, 139.08, 160.98            27,948       3,751 (68)
6      550,525       60.16, 129.82, 146.31, 137.42            28,835       7,352 (57)
7      550,883       65.17, 131.03, 143.53, 133.89            29,034       5,070 (63)
8      562,087       57.87, 168.69, 144.47, 118.16            29,953       8,140 (54)
=====  ============  =======================================  ===========  ==============

The curves are those of merge 9736f39 (28,122 to 29,317 overused wires at iteration 10, least
2,747 to 5,711), so the narrower stages did not change the outcome. Every curve turned up after
its least, and the runs were stopped 5 to 19 iterations later, at 4,925 to 8,735 overused wires.

The congestion stayed beside the transaction layer. At iteration 56 of seed 1 the worst blocks
were x 16 to 31, y 16 to 47 (21.5 %). Of the 4,968 cells placed there, 1,017 belong to the
transaction layer, 590 to the link's port stages, 515 to the transport segment stages of all four
ports, 318 to the split-merge payload readers and 270 to the transport queues. Each port's logic
spanned most of the die's width: the middle of the cells of port 0's builder lay at x 68, of its
receive side at x 44 and of its segment stage at x 27, with cells from x 2 to x 97. The overused
wires of seed 1 at iteration 61 of its route without timing (section 5) were spread over 4,772
nets, most of them in the split-merge units (2,153) and the transports (1,735), so no single bus
carries the overuse.
The report lines of seed 1 at iteration 56 are::

    congestion: 12255 overused wires in _congestion_by_coordinate_56.csv, worst 16x16 blocks:
      x  16- 31  y 32-47    1330 (10.9 %)  port1, link_tx
      x  16- 31  y 16-31    1304 (10.6 %)  port1
      x   0- 15  y 32-47     677 ( 5.5 %)  port1, link_tx
      x  96-111  y 32-47     603 ( 4.9 %)  port3, link_rx
      x  64- 79  y 64-79     567 ( 4.6 %)  link_core

3. Transaction Layer at the Middle
==================================

The placer puts the transaction layer at the left edge (x 2 to 28 on seed 1), so
the segments and payload words of ports 0, 2 and 3 arrive from one side only. ``FLOORPLAN=1
FLOORPLAN_SET=hub`` constrains the transaction layer and the link's port stages (4,155 cells) to
x 46 to 80, y 18 to 46, the middle of the ports' banks, and leaves the rest free. Three seeds
were placed and routed with it. They used 12 % more wire, were estimated slower and were a third
further from a route at iteration 10, so they were stopped at iterations 10 and 11. The congestion moved
with the hub (x 48 to 63, y 16 to 31 held the most on seed 1).

=====  ============  =======================================  ===========
Seed   Wire length   clk_core, clk_link_tx, clk_link_rx,      Iteration
                     clk_port_tx (MHz, placed)                10
=====  ============  =======================================  ===========
hub1   620,035       52.28, 143.00, 128.65, 131.39            38,516
hub2   625,307       55.22, 121.95, 124.10, 128.63            38,879
hub3   624,714       55.40, 124.10, 95.04, 128.63             39,071
=====  ============  =======================================  ===========

4. Block RAM Bands
==================

The overused wires of section 2 lie mostly on the split-merge and transport nets, and the block RAM
rows of ``constraints/ebr_rows.csv`` spread each port's RAMs over the die's width (those of port 2
from x 4 to x 116). The bands of ``copies.rst`` (``scripts/ebr_rows.py --bands``), which put each
port's 26 RAMs in a band of 13 columns below its pins, had been tried on commits aa1644f and
28a8c67 only, so three seeds of commit c7d7e15 were placed with them (``EBR_SITES``).

=====  ============  =======================================  ===========  ===========
Seed   Wire length   clk_core, clk_link_tx, clk_link_rx,      Iteration    Iteration
                     clk_port_tx (MHz, placed)                10           17
=====  ============  =======================================  ===========  ===========
bd1    549,630       59.96, 165.18, 114.53, 141.56            31,799       21,019
bd2    551,582       64.61, 154.44, 106.48, 147.49            30,479       20,043
bd3    552,018       57.96, 140.67, 113.61, 177.18            29,170       18,955
=====  ============  =======================================  ===========  ===========

The bands used as much wire as the rows (550,070 to 562,087) and were estimated as fast, but their
routes were behind those of section 2 at every iteration that both reached: 18,955 to 21,019
overused wires at iteration 17 against 15,995 to 18,067. They were stopped at iterations 19 to 21
(16,057 to 20,330), when the work ended, so their least is not known.

5. Routing Without Timing
=========================

The placements of seed 3 of merge 1f89ad1 and seed 5 of merge 9736f39, whose routes without
timing had been stopped at iterations 10 and 9, were routed again without timing to the end of
their curves (``ROUTE_FROM``, ``ROUTE_TMDRIV=0``), and so were seeds 1, 4 and 5 of commit c7d7e15.
Seed 4 was stopped at iteration 27, still falling, to free a processor for the block RAM bands.

============  ==============  ==============  ==============
Placement     Iteration 10    Least           Last
                              (iteration)     (iteration)
============  ==============  ==============  ==============
1f89ad1 s3    23,129          2,840 (61)      4,912 (91)
9736f39 s5    23,852          4,707 (57)      6,186 (73)
c7d7e15 s1    23,362          3,610 (67)      5,545 (83)
c7d7e15 s4    23,559          8,129 (27)      stopped (27)
c7d7e15 s5    22,703          3,185 (57)      3,655 (74)
============  ==============  ==============  ==============

Without timing the curves fall faster at first and come lower than the timing-driven routes of
the same placements (3,610 against 4,869 on seed 1, 3,185 against 3,751 on seed 5), but they turn
up in the same way. On commit 1fbda06 only seed 3 routed, with and without timing.

6. Not Checked
==============

No run routed, so no routed path, hold, crossing bound, bitstream or flash image was made of
commit c7d7e15, and the routed ``clk_core`` of this netlist is not known. The hub region was tried
in one size and place only, and the hub and band runs were stopped before their least. The replay timer of the data
link layer counts while a packet waits for its entry words, which the host link bench showed as a
retrain after a gap of 20,000 cycles in a trial that was not kept. The transport never leaves such
a gap, but a stalled stage would. The transaction layer takes the head of the queue as a word
without checking its kind in hardware, so a lost word would take the next segment. The
simulation asserts it.

#####################
Area Run Record
#####################

.. sectnum::

Distributed RAM into Block RAM
==============================

``area_table.rst`` lists the cells of every unit and submodule from a synthesis with the hierarchy
kept (``make area``, ``scripts/area_table.py``). The table of commit d952a75 showed that the
largest memories in distributed RAM were read with an address that is known a cycle ahead, or
could be read a cycle later without changing any outcome. Three of them were moved into block
RAM:

* the context cache's tag RAM, 256 sets of 46 bits (192 DPR16X4), now 2 EBR read with the set that
  stage 0 would take, with the write of the cycle before kept in a register;
* each port's copy of the peer table, 32 entries of 48 bits (24 DPR16X4), now 2 EBR read in every
  cycle, the builder loading a frame only when the output belongs to the current index;
* the register bus's read copy of the peer table (24 DPR16X4), now read with the address of the
  request being taken.

Each move has a simulation assertion or a unit test that fails when the read is a cycle stale
(context cache, port and table controller benches), and the short top-level set passes.

Before and After
================

The unit figures below are LUT sites (LUT4 + 2 CCU2C + 6 DPR16X4) from the hierarchical synthesis
of commit d952a75 and of commit 6b5e90c.

==============  ======  ======  =======  ===========================================
Unit            Before  After   Change   Cause
==============  ======  ======  =======  ===========================================
xport (4)       21,374  20,398  -976     peer table in block RAM
hostlink        12,221  12,406  +185     holding register and request sums (timing)
ctx_cache       3,736   2,225   -1,511   tag RAM in block RAM
table_ctrl      3,452   3,273   -179     register bus peer table in block RAM
split_merge     5,423   5,445   +22      not changed (mapping noise)
ie_top (all)    60,198  57,765  -2,433
==============  ======  ======  =======  ===========================================

The whole-design synthesis (``make synth``) and pack (``make pack``) give the totals below.

===========  ==========  ==========
Cell         d952a75     6b5e90c
===========  ==========  ==========
LUT4         44,633      44,521
CCU2C        4,342       4,374
DPR16X4      1,048       736
TRELLIS_FF   48,651      49,193
DP16KD       150         162
LUT cells    61,920      60,034
===========  ==========  ==========

The packed design uses 71 % of the LUT cells and 77 % of the 208 EBR.

The read error path and frame reports of the main line (commit e7333df: 46,192 LUT4, 4,390 CCU2C,
1,048 DPR16X4, 49,272 FF, 150 DP16KD) were merged in afterwards. The merge (commit 26e41ad) gives
46,122 LUT4, 4,426 CCU2C, 736 DPR16X4, 49,814 FF and 162 DP16KD, and 61,775 LUT cells (73 %)
after pack. ``area_table.rst`` was of that merge until commit d97b9b5 (section 4).

Against the Estimates
=====================

The host link (12,406 LUT sites against 4,500) and each port with its two lanes (5,100 against
3,300) stay well above the plan's estimates on commit 6b5e90c. On the merge they are 12,398 and
5,483, the port having grown with the read error path. The context cache (2,225 against 2,500) now meets its
estimate. ``split_merge`` counts 1,361 LUT sites per port against 1,500. Its out-of-context figure
of 2,577 LUT cells in runs/ooc is of commit 62dec62, before its PI buffers moved into block RAM.
Run again on commit 50c9322, it packs into 1,917 LUT cells and 17 EBR.

The remaining distributed RAM is in small queues and in memories read at several addresses in
one cycle (the command queue's state banks), where block RAM would need a register stage or a
copy per read. The host link's dual-clock column FIFOs (109 bits, 16 deep, 56 DPR16X4) would take
8 EBR for about 340 LUT sites and a prefetch stage at each read side, and were left as they are.
No further cell was found that is implementation overhead rather than function, and the
estimates are kept as they are.

MAC Counters in Block RAM
=========================

The design does not route because routing demand exceeds the wires by a few percent over the whole
die, so cells that hold no function were looked for again. Each port's ``gmac_counters`` kept its
seven frame counters (320 bits) in flip-flops with an adder each and a 64-bit read multiplexer, for
792 LUT sites and 565 flip-flops. On commit d97b9b5 the counters are ten 32-bit words of one block
RAM, updated by a read-modify-write sequencer that visits each word once every ten cycles and adds
a 5-bit total of the events since the last visit. A register read takes both halves from the
sequencer's write stream of one round.

The table below gives the gmac figures per port from ``scripts/area_table.py --top gmac`` on
commit 2694835 and on commit d97b9b5.

================  =====  =====  =======  ======  ======  =========
Module            LUT4   CCU2C  DPR16X4  FF      DP16KD  LUT sites
================  =====  =====  =======  ======  ======  =========
counters, before  472    160    0        565     0       792
counters, after   116    38     0        269     1       192
gmac, before      1,289  272    5        1,428   4       1,863
gmac, after       937    150    5        1,132   5       1,267
================  =====  =====  =======  ======  ======  =========

The four ports save 2,384 LUT sites and 1,184 flip-flops in the hierarchical synthesis (gmac
7,319 to 5,051 LUT sites in ``area_table.rst``) and take four more EBR. The whole-design synthesis
gives the totals below.

===========  ==========  ==========
Cell         2694835     d97b9b5
===========  ==========  ==========
LUT4         47,912      47,412
CCU2C        4,452       3,963
DPR16X4      736         736
TRELLIS_FF   54,004      53,099
DP16KD       162         166
===========  ==========  ==========

The flat synthesis saves fewer LUT4 than the hierarchical one (500 against 1,408), so the gain in
LUT sites there is 1,478. After pack the design takes 62,171 logic cells (74 %), against 63,641 on
commit 2694835. ``constraints/ebr_rows.csv`` was generated again from a static placement (seed 2)
of commit d97b9b5 with at most 42 block RAMs per row, because 166 RAMs do not fit in four rows of
41. ``scripts/ebr_place.py`` fixed all 166 sites from it at the start of a placement run, which was
then stopped. Routing, and the timing of the path from the block RAM output through the 32-bit
adder, were not run.


Registered Decisions
====================

``area_table.rst`` was generated again from merge 9736f39, after the registered decisions of
``runs/pnr/transmit.rst``. Against the table of commit 53709eb the transport gains 187 LUT sites
and 32 flip-flops over four ports, the host link 51 LUT sites and 213 flip-flops, and the resolvers
lose 20 LUT sites and gain 186 flip-flops. The whole design has 57,719 LUT sites against 57,475,
and the flat synthesis gives 43,938 LUT4, 4,024 CCU2C, 976 DPR16X4, 45,902 FF and 166 DP16KD.


Completion Entry Words
======================

``area_table.rst`` was generated again from commit c7d7e15, in which a completion entry passes the
link's segment stages as three segments (``runs/pnr/entries.rst``). The table is given against
that of merge 9736f39 below.

=====================  ===========  ===========  ===========  ===========
Module                 LUT sites,   LUT sites,   FF,          FF,
                       9736f39      c7d7e15      9736f39      c7d7e15
=====================  ===========  ===========  ===========  ===========
xport (4), own logic   3,100        3,940        2,168        2,176
xport (4), all         21,858       22,627       14,523       12,995
link_tl_tx             2,225        2,007        491          490
skid_buffer (70)       752          752          7,213        5,677
ie_top (all)           57,719       58,270       47,084       44,019
=====================  ===========  ===========  ===========  ===========

The transport's own logic gains 210 LUT sites per port for the multiplexer that puts the entry's
words into the segment's address field, and the transaction layer loses 218 with the ring word
choice. The segment stages lose 128 flip-flops each, and so do the segment registers of each
builder and receive side, which are of the segment type and had kept the unused 128 bits as
flip-flops holding zeros. The flat synthesis gives 44,111 LUT4,
4,021 CCU2C, 976 DPR16X4, 45,053 FF and 166 DP16KD, against 43,938, 4,024, 976, 45,902 and 166.


Collision Bypass of the Block RAMs
==================================

Cause
-----

The placed paths of the static placements of commit a50990c (``runs/pnr/static.rst``)
ended mostly on clock enables of flip-flops beside the split-merge block RAMs of one port, driven by
the RAMs' read enables. In the flat netlist (``make synth``) these flip-flops are named after the
RAM outputs (``memory.0.0_DOA0_TRELLIS_FF_Q``) and take the RAM's write data: they are the collision
bypass that Yosys builds around a block RAM whose two ports share one clock, so that a read of the
address written in the same cycle returns a defined word. It is a register on each data bit for the
written word, a comparator of the two addresses and a multiplexer after the RAM, all enabled by the
read enable. Counted by name in the netlist of commit a50990c, the bypass held 3,065 flip-flops,
2,080 of them around the eight 64-bit memories of the four split-merge units (260 each), 148 around
the command queue rows, 132 each around the MAC counters, the control staging and the transmit
window, and 65 to 101 around each host link ring and the replay buffer. The hierarchical synthesis
of ``area_table.rst`` does not show it, because there the RAM's two clocks are separate ports.

Fix
---

Commit d56e860 marks the memory of ``ram_sdp`` ``no_rw_check``, as the context cache and page-list
cache RAMs already were: a same-cycle read of the written address returns undefined data, as the
block RAM's two ports do. No unit consumes such a read; in simulation a colliding read returns the
inverted stored word, so a unit that did consume one would fail its own bench. The MAC receive
FIFO, whose ports run on unrelated clocks, is marked ``SAME_CLOCK = 0`` and keeps its addresses
apart by its own pointers. The primitive bench (``tb/unit/prims``) checks the model: a read beside a
write, a colliding read (inverted word), the same on unrelated clocks (stored word), the read after
the write and a held output. With the inversion taken out of the model, its check of the colliding
read failed (66 passed, 1 failed), and with it in, 67 passed.

Figures
-------

The flat synthesis of commit d56e860 gives 41,270 LUT4, 4,026 CCU2C, 976 DPR16X4, 41,447 FF and 166
DP16KD, against 44,349, 4,023, 976, 46,479 and 166 on commit a50990c: 3,079 LUT4 and 5,032
flip-flops fewer. Counted by cell name, the four split-merge units lose 3,157 flip-flops and 2,216
LUT4, the transports 725 flip-flops, the MACs 521, the host link's transaction layer 378 and its
data link layer 210. ``area_table.rst`` is unchanged by the fix, for the reason above.

On commit d56e860 ``make test`` passed (model, 9 unit suites, 4 specification suites, short set 9
of 9, 10 min 35 s), the long set passed 48 of 48 (``make tb-long``, JOBS=3, 12 min 40 s; every
stream at 99.99 % of line rate or more, link packets 87.3 % device to SoC and 85.6 % SoC to
device), and ``make four-state`` passed (6,090,000 checks, the same 32 unknown ``link_tx`` data
samples, 327 s).

Not Checked
-----------

That no unit consumes a colliding read rests on the benches: a collision whose read a bench does
not check, or that no bench provokes, would not be seen. Of the users, only the MAC counters were
read for it (their read and write slots are always two apart); the split-merge banks, the
transport's queue rows, window and peer table, the transmit buffer, the host link rings and the
replay buffer were not examined line by line.
